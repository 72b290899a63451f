Merge-rule revision
===================

The merge-rule revision of ``prach_engine`` is kept as a patch on the base sources, so that the base
RTL and scripts stay as they were frozen and ``make`` still rebuilds the base database. The documents
of both revisions are mended in the base sources, and the patch is then written again from a fresh
copy (see Regenerating the patch), so that the two copies of each document read the same.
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

The new registers join the nearest leaf net of their clock. Each is spliced into a scan chain of its
clock where the chain passes close by, at most two to a chain, and the cheapest splice of all is made
first. A place costs its detour, with the wire from the block flop ahead counted three times, since
that flop keeps its size and the wire loads its functional output, plus 50 um for each neighbour on
another leaf net, since the skew to it would need hold buffers on the shift path. The chains are then
balanced within one flop again by handing flops over at their ends, where the ports of neighbouring
chains sit side by side. Run E6 kept the balance during the splice instead, so every chain had to
take a register, and those that pass far from the new logic were spliced 50 to 110 um away. Two block
flops then needed a faster flavour for slew on their outputs, and the stage ran out of cells for a
third driver.

Rectification also substitutes twins. Where the block computes an entry's winner on two nets (the
second with ``det_go`` folded in, or inside an ``AO21`` with a third input), the nets whose value is
the winner's, or the winner's joined by OR or AND with one input of their own gate, move together,
and the proof covers each. All sixteen entries are then mended at one point.

New cells are centred on the pins they connect to and legalised with every other cell locked. The
new cells on the loop paths under the 110 ps goal then take the SL flavour, since a new cell's
flavour costs nothing against the limit. The repair frees the new cells, the block gates that drive
them and the block gates on the 200 worst loop paths after the edit, sizes first and then sizes and
buffers on placement parasitics, with the flow's loop margin. A last pass puts each resized block
gate back to its own master where the paths through it keep the margin. Because ``replace_cell``
drops the estimate of the nets on the gate's pins, those nets are estimated again right after each
swap, before the check. A whole-block estimate at the end checks every gate that went back once
more. A block cell that drives new loads or a spliced scan net then goes to SL where a pin of its
net comes within 40 ps of the libraries' 320 ps slew limit on this estimate. Hold repair follows in
both modes. The scan hold buffers on the ``SI`` pins of the spliced and handed-over nets are made
with ``odb::dbInst_create``, because ``insert_buffer`` stopped with signal 11 there, and after the
repair every net is routed globally again, because legalising inside an incremental route crashed
in the global router.

The stage has run on the base revision's final database since run E4. The record of run E8 (*Runs
E7 and E8: scan splice and slew of the merge-rule ECO*) gives the figures of the current version on
run R8: 400 cells counted against 400, the loop at +105.4 ps routed, and no pin over the slew
limit.
