Run R9: full run from an empty build folder with a routed repair that routes nothing
======================================================================================

R9 is ``make signoff THREADS=10`` in a fresh clone of commit 29390b4 with an empty build folder under
``/var/cache``, started at 22:57 on the machine's clock. It is not an uninterrupted run: its routed
repair stopped four times on faults of the new repair, and each fix was committed, pulled into the
clone, and ``make signoff`` started again, which redid only the routed repair and what follows it,
since the stamps of the earlier stages did not change (the fixes touch only
``flow/scripts/5_3_fix.tcl`` and ``flow/scripts/route_lib.tcl``, which no earlier stage reads). The
stages up to detailed routing therefore are what commit fb4a752 builds too, and the routed repair on
are fb4a752's. Its figures are the release candidate's, but it is not the release run that release 1.2
asks for.

Stages up to detailed routing
-----------------------------

Times are from the file times of the build folder; the machine ran nothing else beside them but the
scratch sessions of probe H1 (four threads, at most 4 GB).

===================================  ==================================  ==================================
Stage                                R8 (commit e01cb7b)                 R9
===================================  ==================================  ==================================
Synthesis to detailed placement      28 min                              15 min 16 s
Clock tree (``4_cts``)               12 min                              6 min 53 s
Global route with its repair         42 min; setup -52.06 to -9.13 ps,   25 min 37 s; the same figures, and
(``5_1_grt``)                        hold +1.26 to +9.84 ps, 2,317 hold  2,315 hold buffers
                                     buffers
Detailed route (``5_route``)         95 min, 0 violations, 26.5 GB       31 min 49 s (pin access 2 min 49 s,
                                                                         routing 28 min 14 s), 0 violations,
                                                                         28.1 GB for the router, 29.8 GB on
                                                                         the machine
Routed, before the repair            setup -13.6 ps, hold -3.3 ps        setup -14.4 ps, hold -4.0 ps, loop
                                                                         +126.7 ps
===================================  ==================================  ==================================

The global-route figures equal R8's to the hundredth of a picosecond, so the flow up to there repeats
at ten threads. The detailed route does not quite: its routed slacks differ from R8's by 0.7 ps. Why
R8's stages took two to three times as long was not found; R8's record gives no load beside it.

The routed repair, five attempts
--------------------------------

The routed repair of commit 29390b4 was to swap flavours for setup and hold and route nothing when
no cell changes more than its flavour (record *Probes H1 and trial G1*). Its attempts on R9's routed
database:

1. Stopped with ODB-0368 at the first macro clock buffer swap, since the stage marks the clock tree
   dont_touch (``hold_clock_tree``). Fixed in 6486ddf: the swap lifts the mark and sets it again.
2. Completed in 7 minutes 31 seconds: 591 setup swaps and 4 hold swaps (the clock buffers of banks
   ``g_group[0].g_row[2]`` to L and ``g_group[1].g_row[2]`` to SL, and one data-path cell), no route,
   setup +25.7 ps, hold +1.5 ps and shift-mode hold +4.7 ps on the routed extraction. Its sign-off run
   ended ``SIGNOFF FAIL ... failed: routing, lvs, parasitics, slack``: 1,461 of 71,452 signal nets
   open, the wire length down from 474,495 um to 453,069 um, and hold -15.3 ps on the nets without
   parasitics. Every open net was on a swapped cell and had no wire left in ``5_3_fix.odb``. The ECO
   stages that had started beside the sign-off run were stopped.
3. With the swaps moved out of the incremental global route, whose end was found to destroy the
   swapped cells' wires (commit 1512446): the Resizer's first swap stopped with signal 11 in the
   global router's callback (``grt::GlobalRouter::addDirtyNet``).
4. With the swaps back inside it and its end only where a cell changes more than its flavour (commit
   3b3af0e): the stage's new check stopped it with ``Round 1 left 1456 more signal nets without wires
   than the routed database``. A scratch copy of the stage that counted the nets without wires after
   each step showed 132 before ``repair_timing -sequence vt_swap`` and 1,588 after it (probe H1c).
5. Commit fb4a752: the Resizer chooses the setup swaps in a session of its own on the round's
   database and writes their list, and the repair session makes them by odb. 10 minutes, 591 setup
   swaps, 1 data-path and 3 clock-buffer hold swaps, 132 nets without wires before and after, no
   route: setup +25.7 ps, hold +1.5 ps (``u_prof_ingress.in0_user[14]_reg/D``, from an input port,
   where no cell lies to swap), shift-mode hold +4.7 ps, loop +126.7 ps.

Against R8's routed repair (107 minutes, 676 cells changed, every signal net routed again at 30.2 GB,
setup +7.2 ps after it), the stage now takes 10 minutes, routes nothing and keeps 25.7 ps of setup.
Its hold margin is thinner: +1.5 ps at FF against R8's +3.4 ps, since the flavours bring each endpoint
under zero to the 5 ps margin only where a cell can take them there, and leave the others as they are.

Sign-off of the base revision
-----------------------------

The final stage took 1 minute 49 seconds. The sign-off run (``signoff run signoff/prach_engine.toml
--out build/signoff --record -j 10``, beside the ECO stages) took 16 minutes and ends::

  SIGNOFF PASS prach_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  =======================  =======================
Figure                                 F3 (R8's database)       R9
=====================================  =======================  =======================
Setup, SS / TT / FF (func)             +7.2 / +140.5 / +195.5   +25.6 / +137.0 / +193.3
Shift-mode setup, SS                   +238.8                   +231.5
Hold, SS / TT / FF (both modes)        +26.3 / +16.8 / +3.4     +14.8 / +7.6 / +1.5
Clock slew at TT, port registers       39.8 ps, 42.6 ps         37.9 ps, 42.4 ps
Data slew, worst                       pass                     pass, 297.1 ps against 320 ps
Power (TT, workload run)               84.95 mW                 84.91 mW (macros 64.63 mW)
Static drop                            1.356% VDD, 1.404% VSS   1.356% VDD, 1.404% VSS
Wire length, vias                      473,234 um               474,371 um, 684,587
Cell area                              9,637.9 um2              9,632.6 um2
DRC, LVS, router violations            pass, pass, 0            pass, pass, 0
=====================================  =======================  =======================

Setup gains 18.4 ps because the repair no longer routes every net again after its swaps, which took
28 ps from R8. Hold at FF and TT is lower because R8's full route and its repair rounds left every
path with more delay than the swaps alone do; the worst hold path at SS, TT and FF is the same input
port path (``prof_tuser[14]``), which the routed repair leaves alone at +1.5 ps since it is above zero.
The port registers, clock slew, power and drop equal R8's within 0.2 ps or 0.04 mW, since the clock
trees and the grid are the same. ``make checks`` of the same run passes: floorplan, routed (SLVT
3.0%, 2,100 of 70,098 cells; the loop +126.7 ps on the sign-off run's SS extraction), four-state
reset simulation, scan shift (16 chains) and the bench with the RTL checks bound in (10 runs).
Excerpts are in ``runs/r9_signoff_excerpts.txt`` (generated by ``scripts/report_excerpts.py``), and
the floorplan picture of the README is R9's final database.

The merge-rule revision on R9 (E10)
-----------------------------------

The ECO stages ran beside the base sign-off run, their detailed route waiting 180 s for it to end.
The ECO stage took 39 minutes with its detailed route (782 nets routed again, 20 minutes, 31.4 GB
for the router and 32.5 GB on the machine with the base views beside it), the flavour swaps 11 and
the hold stage 5, which needed no buffer. The ECO sign-off run took 20 minutes beside the ECO checks
and ends::

  SIGNOFF PASS prach_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

but the project's routed check of the same run fails on the loop::

  FAIL loop slack               +98.9 ps at SS (u_refine_core.u_hyp_table.took[0]_reg/QN to u_refine_core.u_hyp_table.g_entry[13].u_entry.hits[2]_reg/D), at least +100 ps
  check_routed: FAIL (1)

so ``make signoff`` ended with status 2. The other ECO checks pass: 400 cells counted (320 added, 80
resized, 18 moved, 48 removed), 82,350 special shapes of the grid unchanged, 16 scan chains, and the
bench with the RTL checks bound in (12 runs).

=======================================  ======================  ======================
Figure                                   E8 (on R8)              R9's ECO
=======================================  ======================  ======================
Loop, ECO stage's global-route estimate  +112.6 ps               +100.9 ps
Loop, routed, before the swaps           +84.3 ps                +78.5 ps
Loop, routed, after the swaps            +105.4 ps (6 rounds)    +98.9 ps (8 rounds,
                                                                 budget spent)
Loop on the sign-off run's extraction    +105.4 ps               +98.9 ps
Setup, SS / TT / FF                      +7.2 / +140.4 / +195.5  +19.9 / +135.4 / +192.5
Hold, SS / TT / FF                       +26.2 / +14.9 / +3.4    +14.9 / +6.9 / +1.5
Clock slew at TT, port registers         44.1 ps, 41.9 ps        45.0 ps, 42.0 ps
Power (TT, workload run)                 84.96 mW (run D2)       84.92 mW
Cells counted                            400                     400
=======================================  ======================  ======================

The ECO starts from a loop of +119.6 ps at the base's global-route estimate, as in E8. Its repair
reached +120.4 ps on placement estimates (``7_eco_reverted``), and the same stage's global route of
every net then gave +100.9 ps (``7_eco``), 19.5 ps less, while the legalisation between them moved
cells by at most 1.6 um. E8 ended that step at +112.6 ps. So most of the miss comes from the step
from placement estimates to global-route estimates inside the ECO stage, whose loop repair works
on the former. A scratch session on R9's ``7_eco.odb`` timed the worst loop path (``took[0]_reg`` to
``g_entry[11].u_entry.hits[2]_reg/D``, at SS, without the loop's reserve) on both estimates:

=======================================  ====================  ====================
Part of the path                         Placement estimate    Global-route estimate
=======================================  ====================  ====================
Launch clock latency                     558.3 ps              391.6 ps
Capture clock latency, with CRPR         513.7 ps              351.4 ps
Data path, clock pin to ``D``            770.5 ps              810.6 ps
``load_slew17271`` (BUFx16f R, 32        57.1 ps               65.6 ps
loads, 38 fF)
``_072518_`` (INVx4 SL, 5 loads)         59.7 ps               72.5 ps
Slack                                    +125.3 ps             +90.5 ps
=======================================  ====================  ====================

So the placement estimate reads this path 35 ps better, nearly all of it in the data path's wires
(the buffer tree on ``took[0]``, whose large nets the global-route estimate gives more resistance),
and the ECO stage's loop repair, which works on that estimate, stops short. Why this costs more on
R9's base than on R8's was not found. A repair of the loop on the global-route estimate, before the
ECO route, is the next step that this points to; ``load_slew17271`` is still R on that path. The miss stands in
``signoff/pending`` as ``eco_loop_slack`` with its figure and what is known of its cause. Views of
the merge-rule revision were not built from R9.

Time
----

Without its restarts, R9's ``make signoff`` would have taken the stages up to detailed routing (1
hour 20 minutes) and the last attempt from the routed repair on, which ran to the end of both
revisions' sign-off runs and checks in 88 minutes: about 2 hours 48 minutes in all, against the
aim of 5 hours 30 minutes. The machine's memory in use peaked at 32.5 GB (sampled every 20 s).

Not done in R9
--------------

- An uninterrupted ``make signoff`` from an empty folder, as release 1.2 asks. R9 shows that one
  should take about 1 hour 50 minutes to the base revision's sign-off verdict at ten threads
  (sum of the stage times above and the sign-off run), before the ECO stages.
- The merge-rule revision's loop goal (+100 ps routed), missed by 1.1 ps (see above), and its
  views.
