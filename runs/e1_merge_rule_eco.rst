Run E1: merge-rule ECO on the R1 database
=========================================

E1 developed the ECO stage (``flow/scripts/7_eco.tcl``, make target ``eco``) against the final
database of run R1 (``6_final.odb``), in a scratch folder at four threads. The patched sources were
the R1 RTL with ``eco/merge_rule.patch`` applied, synthesised with ``flow/synth.tcl``. The base of
the release will be the next closure run, so every figure here names R1 as its base.

How the stage works
-------------------

The ECO netlist is read into a database of its own and every net of both netlists is compared in
two ways. A structural number pairs nets that the routed block still holds as synthesis built them,
through repair buffers, resized cells and Vt swaps. A simulation value (48 words of 62 bits from the
registers, ports and macros) pairs nets that the new synthesis built another way, which happened all
over the design: with structure alone, 3,859 register pins of unrelated units (power lanes, bank
control) looked changed. A register, clock gate or macro pin is changed when its value differs or
when its ECO cone reaches a new register. Its ECO cone is then copied back to nets that the block
already has, the pin is moved to the copy, and the gates that fed only the old cone are removed. The
new registers are the scan twins of their synthesis flops, each on the nearest existing leaf net of
its clock (``table_clk`` for ``merge_parent``, ``det_clk`` clones for the own-parent flags), on the
nearest scan enable leaf, and in the shortest chain of its clock. New cells start at the centre of
the cells they connect to and are legalised with every other cell locked, after the fillers are
removed. Only the nets whose pins changed lose their wires.

Results on R1
-------------

=========================================  ===========================================
Item                                       E1 on R1
=========================================  ===========================================
Pins changed (simulation or new-register)  112
New registers                              18 (``merge_parent``, 16 ``det_own``, ``det_own_follows``)
Cells added / removed (stage log)          489 / 273, against a limit of 400
Cells moved by legalisation                0 old cells (all locked); new cells moved at most 9 um
Scan chains                                15 core chains of 661 flops each (659 or 660 before)
Nets routed again                          873
Equivalence (``signoff --only equiv``)     fails on 1 of 10,044 registers
                                           (``g_entry[12].u_entry.hits[3]``)
Entry-to-entry loop slack, base            +271.5 ps (SS, global-route estimate)
=========================================  ===========================================

The equivalence figure is from the sign-off command run on the placed ECO database against the
ECO synthesis netlist. It was the guide for the matching, and it failed at every step before the
last:

- 64 registers, when start words were plain CRCs. CRC is linear, so ``parent[k] ^ ev_parent[k]``
  came out the same for every bit and a compare of four bits was paired with one of seven.
- 35 and then 19 registers, with 16 and 32 words, because the new priority decides only when a
  high entry matches with its own parent and a lower one with another, which random words seldom
  set up. Per-bus words and more words helped; treating every pin that a new register reaches as
  changed cut it to one.
- 1 register, in the last run: a net of the copied cone is still paired by value with a block net
  that differs in some rare case.

A rectification search (``ECO_RECTIFY=1``), which moves the loads of one block net to one ECO net
when simulation says that mends every pin it reaches, brought the count to 375 to 393 cells. It was
wrong on 35 registers, because it relies on simulation alone for the pins it leaves alone, and it is
off by default.

The first routed attempt stopped ten minutes into detailed routing with signal 9 at 26 GB, while
other runs held most of the memory. The second reached 30% of the first iteration with 807
violations at 24.8 GB.

Not done
--------

The ECO database is not equivalent to its netlist, and at 489 cells it is over the limit of 400,
so ``scripts/eco_count.tcl`` fails on it. Routing, fill, the GDS, the scan shift simulation and the
loop slack after the ECO were not finished. No hold or setup repair was run. The ``[frozen]``
table of ``signoff/prach_engine_eco.toml`` was validated but not run, and it does not keep
placement, since the removed gates have synthesis names that change with every base run.
