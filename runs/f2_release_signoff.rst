Run F2: release sign-off with the merge-rule revision of run E8
===============================================================

F2 is the sign-off record of release 1.1. It is ``make signoff THREADS=10`` at commit 1775ca7, run in
the clone and build folder of runs R8, E6 and E8. That folder began empty in R8, which built the
base revision at commit e01cb7b. E8 then rebuilt the merge-rule revision in it with ``make
eco-signoff`` at commit 39a8800, whose ECO stage differs from e01cb7b's (record *Runs E7 and E8: scan
splice and slew of the merge-rule ECO*). Between 39a8800 and 1775ca7 no input of a flow stage
changed::

   $ git diff --stat 39a8800 1775ca7 -- . ':!README.md' ':!doc' ':!runs' ':!signoff' ':!eco/README.rst'
   (no output)

The commits in between add the run records, the integration notes from E8 and the pending list
without the merge-rule revision's slew row. So every content stamp matched, F2 rebuilt nothing, and
it ran what ``make signoff`` runs after the flow: the base revision's sign-off run with
``--record``, ``make checks``, the merge-rule revision's sign-off run with ``--record`` and its ECO
checks. It took 74 minutes.

Results
-------

=============================  ======================================  ======================================
Item                           Base revision (R8)                      Merge-rule revision (E8)
=============================  ======================================  ======================================
Verdict                        SIGNOFF OPEN, 26 passed, none failed    SIGNOFF OPEN, 27 passed, none failed
Open                           power, ir (``tool:``)                   power, ir (``tool:``)
Setup SS, TT, FF               +7.2, +140.5, +195.5 ps                 +7.2, +140.4, +195.5 ps
Hold SS, TT, FF                +26.3, +16.8, +3.4 ps                   +26.2, +14.9, +3.4 ps
Shift setup SS                 +238.8 ps                               +239.6 ps
Clock slew, port registers     39.8 ps, 42.6 ps                        44.1 ps, 41.9 ps
Slew, worst at SS and FF       297.5 ps, 305.6 ps                      297.5 ps, 305.6 ps
Loop, routed                   +129.8 ps                               +105.4 ps
Cells                          70,117 placed                           400 counted against 400
SLVT share                     3.0%                                    3.2%
Scan shift                     16 chains pass                          16 chains pass
=============================  ======================================  ======================================

The base revision is R8's ``6_final.odb`` and the merge-rule revision E8's ``7_2_eco_hold.odb``.
The base figures equal those of R8's own sign-off run and of F1, and the merge-rule figures those of
E8's. The merge-rule revision passes one check more than the base revision, ``frozen``, which the
base configuration does not have (no change to ports, pins, outline, clock tree or the M8 and M9
grid). The excerpts are in
``runs/f2_signoff_excerpts.txt`` and ``runs/f2_eco_signoff_excerpts.txt`` (written by
``scripts/report_excerpts.py``), and both revisions' rows of ``runs/signoff.csv`` are F2's.

Not done
--------

- F2 is not one uninterrupted ``make signoff`` from an empty folder. Both revisions from synthesis
  take about seven and a half hours at ten threads on this machine (R8, and E6 or E8), and a working
  session ends at eight, so the build was split by session stops and completed here.
- ``power`` and ``ir`` stop with the same error as before (the command's refusal of the zero macro
  power that the limits of that time gave). The ``tool:`` reason of those rows was wrong, since the
  limits caused it. Both checks pass on the same databases with the corrected limits (record *Runs D1 and D2: power and static drop on the corrected limits*).
