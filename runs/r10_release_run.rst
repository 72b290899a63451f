Run R10: the release run of release 1.2, with its merge-rule revision E12
==========================================================================

R10 is one ``make signoff THREADS=10`` in a fresh clone of commit ca69149 with an empty build folder
under ``/var/cache``, started at 04:49:46 and not restarted. It built the base revision from the
RTL to GDS, ran its recorded sign-off run and ``make checks``, built the merge-rule revision E12 on
R10's final database, and ran E12's recorded sign-off run and the ECO checks. Memory in use on the
machine was sampled every 20 s.

For its first hour R10 was not alone on the machine: the sign-off run and checks of run E11 (four
threads, record *Run E11: the merge-rule ECO on R9's base with the count kept for the routed loop*)
ran beside it until about 05:45, through synthesis, placement, the clock tree and most of global
routing. The base views were built beside the ECO stage's detailed route (see Views).

Base revision
-------------

=====================================  ==================  ==================  ==================
Stage                                  R10                 R9                  R8
=====================================  ==================  ==================  ==================
Synthesis to detailed placement        20 min 14 s         15 min 16 s         not comparable
Clock tree                             8 min 6 s           6 min 53 s
Global routing with its repair         29 min 38 s         25 min 37 s
Detailed routing                       38 min 55 s         31 min 49 s
Routed repair                          9 min 40 s          10 min              107 min
Final stage (fill, GDS, reports)       1 min 54 s          1 min 49 s
Base sign-off run                      18 min 42 s         16 min
=====================================  ==================  ==================  ==================

From the start to the base revision's sign-off verdict took 2 hours 7 minutes. The stages up to
detailed routing ran slower than R9's, most of them beside E11's sign-off run. The base sign-off
run ends::

  SIGNOFF PASS prach_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ======================  ======================  ======================
Figure                                 R10                     R9                      R8 (sign-off run F3)
=====================================  ======================  ======================  ======================
Setup, SS / TT / FF (func)             +29.0 / +138.6 /        +25.6 / +137.0 /        +7.2 / +140.5 /
                                       +195.5 ps               +193.3 ps               +195.5 ps
Shift-mode setup, SS                   +232.5 ps               +231.5 ps               +238.8 ps
Hold, SS / TT / FF (both modes)        +14.5 / +6.8 / +1.6 ps  +14.8 / +7.6 / +1.5 ps  +26.3 / +16.8 / +3.4 ps
Clock slew at TT                       39.9 ps                 37.9 ps                 39.8 ps
Port registers from the mean arrival   41.7 ps                 42.4 ps                 42.6 ps
Loop, routed (SS, sign-off SPEF)       +128.0 ps               +126.7 ps               not run on F3
Placed cells, cell area                70,100, 9,632.7 um2     70,098, 9,632.6 um2     see run R8
Wire length                            474,309 um              474,371 um              see run R8
Power (TT, workload run)               84.90 mW                84.91 mW                84.95 mW
Static drop, VDD / VSS                 1.356% / 1.404%         1.356% / 1.404%         1.356% / 1.404%
SLVT share                             2.9% (2,032 cells)      3.0% (2,100 cells)      see run R8
=====================================  ======================  ======================  ======================

R8's column is sign-off run F3 on R8's database, whose figures equal those of release 1.1's run F2
(record *Runs F3 and E9: the first SIGNOFF PASS, on R8's database with the corrected limits*), apart
from ``power`` and ``ir``, which F2 could not run.

R10 is not a bit-exact repeat of R9 at the same thread count. The first difference lies in the
clock tree stage's legalisation (0.2 um more wire length by HPWL), and global routing then found 2,399
hold endpoints against R9's 2,397, though it ended at the same worst slacks (-9.13 ps setup, +9.84 ps
hold). Detailed routing then gave a slightly different layout, so the routed repair made 524 setup
swaps (R9: 591) and moved the capture edge of two banks with their clock buffers in the L flavour
(R9: one L and one SL). Setup is 3.4 ps better and the other figures are within 2 ps of R9's.
Against R8 the base has 21.8 ps more setup, because the routed repair now routes nothing (R8's full
reroute gave back 28 ps of its setup), and 1.8 ps less hold at FF. R8's worst FF hold lay on a bank's
write data (+3.4 ps), which the hold repair by flavour now mends, and R10's lies on an input-port
path (``prof_tuser[14]``, +1.6 ps) that the routed repair leaves alone since it is above zero. The worst drop lies at the
codebook macro's supply pins on both rails, as in R8 and R9.

``make checks`` of the same run passes: floorplan (utilization 56.0%, channels 49.0% and 49.2%,
hypothesis region 51.8%), routed (SLVT 2.9%, 2,032 of 70,100 cells, and the loop at +128.0 ps from
``took[8]_reg`` to ``det_weaker[8]_reg/D``), four-state reset simulation, scan shift (16 chains) and
the bench with the RTL checks bound in (10 runs). Excerpts are in ``runs/r10_signoff_excerpts.txt``.

The merge-rule revision E12
---------------------------

E12 is the merge-rule ECO built on R10's final database in the same ``make signoff``, with the ECO
stage of commit ca69149 (record of run E11). ECO synthesis took 1 minute 30 seconds and the ECO stage
70 minutes: 16 minutes to its placement and global route beside the base sign-off run, 90 seconds'
wait for that run to end, then the detailed route of 709 nets (31.7 GB peak for the router, 32.5
GB on the machine with the base views beside it). The route stopped twice on DRT-1231 (a pin with no
access point, ``u_peak_search.g_job[0].entry[20]_reg/SE`` and then
``u_child_sched.codebook_word[22]_reg/D``), and the shared recovery destroyed the wires of four more
nets each time and routed again, so the route took three attempts and about 52 minutes. The flavour
swaps took 8 minutes and the hold stage 5, which needed no buffer. The ECO sign-off run ends::

  SIGNOFF PASS prach_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every ECO check passes: ``ECO COUNT PASS: 373 cells added, resized or moved (limit 400), 48
removed``, ``GRID PASS: 82350 special shapes of VDD and VSS unchanged on every layer``, ``SCAN SHIFT
PASS: 16 chains``, ``RTL BINDS PASS: 12 runs``, and the routed check on the sign-off run's SS
extraction::

  PASS SLVT share               3.2% (2245 of 70371 cells), limit 32%
  PASS loop slack               +105.1 ps at SS (u_refine_core.u_hyp_table.det_follows_reg/QN to u_refine_core.u_hyp_table.g_entry[13].u_entry.hits[0]_reg/D), at least +100 ps

=======================================  ====================  ====================  ====================
Figure                                   E12 (on R10)          E10 (on R9)           E8 (on R8)
=======================================  ====================  ====================  ====================
Block gates kept resized by the repair   49                    77                    see run E8
Loop, ECO stage's global-route estimate  +109.1 ps             +100.9 ps             +112.6 ps
Cells counted before the routed swaps    368                   397                   397
Loop, routed, before the swaps           +92.5 ps              +78.5 ps              +84.3 ps
Loop, routed, after the swaps            +105.1 ps (5 swaps)   +98.9 ps (11 swaps)   +105.4 ps (10 swaps)
Loop, sign-off run's SS extraction       +105.1 ps             +98.9 ps              +105.4 ps
Cells counted (added, resized, moved)    373 (319, 54, 13)     400 (320, 80, 18)     400 (320, 80, 18)
Setup, SS / TT / FF                      +17.8 / +137.9 /      +19.9 / +135.4 /      +7.2 / +140.4 /
                                         +194.7 ps             +192.5 ps             +195.5 ps
Hold, SS / TT / FF                       +14.5 / +6.9 / +1.5   +14.9 / +6.9 / +1.5   +26.2 / +14.9 / +3.4
Clock slew at TT, port registers         47.4 ps, 41.2 ps      45.0 ps, 42.0 ps      44.1 ps, 41.9 ps
Worst data slew (FF), limit 320 ps       316.7 ps              294.3 ps              see run E8
Power (TT, workload run)                 84.91 mW              84.92 mW              84.96 mW (run D2)
Static drop, VDD / VSS                   1.356% / 1.404%       1.356% / 1.404%       1.356% / 1.404%
=======================================  ====================  ====================  ====================

The loop goal is met with 27 cells of the limit left. The new cells' SL flavour and their sizing
ahead of the block gates kept 28 fewer block gates resized than in E10, so the routed fix stage had
the count it needed. The two free swaps on the global route's estimate (+106.9 to +109.1 ps) are the
first use of that step. The data slew margin is thin: a scan enable pin of a hypothesis entry
register (``g_entry[15].u_entry.parent[3]_reg/SE``) reaches 316.7 ps at FF against 320 ps, where E10
had 294.3 ps. The clock slew rose 2.4 ps over E10's, still far under 60 ps. Excerpts are in
``runs/e12_signoff_excerpts.txt``.

Views
-----

The base views were built with ``make views THREADS=4`` in the same clone, beside the ECO stage's
detailed route (7 minutes, ``VIEWS PASS``). The merge-rule revision's views followed the end of
``make signoff`` with ``make views VIEWS_ODB=build/flow_eco/7_2_eco_hold.odb
VIEWS_REVISION=prach_engine_eco THREADS=4`` (5 minutes 48 seconds alone on the machine, ``VIEWS
PASS``; core_clk insertion in the timing models 405.2, 298.0 and 234.8 ps at SS, TT and FF, against
405.0, 297.8 and 234.7 ps in the base revision's).

Time and memory
---------------

``make signoff`` ended with status 0 after 3 hours 30 minutes 33 seconds (04:49:46 to 08:20:19),
against the aim of 5 hours 30 minutes and R9's estimate of 2 hours 48 minutes. The extra time lies
in the stages up to detailed routing (about 17 minutes over R9's, the first of them beside E11's
sign-off run), the ECO route's two
DRT-1231 recoveries (about 30 minutes), and the ECO stage's wait for the base sign-off run. The
machine's memory in use peaked at 32.5 GB (07:20:59, the ECO route with the base views beside it).

Not done or not checked
-----------------------

- R10 is not bit-exact with R9 at the same thread count (see above); the cause of the first
  difference in the clock tree stage's legalisation was not traced.
- The ECO route's DRT-1231 stops fall on nets that the ECO did not change. Their cause in the router
  was not traced.
- The worst data slew of E12 (316.7 ps at FF on ``g_entry[15].u_entry.parent[3]_reg/SE``) was not
  traced. The ECO stage joins each new register to the nearest scan flop's leaf of the scan enable
  tree, which loads that leaf, and this is the likely cause.
