Run E4: merge-rule ECO on run R6's final database
=================================================

E4 is the first run of the ECO stage to a routed database on the base design's final database (run
R6's ``6_final.odb``). ``make eco THREADS=8`` synthesised nothing new (the patched netlist's stamp
matched), ran ``flow/scripts/7_eco.tcl`` from the edit to the layout stream, and the new fix stage
``flow/scripts/7_1_eco_fix.tcl`` then swapped cell flavours on the routed result. The fix stage ran
once by hand at two threads into a scratch folder while it was written, and its outputs were copied
into ``build/flow_eco`` with the stamp of its inputs; it has not run under make at eight threads.

Edit, placement and route
-------------------------

``scripts/eco_count.tcl`` on the routed ECO database counted 313 cells added, 80 resized and 14 moved
(393 distinct cells against the limit of 400) and 48 removed. The loop figures below are the stage's
own, on global-route estimates::

   Hypothesis loop slack (7_eco_base, 1369 registers): 119.3 ps
   Hypothesis loop slack (7_eco_placed, 1386 registers): -366.6 ps
   Hypothesis loop slack (7_eco_setup, 1386 registers): 121.5 ps
   Hypothesis loop slack (7_eco, 1386 registers): 124.8 ps

The detailed route took 56 minutes at eight threads (peak 30.7 GB) and finished in one attempt with no
violation, from 2,119 in its first iteration.

Sign-off of the routed ECO database
-----------------------------------

The first sign-off run of ``signoff/prach_engine_eco.toml`` read the base RTL and bench, because the
paths of the patched copy's design description count from the project's root, and failed the two new
runs as unknown tests. The description is now written with the copy's paths by
``scripts/eco_design_json.py`` (it stops on a path that matches nothing, as it did on a copy with a
misspelt bench file). The second run, on ``7_eco.odb`` and not recorded, passed 25 checks, among them
bench (16 of 16 runs), gate-level simulation, equivalence, frozen, LVS and DRC. Setup met by +5.4 ps.
It failed on:

- hold at FF, -4.7 ps on one scan path (``u_bank_ctrl.group_ce[3]_reg/QN`` to the new
  ``det_own[13]_reg/SI``),
- slew, 58 pins at SS against 12 on the base, most on the new registers' scan and fan-out nets
  (``det_own[8]_reg/SI`` 0.361 ns from an ``SDFHx1`` that drives 81 um of wire),
- power and ir, the same refusal of the limits' ``macro_mw`` of 0.0 as on the base revision (listed
  then as a ``tool:`` row; the cause was the limits, see the record *Runs D1 and D2: power and static drop on the corrected limits*).

On that run's extraction ``scripts/check_routed.tcl`` read the loop at +92.4 ps, against +124.8 ps on
the stage's last estimate. The worst path ran from ``took[4]`` through a block ``INVx1``
(``_072458_``, 122 ps at a slew of 207 ps) into the copied own-parent logic.

Flavour swaps
-------------

A swap between the R, L and SL flavours of a cell keeps its footprint and pins, so the routes and
the extraction stand. The fix stage extracts the routed database, swaps the cells on the worst loop
path to SL until the loop reads +105 ps (ECO cells first, since they already count), then the drivers
of the pins over the slew limit, and takes back any swap that lies on a path that misses hold. Cells
that the ECO left alone count against the limit.

==================================  ==============  ==============
Figure (own extraction, SS and FF)  7_eco           7_1_eco_fix
==================================  ==============  ==============
Loop slack                          +92.4 ps        +105.7 ps
Setup                               +5.4 ps         +5.4 ps
Hold                                -4.7 ps         -4.7 ps
Cells counted against 400           393             398
==================================  ==============  ==============

Of the 20 swaps, 14 were on loop paths (12 ECO cells, the block's ``_072491_`` and ``_072264_``) and 6
on slew drivers (the new ``merge_parent``, ``det_own[5]`` and ``det_own[12]`` registers, the block's
``power[12]`` and ``high_low_q[7]`` registers and one ``scan_en`` buffer). After them no pin over the
slew limit lies on a net that the ECO touched; the rest are the base revision's (``test_mode`` port
net and ``scan_en`` leaves). The ``scan_en`` buffer's swap did not help, since that net's slew is its
wire's, and it took one count.

The hold miss stays. The two flops stand 0.7 um apart, and the capture clock arrives 46 ps after the
launch behind the detection stage's gate. No flavour or size of the new register mends it (R -4.7,
L -4.8, SL -5.9, ``SDFHx4`` -0.16 ps), and a delay buffer needs a detailed route, which was not run.

Recorded sign-off of the fix stage's database
---------------------------------------------

``make eco-signoff THREADS=8`` at 59fa8f6 ran ``signoff run signoff/prach_engine_eco.toml --record``
on ``7_1_eco_fix.odb`` (31 minutes) and then the project's ECO checks. Its figures are the ECO
revision's rows of ``runs/signoff.csv``, and ``runs/e4_signoff_excerpts.txt`` holds the excerpts
written by ``scripts/report_excerpts.py`` from that run. Verdict SIGNOFF OPEN, 25 checks passed
(among them bench 16 of 16, gate-level simulation 24 of 24, RTL 6 of 6, mutants, equivalence, frozen
9 of 9, LVS, DRC, routing), open:

- slack: hold -4.705 ps at FF in both modes, the scan path above, one endpoint in each mode; setup
  +5.368 ps,
- electrical: slew, 5 pins at SS and 10 at FF, worst 0.3277 ns at SS (the ``test_mode`` port net)
  and 0.3312 ns at FF (``scan_en`` into ``g_shadow[6].u_pair_gate.icg_clone_10/SE``), all of them
  the base revision's own,
- power and ir: the same refusal of the limits' macro power of zero (a ``tool:`` row then, caused by
  the limits).

The ECO checks passed: ``scripts/eco_count.tcl`` counted 398 cells added, resized or moved (limit
400) and 48 removed; ``scripts/check_routed.tcl`` on the run's extraction read the loop at +105.7 ps
at SS and an SLVT share of 3.4%; the scan shift simulation passed on all 16 chains. The loop on
global-route estimates (``flow/scripts/eco_loop.tcl``) read +119.3 ps on the base database and +81.4 ps
on the ECO database; that estimate is not the routed figure, which is the extraction's above.

Not done
--------

- The hold miss above (taken up by the hold stage of run E5).
- The fix stage ran at two threads by hand, not under make at a fixed eight threads.
- ``make signoff`` from an empty build folder has not run at this commit.
