Run F1: release sign-off of both revisions
==========================================

F1 is the sign-off record of release 1.0. It is ``make signoff THREADS=10`` at commit 61228c8, run in
the clone and build folder of runs R8 and E6. That folder began empty in R8, which built the base
revision at commit e01cb7b and was stopped by the end of a session after its sign-off run and
checks, and E6 built the merge-rule revision in it with ``make eco-signoff``. Between e01cb7b and
61228c8 no input of a flow stage changed::

   $ git diff --stat e01cb7b 61228c8 -- . ':!README.md' ':!doc' ':!runs' ':!signoff' ':!scripts/bump_sources.tcl'
   (no output)

The commits in between change the README, the documents and records, the pending list, the feed
points of the drop analysis in both sign-off configurations, and ``scripts/bump_sources.tcl`` that
writes them. So every content stamp matched, F1 rebuilt nothing, and it ran what ``make signoff``
runs after the flow: the base revision's sign-off run with ``--record``, ``make checks``, the
merge-rule revision's sign-off run with ``--record`` and its ECO checks. It took 80 minutes.

Results
-------

=============================  ======================================  ======================================
Item                           Base revision (R8)                      Merge-rule revision (E6)
=============================  ======================================  ======================================
Verdict                        SIGNOFF OPEN, 26 passed, none failed    SIGNOFF OPEN, 26 passed, none failed
Open                           power, ir (``tool:``)                   power, ir (``tool:``), electrical
Setup SS, TT, FF               +7.2, +140.5, +195.5 ps                 +7.1, +140.6, +196.2 ps
Hold SS, TT, FF                +26.3, +16.8, +3.4 ps                   +26.8, +16.8, +3.4 ps
Shift setup SS                 +238.8 ps                               +235.0 ps
Clock slew, port registers     39.8 ps, 42.6 ps                        44.4 ps, 41.9 ps
Slew                           pass                                    13 pins at SS, worst 330.8 ps
Loop, routed                   +129.8 ps                               +108.3 ps
Cells                          70,117 placed                           400 counted against 400
SLVT share                     3.0%                                    3.2%
Scan shift                     16 chains pass                          16 chains pass
=============================  ======================================  ======================================

The base revision is R8's ``6_final.odb`` and the merge-rule revision E6's ``7_2_eco_hold.odb``.
The base figures equal those of R8's own sign-off run, and the merge-rule figures those of E6's.
The excerpts are in ``runs/f1_signoff_excerpts.txt`` and ``runs/f1_eco_signoff_excerpts.txt``
(written by ``scripts/report_excerpts.py``), and both revisions' rows of ``runs/signoff.csv`` are
F1's.

E6's own sign-off run ended SIGNOFF FAIL on the slew rows. Commit 61228c8 lists them in
``signoff/pending`` with their figures and cause, so F1 reports them as open. The figures did not
change.

Not done
--------

- F1 is not one uninterrupted ``make signoff`` from an empty folder. Both revisions from synthesis
  take about seven and a half hours at ten threads on this machine (R8 and E6), and a working
  session ends at eight, so the build was split by a session stop and completed here.
- ``power`` and ``ir`` stop with the same error as before (the command's refusal of the zero macro
  power that the limits of that time gave, listed as a ``tool:`` row although the limits caused it), and the merge-rule revision's slew miss stays (record of run E6).
