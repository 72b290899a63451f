Run R8: full run with test_mode buffered and the loop registers' hold uncertainty kept
======================================================================================

R8 is the first run of the base revision from an empty build folder since R4. It was started as
``make signoff THREADS=10`` in a fresh clone of commit e01cb7b (branch ``r8``), with its build
folder under ``/var/cache``. It carries two changes to the flow.

What changed from R6
--------------------

- Trial R7's fix for the data-slew class (commit 7db48de, a copy of 70f55da): placement and the
  clock tree stage release ``test_mode`` together with ``scan_en`` for ``buffer_ports`` and
  ``repair_design``, and global routing does the same with a slew margin of 20% instead of 10%.
  ``buffer_ports`` skips an input under case analysis, which is why R6 never buffered the
  ``test_mode`` port net.
- The fault found in run E5 (commit e01cb7b): ``reserve_loop_margin`` and ``report_loop_slack`` in
  ``flow/scripts/lib.tcl`` set a setup uncertainty on the loop registers' clock pins, and OpenSTA
  then takes the pin's hold uncertainty as zero instead of the SDC's 8 ps. Both procedures now set
  the SDC's hold value on the same pins. The ECO hold stage loses its local copy of that fix, and
  when no pin needs a buffer it now keeps the fix stage's routing instead of routing again.
- The slew rows of both revisions were taken out of ``signoff/pending`` before the run.

The fault and its fix were seen in a session on R6's final database (global-route parasitics,
fast corner), reading the worst hold slack into the loop registers before and after each procedure
with the library of commit 3923221 and with the new one::

  old  before the loop report   7.02 ps at u_refine_core.u_hyp_table.g_entry[1].u_entry.power[29]_reg/SI
  old  after the loop report   15.02 ps
  old  after the loop margin   15.02 ps
  new  before the loop report   7.02 ps
  new  after the loop report    7.02 ps
  new  after the loop margin    7.02 ps

The probe script was a scratch file and is not in the repository.

Stage figures
-------------

Figures are the flow's own, from the logs of the clone's build folder, at SS on the functional
SDC, with R6's (same stages, flow of commit a3ea459) beside them:

===================================  =====================================  =====================================
Stage                                R6                                     R8
===================================  =====================================  =====================================
Placement (``3_place``)              setup -42.4 ps, loop +121.7 ps         the same
Clock tree (``4_cts``)               setup -1.8 ps, hold +3.7 ps, loop      setup -1.5 ps, hold +3.7 ps, loop
                                     +122.7 ps                              +122.7 ps
Global route (``5_1_grt``), at its   setup -7.8 ps, hold +9.6 ps, loop      setup -9.1 ps, hold +9.8 ps, loop
end                                  +119.3 ps                              +119.6 ps
Detailed route (``5_route``)         0 violations, 58 min at ten threads    0 violations, 96 min at ten threads,
                                     (R5's)                                 26.5 GB
Routed, before the repair            setup -33.0 ps, hold -5.8 ps, loop     setup -13.6 ps, hold -3.3 ps, loop
                                     +107.6 ps                              +128.0 ps
Slew on the routed database          12 pins over at SS and at FF (R6's     no pin over at SS or at FF
                                     sign-off parasitics)                   (``5_route.spef``)
Routed repair, its round             809 cells resized, 6 hold buffers,     698 cells resized (588 Vt swaps), no
                                     786 cells changed, 67,117 nets         hold buffer, 676 cells changed,
                                     routed again in 58 min                 67,699 nets routed again in 85 min
                                                                            (30.2 GB)
Routed repair, extracted again       setup +5.5 ps, hold +3.0 ps, shift     setup +7.2 ps, hold +3.4 ps, shift
                                     hold +4.0 ps, loop +135.4 ps           hold +4.6 ps, loop +129.8 ps
===================================  =====================================  =====================================

R6's routed figures are those of its first pass, whose database it kept (see the record of run R6).
The slew figures on the routed databases were read in a scratch session (``report_check_types
-max_slew -violators`` at each corner on the functional SDC). The same session on R6's final
database with R6's sign-off parasitics listed R6's 12 pins at both corners, so it does see the
miss when it is there.

The placement figures are equal because the port buffering and the electrical repair add only
buffers on the two test nets, which are constant in the functional mode. The routed repair started
from a database 19 ps better than R6's and needed one round, as in R6.

Sign-off
--------

The sign-off run of the same ``make signoff`` (``signoff run signoff/prach_engine.toml --record -j
10``, 33 minutes, up to 21.5 GB of the machine's memory in use) ends SIGNOFF OPEN with 26 checks
passed and none failed. Open are only ``power`` and ``ir``, which stop on the locked ``macro_mw`` of
0.0 as in R6 (the same message from signoff 1.6d; also tried again in this session on R6's final
database with ``--only power``). Its figures are in ``runs/signoff.csv`` and in
``runs/r8_signoff_excerpts.txt`` (generated by ``scripts/report_excerpts.py``). ``make checks`` of
the same run gives the routed loop at +129.8 ps on the sign-off run's SS extraction and SLVT at 3.0%.

=====================================  =======================  ======================
Figure                                 R6                       R8
=====================================  =======================  ======================
Setup, SS / TT / FF                    +5.5 / +141.6 / +194.5   +7.2 / +140.5 / +195.5
Hold, SS / TT / FF (both modes)        +15.1 / +9.8 / +3.0      +26.3 / +16.8 / +3.4
Pins over the slew limit (electrical)  12 at SS, 12 at FF       none (13 of 13 items)
Clock slew at TT                       37.8 ps                  39.8 ps
Port registers from the mean arrival   46.2 ps                  42.6 ps
Placed cells, cell area                69,934, 9,622.9 um2      70,117, 9,637.9 um2
Wire length                            473,421 um               473,234 um
DRC, LVS, router violations            pass, pass, 0            pass, pass, 0
=====================================  =======================  ======================

So the data-slew class is closed at its cause: the ``test_mode`` port net now has its buffer from
placement on, and the ``scan_en`` leaves into the shadow gates are within the limit with the 20%
margin at global route. The worst hold path at FF is a bank write-data path into a macro (+3.4 ps),
as in R6.

Not done
--------

- The merge-rule revision on R8. The same ``make signoff`` was stopped after the base revision's
  sign-off run and ``make checks``, at the end of the session, before its ECO stages began; no
  figure of the ECO revision comes from this run.
- Power and static drop, which stopped on the limits' ``macro_mw`` of 0.0 (``tool:`` rows in
  ``signoff/pending`` then; the limits caused it, and the record *Runs D1 and D2: power and static drop on the corrected limits* gives the figures on R8).
- The specification's 30 ps for the port registers (42.6 ps; the sign-off limit of 50 ps passes).
- The views of R8 (``make views``); the integration notes still describe R6's.
