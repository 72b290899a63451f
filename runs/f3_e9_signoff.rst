Runs F3 and E9: the first SIGNOFF PASS, on R8's database with the corrected limits
==================================================================================

F3 is ``signoff run signoff/prach_engine.toml --record -j 10`` in a fresh clone of commit b6e0a5a,
whose build folder was R8's (the folder of runs R8, E8, F2 and trials T1 to T3). It ran on
R8's final database, which was built from an empty folder at commit e01cb7b, with the limits corrected
after release 1.1. It took 28 minutes 25 seconds and used at most 11.2 GB, with the merge-rule
revision's last two stages running beside it.

F3 ends ``SIGNOFF PASS prach_engine: 28 passed``, with ``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable. It is the first sign-off run of the base
revision that passes. Its figures equal F2's and trial T3's, and ``power_mw`` (84.9456) is now in
``runs/signoff.csv``, which T3 had failed on because it was not recorded. ``power`` passed with 84.95 mW
and ``ir`` with 1.404% on ``VSS``, as in run D1.

=====================================  ======================================
Figure                                 F3
=====================================  ======================================
Setup, SS / TT / FF (func)             +7.2 / +140.5 / +195.5 ps
Shift-mode setup, SS                   +238.8 ps
Hold, SS / TT / FF (both modes)        +26.3 / +16.8 / +3.4 ps
Clock slew at TT, port registers       39.8 ps, 42.6 ps
Power (TT, workload run)               84.95 mW
Static drop                            1.356% on ``VDD``, 1.404% on ``VSS``
DRC, LVS, router violations            pass (0 outside the stock rules), pass, 0
Coverage, mutants                      lines 99.5%, branches 98.6%, mutants
                                       86.7% (26 of 30), control 100%
=====================================  ======================================

E9 is the merge-rule revision rebuilt on R8's final database during trial T3, in the clone of runs R8
to F2 with the ECO scripts of commit 8e840b0 (the shared route procedure, the RTL checks in the ECO checks)
but without the route's wait for the base sign-off run. ``make eco`` at ten threads took 103 minutes
beside the base sign-off run of T3 and then beside F3: ECO synthesis 2, the ECO stage 71 with its
detailed route 44 minutes at up to 31.2 GB (E8, alone: 60 and 38), the flavour swaps 16 and the hold
stage 14, which needed no buffer.

=====================================  ======================  ======================
Figure                                 E8                      E9
=====================================  ======================  ======================
Cells added, resized, moved            320, 80, 18             320, 79, 18
Counted against 400                    400                     399
Flavour swaps kept by the fix stage    10                      7
Loop, at the ECO stage's placement     +112.6 ps               +112.6 ps
Loop, routed (the stage's extraction)  +105.4 ps               +105.4 ps
Loop, ECO checks (global-route         +105.0 ps               +101.1 ps
estimates)
Router violations                      0                       0
=====================================  ======================  ======================

The ECO stage placed exactly as in E8, and the route converged in one attempt. The fix stage kept
three swaps fewer, so the count has one cell to spare. The difference comes after the detailed route,
which ran beside other jobs here, and was not traced. The ECO checks of E9 (``make
eco-checks-database`` in the clone of F3, four threads, 14 minutes) passed: ``ECO COUNT PASS: 399
cells added, resized or moved (limit 400), 48 removed``, ``GRID PASS: 82350 special shapes of VDD and
VSS unchanged on every layer``, ``SCAN SHIFT PASS: 16 chains`` and ``RTL BINDS PASS: 12 runs``.

The merge-rule revision's sign-off run on E9's database (``signoff run
signoff/prach_engine_eco.toml --record -j 10`` in the same clone, 32 minutes 19 seconds, at most 11.3
GB, alone on the machine apart from the ECO checks) ends ``SIGNOFF PASS prach_engine_eco: 29
passed``, with ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. Setup
+7.2 / +140.2 / +195.7 ps at SS / TT / FF and +239.6 ps in shift mode, hold +27.0 / +14.8 / +3.4 ps,
clock slew 43.7 ps, port registers 42.0 ps, worst data slew 297.5 ps at SS against 320 ps, 84.96 mW
and a drop of 1.356% and 1.404%, 70,389 placed cells, DRC, LVS and ``frozen`` passing. Both runs
wrote their figures into ``runs/signoff.csv``.

What these runs are not
-----------------------

- Not the release run of release 1.2. Both databases come from R8's build folder, built at commit
  e01cb7b with the routed repair of that time, and E9 was built with the ECO scripts of 8e840b0
  before commit d28af7e, which only adds the wait before the ECO route. The flow of the latest
  commits (the routed repair with flavour swaps first, and the new order of ``make signoff``) has not
  run from an empty folder.
- The base checks of ``make checks`` were run on R8's database in trial T3 and passed, but not
  again beside F3. ``make eco-checks-routed`` (the routed loop and the SLVT share on E9's sign-off
  extraction) was not run.
