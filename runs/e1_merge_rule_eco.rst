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

Timing is at SS (hold at FF as well) on ``estimate_parasitics -global_routing`` from the database's
routing guides, as the final stage reports it, with ``flow/scripts/eco_loop.tcl``.

==============================================  ==============  ===========================
Item                                            R1 base         E1 (ECO of R1)
==============================================  ==============  ===========================
Pins changed (simulation or new register)                       112
New registers                                                   18 (``merge_parent``, 16
                                                                ``det_own``,
                                                                ``det_own_follows``)
Cells added / removed / moved (eco_count.tcl)                   489 / 273 / 0, limit 400
Nets routed again                                               873
Detailed route violations (iterations 0 to 4)                   2904, 462, 335, 5, 0
Antenna violations                                              0
Scan chains (core)                              659 or 660      661 each, 15 chains
Scan shift simulation                                           PASS, 16 chains
Entry-to-entry loop slack                       +271.5 ps       +243.5 ps
Loop slack, ``report_loop_slack``               +0.6 ps         -737.0 ps
Worst setup slack                               -21.5 ps        -737.0 ps
Worst hold slack                                +5.0 ps         -44.5 ps
Equivalence (``signoff --only equiv``)                          1 of 10,044 registers differ
==============================================  ==============  ===========================

The stage ran 76 minutes at four threads, with a peak of 26.8 GB, most of it in detailed routing.
An earlier attempt stopped with signal 9 at 26 GB while other runs held the memory.

The worst setup path runs from ``det_own_follows_reg`` to ``g_entry[15].u_entry.hits[2]_reg``
through the copied priority logic (1963 ps of arrival). The copied cells keep their synthesis sizes
and sit where legalisation put them, and no timing repair was run, so the one-cycle loop is far
from its +100 ps target after this ECO. The hold misses are on the new flops' ``SI`` pins, which
joined their chains with no hold buffer.

The equivalence figure is from the sign-off command run on the placed ECO database against the
ECO synthesis netlist. It guided the matching, and failed at every step:

- 64 registers, when start words were plain CRCs. CRC is linear, so ``parent[k] ^ ev_parent[k]``
  came out the same for every bit and a compare of four bits was paired with one of seven.
- 35 and then 19 registers, with 16 and 32 words, because the new priority decides only when a
  high entry matches with its own parent and a lower one with another, which random words seldom
  set up. Per-bus words and more words helped, and treating every pin that a new register reaches
  as changed cut it to one.
- 1 register in the routed run: a net of the copied cone is still paired by value with a block
  net that differs in some rare case.

A rectification search (``ECO_RECTIFY=1``), which moves the loads of one block net to one ECO net
when simulation says that this mends every pin it reaches, brought the count to 375 to 393 cells.
It was wrong on 35 registers and is off by default.

Not done
--------

The ECO database is not equivalent to its netlist, misses the 400-cell limit (``eco_count.tcl``
fails on it), and misses setup by 737 ps and hold by 44.5 ps. Timing repair of the touched region
was not run. The ``[frozen]`` table of ``signoff/prach_engine_eco.toml`` was validated but not run,
and it does not keep placement, since the removed gates carry synthesis names that change with
every base run. No full sign-off run was made on the ECO configuration.
