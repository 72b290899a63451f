Merge-rule revision
===================

The merge-rule revision of ``prach_engine`` is kept as a patch on the base sources, so that the base
RTL, testbench and documents stay as they were frozen and ``make`` still rebuilds the base database.
``eco/apply.sh DEST`` copies the tracked sources (``Makefile``, ``design.json``, ``rtl``, ``models``,
``tb``, ``doc``, ``constraints``, ``flow``, ``scripts``, ``signoff``, ``tests``) to ``DEST`` and
applies ``eco/merge_rule.patch`` there with ``patch -p1`` and no fuzz. A hunk that does not apply
stops the script with an error before any file is changed. A folder that the script filled before is
refreshed, and any other non-empty folder is refused.

.. code-block:: sh

   eco/apply.sh build/eco/src
   cd build/eco/src
   signoff run signoff/prach_engine.toml --only design,bench,coverage,mutants --out build/signoff_function

The copy's ``scripts/trace_compare.sh`` compares the two revisions under the patched testbench when it
is given the base sources as the old revision and the copy as the new one. The ten runs of the base
testbench must then agree cycle for cycle, while ``merge`` and ``merge_flow`` differ, because the base
RTL ignores ``merge_parent``.

The rule
--------

With ``merge_parent`` (``TABLE_CTRL[8]``) set, a detection that matches several active entries joins
the lowest-index one whose parent equals the detection's parent beam. With no such entry, or with the
bit clear, it joins the lowest matching index as the base revision does. A write of the bit applies
from the first detection of the next profile, because the configuration packet waits until the
earlier profiles have been searched and applied.

What the patch changes
----------------------

===========================  ===================================================================
File                         Change
===========================  ===================================================================
``rtl/cfg_regs.sv``          ``merge_parent`` flop, reset to 0, behind the ``TABLE_CTRL`` clock gate
``rtl/refine_core.sv``       the bit wired to the hypothesis table
``rtl/hyp_entry.sv``         the existing ``parent == d.parent`` compare brought out as ``same_parent``
``rtl/hyp_table.sv``         own-parent flags registered with the detection (``merge_parent`` folded
                             in), a compare of consecutive detections' parents for an entry that
                             was just allocated, a second priority in groups of four and a 2:1
                             select per entry in the loop
``tb/prach_model.sv``        the register bit and the rule, written from the interface
``tb/prach_engine_tb.sv``    runs ``merge`` and ``merge_flow``; existing runs no longer set bit 8
                             (``config`` writes the other unused bits instead, ``random`` masks it)
``design.json``              the two new runs in the bench's plusargs (twelve runs)
``doc/interface.rst``        register table, match rule with an example, and the point at which a
                             write takes effect
``doc/specification.rst``    the flop, the loop's added priority and the merge-rule section
===========================  ===================================================================

New runs
--------

``+test=merge``
   Another parent's entry at a lower index and the own parent's above it, with the bit set, cleared,
   set by a write of bit 8 alone, cleared by a write of every other bit, and cleared by a core reset,
   between occasions of one context. Then two own-parent matches above another parent's (the lower
   one wins) and a detection of a third parent that falls back to the lowest match. Then twelve
   crowded tables at random, with up to sixteen entries of three parents and detections stronger
   than every entry, so that the reports show which entry took each detection.

``+test=merge_flow``
   A packet that sets or clears the bit right behind a profile whose eight detections are still being
   searched, with the next profile's eight detections deciding the other way. Then, with the report
   buffer full and the previous boundary held, events that reach the table back to back: a detection
   in the cycle after the allocation of an entry on its preamble, once with the parent of that entry
   and once with a third parent, with the bit set and with it clear.

Regenerating the patch
----------------------

The patch is written by ``eco/make_patch.sh COPY`` from an edited copy that ``eco/apply.sh`` made. It
diffs only the nine files listed above against the sources, so that changes to other base files never
come back reverted. When the base revision changes one of the nine files, the edit starts from a
fresh copy made by ``eco/apply.sh``, so that the copy holds the base change as well. The patch is not
edited by hand.

Physical ECO stage
------------------

``make eco`` synthesises the patched copy (``make eco-synth``) and runs ``flow/scripts/7_eco.tcl`` on
the base revision's final database. ``make eco-place`` stops the same script after the repair and
writes ``7_eco_place.odb`` with no detailed route, which is where changes to the stage are judged
first. The stage reads the ECO netlist into a database of its own and compares every cone end
(register, clock gate and macro inputs, output ports) of the two netlists.

An end keeps its cone when the two nets have the same structure, or when they are proved equal. Random
words on the registers, ports and macros only screen the pairs, because a pair that differs on one
word is known to differ. The proof writes the cones of a batch of pairs as one Verilog module with an
XOR output for each pair, over the registers, ports and macro outputs that both netlists name alike.
Yosys turns it into BLIF, and ABC's ``fraig`` (20,000 conflicts a call, 900 s a batch) merges what SAT
proves equal, so that a proved output becomes the constant 0. Any other result, a time-out included,
leaves the pair unproved. The same rule holds inside the edit: a net of the block stands in for an
ECO net only when the two have the same structure or are proved equal or opposite.

The changed pins are mended in two ways. Rectification moves the loads of one block net to a copy of
one ECO net, which mends every pin that the block net reaches at once. Simulation proposes the pairs,
and the substitution is proved at every pin of the fan-out before it is made. On the merge rule the
block net is the old winner of an entry, and its loads take the new winner. The pins that remain are
followed back through gates of the same family and copied back to proved nets. After the edit every
changed pin is proved against its ECO net again, and the stage stops if one is not.

The new registers join the nearest leaf net of their clock and one of the shortest scan chains of
their clock. Within those chains the place costs its detour, plus 50 um for each neighbour on another
leaf net, since the skew to it would need hold buffers on the shift path. New cells are legalised with
every other cell locked. The repair then holds every other cell and every net that reaches no new cell
(``dont_touch``), and may only size and buffer. It runs on placement parasitics, because inside an
incremental global route it stopped with GRT-0183, and it sets the flow's 120 ps loop margin on the
loop registers.

Hold repair follows setup repair, in the functional and then the shift mode, and it may only buffer
nets whose loads are all new cells. A net that also loads a held cell is held for this step, because
``repair_timing -hold`` stops with RSZ-3009 on such a net rather than passing it by. The new
registers' ``QN`` nets are of this kind, since each also drives the ``SI`` pin of the next flop in its
chain. Once every cell is released, the ``SI`` pins of the new registers and of their successors are
checked in the shift and then the functional mode, and a pin with less than the 15 ps hold margin gets
a ``BUFx2`` in front of it (``insert_buffer -load_pins``), up to three rounds in each mode. The new
buffers and repair cells are legalised with the rest locked, and their nets are routed globally
again. The router only reroutes nets whose pins change inside the incremental window, so one pin of
every touched net is disconnected and connected again there. Without that, the nets that the repair
split kept their old guides, and 12 to 17 of them had pins with no route (EST-0026). The stage then
reports the loop slack and the worst setup and hold slack of each corner on global-route parasitics.

Two settings widen the repair, for trials:

=============================  ========================================================================
Variable                       Effect
=============================  ========================================================================
``ECO_RESIZE_NEIGHBOURS=1``    The block's gates that drive or load a new cell (clock, scan enable and
                               scan pins aside) may be resized too. A resized one is legalised with
                               the new cells and its nets are routed again.
``ECO_SIZE_FIRST=1``           A sizing-only pass (``-sequence sizeup -skip_buffering``) runs before
                               the sizing and buffering pass, and its loop slack is reported.
=============================  ========================================================================

``scripts/eco_count.tcl`` counts a block cell whose master changed as resized, a Vt swap included,
and it checks added, resized and moved cells together against the limit, each cell once. Moving a
resized cell in legalisation therefore costs nothing more.

Results on run R2
~~~~~~~~~~~~~~~~~

Figures of development runs of ``make eco-place`` on R2's final database, at two or three threads.
The edit alone takes about 11 minutes and 4.1 GB, and the whole stage 33 to 36 minutes. Timing is at
SS and FF on ``estimate_parasitics -global_routing`` after the last incremental global route, and the
loop slack is against the SDC alone (no loop margin). Both runs predate the reconnection of touched
nets in that route, and their scan hold step checked the shift mode only, so their global-route
figures leave out the wire to 12 (default) and 17 (wider repair) pins of repaired nets.

=============================================  ====================  =========================
Item                                           New cells only        Block neighbours as well
                                               (default)             (both settings at 1)
=============================================  ====================  =========================
Cone ends alike by structure / proved equal    8,894 / 3,977
Changed pins, nets rectified                   112, 16
Cells added / removed by the edit              397 / 117
Loop slack before repair                       -754.6 ps             -751.8 ps
Loop slack after the sizing-only pass                                +42.4 ps (placement)
Loop slack after setup repair (placement)      -233.6 ps             +120.6 ps
Cells resized by repair, by pass               492                   442 sizing only, 335 with
                                                                     buffers, 98 block cells in all
Buffers added by setup / hold / scan hold      93 / 0 / 0            28 / 0 / 0
``eco_count.tcl``                              FAIL, 490 added       FAIL, 425 added, 98 resized
                                                                     (21 of them moved), 523 in all
Loop slack                                     -277.4 ps             +100.4 ps
Worst setup slack, SS / FF                     -277.4 / +156.9 ps    -2.2 / +156.9 ps
Worst hold slack, functional SDC, SS / FF      +12.0 / -5.3 ps       +8.7 / -7.7 ps
Worst hold slack, shift SDC, SS / FF           +44.1 / +15.0 ps      +44.1 / +15.0 ps
Equivalence (``signoff --only equiv``)         PASS, 6 of 6 items    PASS, 6 of 6 items
=============================================  ====================  =========================

Of the 397 cells of the edit, 18 are the new registers and 118 are the new priority of the first
entry, which the other entries share. The rest are the winners of the other entries and the update
logic of the pins that no proved rectification reached.

With only the new cells free, the worst loop path still runs from ``allocated_q`` through a block
``INVx1`` (``_072293_``) that now drives the copied priority and takes 320 ps, and then through the
``AO21x1`` that it drives (200 ps). The repair cannot size the inverter, so it adds chains of buffers
further down the path, and the loop stays 277 ps short. When the block gates next to the new cells
may be resized too (563 candidates), the sizing-only pass alone takes the loop from -752 ps to
+42 ps on placement parasitics. Its worst path then starts at a new ``det_own`` register, whose
clock comes late through its ``det_clk`` gate clone and whose ``SDFHx1`` takes 260 ps to drive its
``QN`` load. The buffering pass after it adds 28 buffers. After the global route the loop's worst
path is a block path (``took[15]`` to ``det_weaker[15]``) at +100.4 ps, against +114.4 ps on the
base, and the worst setup slack is -2.2 ps on ``u_noise_floor``, outside the ECO. Both
configurations stay over the 400-cell limit, the wider repair by 123 cells.

The functional hold misses are on the ``SI`` pins of new registers. The functional SDC leaves the
scan enable free, so the flow times the shift path there with the functional clock arrivals, while
sign-off holds the scan enable low in that mode. The edit itself is not repeatable from run to run:
the three runs put the new registers at different chain positions and gave a loop slack of -751.5
to -754.6 ps and a hold slack of -7.7 to +6.5 ps before repair.

The stage with the reconnection and the two-mode scan hold step has not yet run to its end. Its one
run stopped with signal 11 inside ``insert_buffer`` (``dbBlock::makeNewInstName``), the first time
that step had a short pin to mend. The call now names the buffer and its net, and that is untested.
