Run E5: hold stage on the routed ECO database
=============================================

E5 continues run E4 on the same databases (run R6's ``6_final.odb`` and E4's ``7_eco.odb`` and
``7_1_eco_fix.odb``, whose content stamps still matched). It adds one stage,
``flow/scripts/7_2_eco_hold.tcl``, run by ``make build/flow_eco/7_2_eco_hold.odb THREADS=8``, and
makes its database the ECO revision's final one (``ECO_FINAL`` in ``flow/eco.mk``, the ``[files]`` of
``signoff/prach_engine_eco.toml``, the ECO example of ``flow/views.mk``).

The cause of E4's hold miss
---------------------------

E4's sign-off run missed hold by 4.7 ps at FF in both modes on one scan path,
``u_bank_ctrl.group_ce[3]_reg/QN`` to the new register ``det_own[13]_reg/SI``, although the ECO stage
checks the shift pins of its new registers against a 15 ps margin and had found none short. The
stage's check runs after a report of the loop's slack, and ``report_loop_slack`` in
``flow/scripts/lib.tcl`` (like ``reserve_loop_margin``) gives the clock pins of the loop registers a
setup uncertainty of their own. In OpenSTA a pin's uncertainty replaces the clock's for hold as
well, so from then on the SDC's 8 ps of hold uncertainty is gone on those pins. A probe on
``7_1_eco_fix.odb`` with its extraction read the same path three times::

   SDC alone                                     8.0 ps uncertainty   -4.7 ps (VIOLATED)
   after report_loop_slack                       none                 +3.3 ps (MET)
   after set_clock_uncertainty -hold 8 on CLK    8.0 ps uncertainty   -4.7 ps (VIOLATED)

``det_own[13]_reg`` is one of the loop's registers, so the ECO stage saw +3.3 ps where the command
saw -4.7 ps. The sign-off command reads the SDC alone and is not affected.

The same holds in the base flow: the hold repairs of the global-route stage and of the routed repair
run after ``reserve_loop_margin``, so they repaired the loop registers' hold paths without the 8 ps.
R6's sign-off still met hold (+3.0 ps at FF), so no base figure is wrong, but the flow's own hold
view of the loop registers is 8 ps too kind. The fix belongs in ``lib.tcl`` (set the hold
uncertainty back with the setup one). It was not made in this run: ``lib.tcl`` is an input of every
stage, so the change restarts the base flow from the floorplan, and with it the ECO. It is listed as
open in the README.

The hold stage
--------------

The stage extracts its input (``7_1_eco_fix.odb``) with the platform's rules, sets the SDC's hold
uncertainty back on the loop registers after each loop report, and lists every endpoint that misses
hold at SS or FF in either mode. A register's data or scan pin gets a ``BUFx2_ASAP7_75t_R`` in front
of it, and another while the pin is short of 5 ps, up to three; the new nets carry no parasitics
before the route, which makes the buffer faster than routed. Any other endpoint is reported and
left. The buffers are placed with every other cell locked, only the nets on their pins lose their
wires, the global route is incremental, and the detailed route is the ECO's
(``eco_detailed_route``). Clock tree, macros, grid and pins stay. The stage then fills, writes the
database, netlist and layout, extracts the result and times it in a session of its own.

The stage stops with FLW-0097 when the worst hold slack is negative but its list of misses is
empty. It was seen to do so once, on a first version that read the list after the loop report and
so without the 8 ps; that stop led to the cause above.

Results
-------

From ``build/flow_eco/logs/7_2_eco_hold.log`` (run at eight threads, about 70 minutes, of which the
detailed route took 48 minutes and 30.1 GB at its peak, from 8 violations after its 0th iteration
to 0)::

   Before the buffers: worst hold slack (func, fast) -4.7 ps at u_refine_core.u_hyp_table.det_own[13]_reg/SI
   Hold: 1 register pins miss hold
   ECO cells changed before the buffers: 398 (limit 400)
   Hold: u_refine_core.u_hyp_table.det_own[13]_reg/SI (func, fast) -4.7 ps, with buffer 1 6.4 ps before its route
   ECO detailed route: attempt 1 completed
   ECO cells changed after the buffers: 399 (limit 400), 1 buffers
   After the route: worst hold slack (func, fast) 3.0 ps at u_bank_ctrl.g_group[1].g_row[2].u_bank.u_ram/wd_in[62]
   After the route: worst hold slack (shift, fast) 4.3 ps at u_refine_core.u_report_unit.write_pointer[3]_reg/SI
   After the route: worst setup slack (func, slow) 5.5 ps at g_lane[0].u_power_lane.high_low_q[33]_reg/D
   Hypothesis loop slack (7_2_eco_hold, 1386 registers): 105.7 ps

==================================  ==============  ==============
Figure (own extraction, SS and FF)  7_1_eco_fix     7_2_eco_hold
==================================  ==============  ==============
Loop slack                          +105.7 ps       +105.7 ps
Setup                               +5.4 ps         +5.5 ps
Hold                                -4.7 ps         +3.0 ps
Cells counted against 400           398             399
==================================  ==============  ==============

The stage's shift-mode view differs from the command's. In OpenROAD, with the shift SDC read after
the functional one and also in a probe session that read the shift SDC alone, the shift mode shows
no path into ``det_own[13]_reg/SI`` (the register is reported unclocked there), while the command
finds the same -4.7 ps miss in both modes. The cause was not found. The stage therefore found the pin through the functional mode
only; the one buffer serves both, since the path is the same.

Sign-off
--------

The first sign-off run on ``7_2_eco_hold.odb`` (``make eco-signoff THREADS=8`` at a39cb62) met hold
(+2.987 ps at FF) and so ended SIGNOFF FAIL on one item, ``pending/hold/*``: ``nothing fails under
the pending row prach_engine_eco:slack:hold/*: remove the row``. The row was removed, and the second
run (the inputs of the commit that adds this record; 62 minutes at eight threads, beside run R7's
routed repair and the views) is the recorded one:
the ECO revision's rows of ``runs/signoff.csv``, with excerpts in ``runs/e5_signoff_excerpts.txt``
(written by ``scripts/report_excerpts.py``).

Verdict SIGNOFF OPEN, 26 checks passed and none failed. Setup +5.455 ps (SS), hold +2.987 ps (FF,
both modes; ``write_word[190]_reg`` to a bank macro's ``wd_in[62]``), +16.0 ps at SS and +10.6 ps at
TT; bench 16 of 16, gate-level simulation 24 of 24, RTL 6 of 6, mutants, equivalence, frozen 9 of
9, LVS, DRC, routing, clocks and corners pass. Open, and listed in ``signoff/pending``:

- electrical: slew, 5 pins at SS and 10 at FF, worst 0.3277 ns at SS and 0.3312 ns at FF against
  0.32 ns, the base revision's own (``test_mode`` port net and ``scan_en`` leaves),
- power and ir: the refusal of the limits' macro power of zero (1.6d; a ``tool:`` row then, caused by
  the limits, see the record *Runs D1 and D2: power and static drop on the corrected limits*).

The ECO checks of the same make target passed: ``scripts/eco_count.tcl`` counted 399 cells added,
resized or moved (limit 400) and 48 removed; ``scripts/check_routed.tcl`` on the run's extraction
read the loop at +105.7 ps at SS and an SLVT share of 3.4%; the scan shift simulation passed on all
16 chains (10,035 scan flops).

The loop before and after the ECO, on each revision's routed extraction: +135.4 ps on R6's final
database (the record of run R6), +92.4 ps after the ECO stage, +105.7 ps after the flavour swaps and
after the hold stage.

Not done
--------

- The fix of ``lib.tcl`` above, which needs a full run of both revisions.
- ``make signoff`` from an empty build folder has not run at this commit.
