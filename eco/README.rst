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
