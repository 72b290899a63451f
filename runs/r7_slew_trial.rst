Run R7: test_mode buffered before placement (trial, stopped)
============================================================

R7 is the third attempt at the base revision's data-slew miss, this time at its cause. Run R6 left
12 pins over the limit at sign-off: the ``test_mode`` port net, 188 um from its south pin and never
buffered, and six ``scan_en`` leaves into the hypothesis table's shadow gates (see the record of run
R6, where two routed slew repairs were tried and dropped).

What changed
------------

Commit 70f55da on branch ``r7`` (not merged into ``main``), in a clone with its own build folder:

- placement (``flow/scripts/3_place.tcl``) and the clock tree stage (``flow/scripts/4_cts.tcl``)
  release ``test_mode`` together with ``scan_en`` for ``buffer_ports`` and ``repair_design``;
  ``buffer_ports`` skips an input under case analysis, which is why the ``test_mode`` net was never
  buffered;
- the global-route stage (``flow/scripts/5_1_grt.tcl``) releases both as well and raises
  ``repair_design -slew_margin`` from 10 to 20%, since the ``scan_en`` leaves' slew is their wire's.

Results
-------

The clone's stages up to global placement had been built before the change and their stamps
matched, so R7 ran from the placement stage (``3_place``) on. Figures are the flow's own, from the
logs in the clone's build folder:

==========================================  =====================================================
Stage                                       Figure
==========================================  =====================================================
Global route (``5_1_grt``), at its end      setup -12.8 ps, hold +10.2 ps, loop +119.1 ps
Detailed route (``5_route``)                0 violations, 1 h 43 min at eight threads, 26.7 GB
Routed, on the route's extraction           no pin over the slew limit (``report_check_types
                                            -max_slew -violators`` at SS and FF, functional SDC);
                                            setup -18.6 ps, hold -2.7 ps
Routed repair, before its first round       loop +114.6 ps; 671 cells changed, 67,495 nets routed
                                            again
==========================================  =====================================================

The routed repair was stopped in the first optimization iteration of its detailed route (17,119
violations after the 0th iteration, 43 minutes), because it could not reach a final database and a
sign-off run within the session. So R7 has no sign-off figure and no final database, and the slew
class stays open on R6's figures in ``signoff/pending``.

What it shows: with ``test_mode`` and ``scan_en`` released before placement and a 20% margin at
global route, the routed database had no slew violator on the flow's own extraction, before any
routed repair. Whether the routed repair and its reroute keep it so, and at what cost in setup and
hold, is not known. The same ``lib.tcl`` fault as in run E5 (the loop registers lose their hold
uncertainty in the flow's hold repairs) is in R7's flow too.

Not done
--------

- The routed repair, final stage and sign-off of R7, and the ECO on R7.
- A merge of commit 70f55da into ``main``; it changes placement, so it restarts the base flow and the
  ECO from placement.
