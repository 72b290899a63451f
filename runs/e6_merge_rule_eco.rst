Run E6: merge-rule ECO on run R8's final database
=================================================

E6 builds the merge-rule revision on the base revision of run R8, under the flow of commit e01cb7b
(the loop registers keep the SDC's hold uncertainty in the flow's own repairs, and the hold stage
keeps the fix stage's routing when no pin needs a buffer). It ran as ``make eco-signoff
THREADS=10`` in R8's clone and build folder, after R8's own ``make signoff`` had been stopped at
the end of a session before its ECO part. The clone was first brought to commit 5354ca5 and, while
the ECO stage routed, to 2a3572e. Neither commit changes an input of a flow stage (the base stamps
all matched, and nothing of the base was rebuilt). The sign-off run therefore read the
configuration and pending list of 2a3572e.

Stages
------

=========================  =====================  ==========================================
Stage                      Time at ten threads    Result
=========================  =====================  ==========================================
ECO synthesis              2 minutes              61,321 cells
``7_eco``                  67 minutes             320 cells added, 76 resized, 48 removed;
                                                  detailed route 43 minutes, 31.7 GB peak,
                                                  2,223 violations to 0 in one attempt
``7_1_eco_fix``            12 minutes             8 flavour swaps, 400 cells counted
``7_2_eco_hold``           10 minutes             no pin misses hold, routing kept
Sign-off run               29 minutes             FAIL on slew (see below)
ECO checks                 9 minutes              pass
=========================  =====================  ==========================================

The ECO stage's loop figures, on global-route estimates, were +119.6 ps on R8's database,
-373.3 ps with the new cells placed, +88.6 ps after sizing, +121.5 ps after the setup repair and
+134.9 ps at the end. Routed and extracted, the fix stage read +91.1 ps, so the estimate was 44 ps
too kind on this path (E4 on R6: 32 ps). Three rounds of swaps brought it back::

   ECO cells changed before the swaps: 396 (limit 400)
   Before the swaps: loop 91.1 ps, setup 7.1 ps, hold 3.4 ps
   Loop round 1: 91.1 ps before, 1 cells to SL, budget 3
   Loop round 2: 99.2 ps before, 1 cells to SL, budget 2
   Loop round 3: 101.8 ps before, 3 cells to SL, budget 2
   Slew: no budget left for _072264_
   Slew: 4 drivers, 3 to SL, budget 0
   After the swaps: loop 108.3 ps, setup 7.1 ps, hold 3.4 ps
   Swaps: 8 kept, 0 taken back; ECO cells changed: 400 (limit 400)

The hold stage found no pin short of hold (worst +3.4 ps at FF, a bank macro's ``wd_in[62]``), so
it wrote the fix stage's routing unchanged. This was the first run of that branch of the stage.

Sign-off and checks
-------------------

The sign-off run ended SIGNOFF FAIL with 26 checks passed and one failed, ``electrical``, on 13
pins over the slew limit at SS in both modes (worst ``place11330/A`` at 0.3308 ns against
0.32 ns). ``power`` and ``ir`` stayed open on the refusal of the limits' zero macro power (a ``tool:`` row
then; the cause was the limits). Setup met
by +7.1 ps at SS, +140.6 ps at TT and +196.2 ps at FF, hold by +26.8, +16.8 and +3.4 ps, and shift
setup by +235.0 ps at SS. Clock slew was 44.4 ps and the port registers 41.9 ps from the mean
arrival. Bench (16 of 16 runs), gate-level simulation, equivalence, frozen (9 of 9), LVS and DRC
passed. Excerpts are in ``runs/e6_signoff_excerpts.txt`` (written by ``scripts/report_excerpts.py``).

The ECO checks of the same make target passed:

- ``scripts/eco_count.tcl``: 320 added, 80 resized, 13 moved, 400 distinct cells against the limit
  of 400, and 48 removed
- ``scripts/check_routed.tcl`` on the run's extraction: loop +108.3 ps at SS, SLVT 3.2% (2,266 of
  70,389 cells)
- the scan shift simulation on all 16 chains (661 or 662 flops on chains 0 to 14, 117 on chain 15)

The loop on each revision's routed extraction was +129.8 ps on R8 and +108.3 ps after the ECO. On
the placement estimate of ``flow/scripts/eco_loop.tcl`` it went from +119.6 to +107.1 ps.

The slew miss
-------------

R8 has no pin over the limit, so every slew pin of E6 comes from the ECO. Before the swaps the fix
stage found four drivers over the limit. We compared their nets on R8's and E6's databases:

======================================  ====================  =======================  ==================
Driver                                  R8                    E6                       Cause
======================================  ====================  =======================  ==================
``_072264_`` (``NOR2x1``, R)            3 loads, 51.4 um      13 loads, 52.4 um        ten new gates
``...g_bin.power[8]_reg`` (``SDFHx1``)  7 loads, 27.4 um      7 loads, 94.0 um         scan splice
``...high_low_q[18]_reg`` (``SDFHx1``)  2 loads, 2.1 um       2 loads, 108.8 um        scan splice
``det_own[13]_reg`` (``SDFHx1``, new)    none                  2 loads, 133.7 um        scan splice
======================================  ====================  =======================  ==================

(Lengths are the half-perimeter of the cell centres on the net, from R8's final database and E6's
hold stage database. The first version of this table gave them divided by four, from a probe that
took the wrong database unit.) ``_072264_`` gates ``det_valid``, and the new
own-parent logic takes it in ten places. The others are scan splices: a new ``det_own`` flop in
the hypothesis table takes the place of a chain neighbour that sat next to its predecessor, so the
spliced ``QN`` nets now span 94 to 134 um, and an ``SDFHx1`` output reaches 330 to 390 ps
of slew there. ``det_own[2]`` and ``det_own[13]`` both went between ``high_low_q[18]`` and
``high_low_q[17]`` of lane 2, whose flops are about 2 um apart. The stitching keeps the chains within one flop and prefers neighbours on the new
flop's own clock leaf, and the table's new flops sit on leaves whose other flops are elsewhere.

The fix stage swapped the drivers to SL in turn. ``det_own[13]_reg`` was free, since the ECO
added it, and the two ``SDFHx1`` drivers took the last two of the limit, after the loop rounds 1
and 2 had taken two (the loop needed them to pass +100 ps). ``_072264_`` would have been the
401st cell, so its 13 pins stayed over the limit by up to 10.8 ps. They are listed in
``signoff/pending`` as ``prach_engine_eco:electrical:slew/*``.

Not done
--------

- The slew miss above. Fixing it within the limit needs fewer counted cells elsewhere, for example
  a stitch that keeps the spliced scan nets short, or sizing the drivers of the nets that the ECO
  extends inside the ECO stage where the resizes are already counted. Either changes the ECO stage
  and costs a full ECO run of about two and a half hours, which did not fit in this session.
- The count has no margin: 400 of 400.
