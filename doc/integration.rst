Integration notes for the PRACH beam-refinement engine
======================================================

``prach_engine`` is a hard block in ASAP7 with a die of 167.616 by 233.28 um (39,101 um2, height to
width 1.39) around a core of 163.296 by 228.96 um. The outline was fixed at RTL freeze and does not
change between runs or revisions. The SoC places the block twice, one engine for each antenna panel,
and both instances use the same views. Each engine takes profiles from its panel's correlators on
the west edge, sends detection reports to the L1 processor on the east edge, and sends beam commands
to its panel's front-end controller on the north edge. The core clock, the core reset and the test
pins are on the south edge, and the beam clock and beam reset are on the north edge with the beam
commands.

The formats, registers and ordering rules at the ports are in *Interface of the PRACH beam-refinement
engine*, and how the block is built is in *Specification of the PRACH beam-refinement engine*. A
figure below names the run that gave it. Most come from run R10, the current base run, which
replaces run R9 (record *Run R10: the release run of release 1.2, with its merge-rule revision
E12*). R10 is one ``make signoff THREADS=10`` in a fresh clone of commit ca69149, started from an
empty build folder, so every stage of it is ca69149's. The recorded sign-off run of R10's
base revision ends ``SIGNOFF PASS prach_engine: 28 passed``, with setup at +29.0 ps (SS) and hold at
+1.6 ps (FF), and no pin is over the slew limit (see the README for the other sign-off figures). The
views, models, supply figures, chain trace and orientation check below come from R10's final
database, its views and that sign-off run, and the pin table was compared on the same database.
The merge-rule revision's figures come from run E12, the merge-rule ECO that the same ``make
signoff`` built on R10's final database (see Two revisions). Where R10 or E12 gave no figure, the
text names the run that did.

Views
-----

``make views`` builds the views of the base revision from the flow's final database into
``build/views/prach_engine/``. The merge-rule revision is built from its own database, for example
``make views VIEWS_ODB=build/flow_eco/7_2_eco_hold.odb VIEWS_REVISION=prach_engine_eco``, into
``build/views/prach_engine_eco/``. The views are built, not kept in the repository. Every file
names the block ``prach_engine``, whichever revision it comes from.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``prach_engine.gds``
     - the flow's stream of the final database, copied
   * - Abstract
     - ``prach_engine.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: pins, blockages, and the M8 and M9 supply straps
   * - Timing models
     - ``prach_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` with extracted parasitics, one OpenROAD session a corner
   * - Netlist
     - ``prach_engine.v``
     - the final database's netlist without fill, tap and decap cells
   * - Parasitics
     - ``prach_engine_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``extract_parasitics`` with the platform's extraction rules, one session a corner
   * - Constraints
     - ``prach_engine_func.sdc``, ``prach_engine_shift.sdc``
     - each mode's SDC read on the routed block at SS and written back by ``write_sdc``

Each timing model is written in a session that has loaded only its own corner. With several corners
loaded, the fast model takes the slow clock-to-output times, which hides hold misses at the SoC. The
models are written from the functional SDC without its ``set_driving_cell``, because a driving cell
would be counted into every arc, the clock pins included (about 25 ps). The SoC puts its own
drivers in front of the block. The models are written with the derates of the block's SDC in place
(5% on cells and nets, 10% on the SRAM macros), so the SoC should not derate the block's arcs
again. They list ``VDD`` and ``VSS`` as plain input pins without arcs.

The platform gives one set of extraction rules, so the three SPEF files carry the same parasitics.
Run R10's SPEF files were compared with ``diff`` against the files that the sign-off command
extracted from the same final database in R10's recorded sign-off run (``parasitics/SS.spef`` and
its TT and FF files). Each pair differs only in the ``*DATE`` line of the header, and so do R10's
three SPEF files among themselves. The written SDC files name the reference registers of the port
budgets (see below) by their instance names in the netlist of the same revision.

``make views`` ends with ``flow/scripts/views_check.tcl``, which fails the build when a view does not
match the database that it was written from:

- the layout has one top cell ``prach_engine`` whose extent is the die
- the abstract has the macro, its size, every port as a pin, and ``VDD`` and ``VSS`` as power and
  ground pins on M9
- the netlist holds the module with every port bit
- each SPEF names the design and has one net for every routed signal net
- each model reads into OpenSTA with every port, has timing arcs, and has a ``core_clk`` insertion
  delay that falls from SS to TT to FF
- the models' SDC has no ``set_driving_cell``, and each mode's SDC has both clocks at that mode's
  periods

The base views of run R10 were built from its final database with ``make views THREADS=4``, beside
the detailed route of the ECO stage. That took 6 minutes 59 seconds, and every check passed (the
check's log ends ``VIEWS PASS``):

.. list-table:: View checks on run R10's final database
   :header-rows: 1

   * - Check
     - Result
   * - Layout
     - pass, one top cell ``prach_engine`` with the extent of the die (167.616 by 233.28 um)
   * - Abstract
     - pass, macro of 167.616 by 233.28 um, 656 pins for the 656 ports, ``VDD`` and ``VSS`` on M9
   * - Netlist
     - pass, one module with all 654 signal port bits
   * - Parasitics
     - pass, 71,322 nets in each file, the number of routed signal nets in the database
   * - Timing models
     - pass, 656 pins and 1,030 timing groups in each, ``core_clk`` insertion 405.0 ps at SS,
       297.8 ps at TT and 234.7 ps at FF
   * - Constraints
     - pass, no ``set_driving_cell`` in the models' SDC, both clocks at the periods of each mode
       (1.0 and 3.2 ns in ``func``, 10 ns in ``shift``), 876 input delays in each

The check was also seen to fail, on a copy of the views of an earlier database of run R6 with the
abstract 0.72 um too tall and an FF model that carried the SS delays. It failed the abstract's size
and the order of the insertion delays, and passed everything else.

Pins
----

Signal pins are on M4 and M6 on the west and east edges and on M5 and M7 on the north and south
edges, placed on the platform's routing tracks. Inside the block signals use M1 to M7, and M8 and M9
carry only the supply straps. The table below is generated by ``scripts/pin_table.tcl`` from the
final database. Positions are the pin centres along the edge, measured from the south-west corner
of the die. The table was written from run R6's final database. The script gives the same rows on
run R10's final database, as it did on R9's and R8's, and only the run's name in the captions
differs.

.. include:: integration_pins.inc

Ports and budgets
-----------------

An input budget is the time that the SoC may use from the clock edge to the data at the block's pin,
and an output budget is the time that the SoC needs from the block's pin to its receiving register.
Both are counted from the mean clock arrival at the block's registers, so the SoC can plan with
them before it has the models. The timing models give the same constraints referred to the block's
clock pins, with the block's insertion delay included, and they are what the SoC's timing uses. The
data ports (``prof_tdata``, ``prof_tuser``, ``prof_tlast``, ``rpt_tdata``, ``rpt_tlast`` and
``bcmd_data``) have a register at the pin inside the block. ``prof_tready``, ``rpt_tvalid`` and
``bcmd_valid`` each come from a register gated by its domain's reset, and ``prof_tvalid``,
``rpt_tready`` and ``bcmd_ready`` pass through logic into clock-gate enables and several registers.
All of them are timed to the same budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``prof_tdata``, ``prof_tuser``, ``prof_tlast``, ``prof_tvalid``, ``prof_tready``
     - west
     - ``core_clk``
     - 350 ps of 1.0 ns
   * - ``rpt_tdata``, ``rpt_tlast``, ``rpt_tvalid``, ``rpt_tready``
     - east
     - ``core_clk``
     - 550 ps of 1.0 ns
   * - ``bcmd_data``, ``bcmd_valid``, ``bcmd_ready``
     - north
     - ``beam_clk``
     - 1.4 ns of 3.2 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - south
     - ``core_clk``
     - 350 ps of 1.0 ns in ``func``, 3.0 ns of 10 ns in ``shift``
   * - ``scan_in[15]``, ``scan_out[15]``
     - south
     - ``beam_clk``
     - 350 ps of 3.2 ns in ``func``, 3.0 ns of 10 ns in ``shift``
   * - ``scan_en``, ``test_mode``
     - south
     - static in each mode
     - 3.0 ns of 10 ns in ``shift``
   * - ``core_rst_n``
     - south
     - asynchronous
     - none, released through synchronizers inside
   * - ``beam_rst_n``
     - north
     - asynchronous
     - none, released through synchronizers inside

The minimum hold budget is 0 on every port, so the SoC need not add delay outside the block. Note
that the block's smallest hold slack in run R10's sign-off run, +1.6 ps at FF, is on such a port path
(``prof_tuser[14]`` to its register at the pin), so that budget has almost no margin. The
budgets were met with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output. A larger
load or a weaker driver must be buffered at the SoC.

Clocks and resets
-----------------

Each engine needs two clocks, asynchronous to each other. In the shift mode both run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - Insertion delay in R10's models, min to max (ps)
   * - ``core_clk``
     - south, 81.68 um from the west corner
     - 1.0 GHz
     - SS 278 to 405, TT 205 to 298, FF 162 to 235
   * - ``beam_clk``
     - north, 90.59 um from the west corner
     - 312.5 MHz from the panel's front-end controller
     - SS 81 to 127, TT 58 to 90, FF 44 to 69

The delays are the rising-edge values of ``min_clock_tree_path`` and ``max_clock_tree_path`` on each
clock pin of the models.

The beam commands are timed against ``beam_clk`` at the block's pin. The front-end controller must
therefore capture ``bcmd_data`` and ``bcmd_valid`` and drive ``bcmd_ready`` on the clock that it
sends to the block, balanced to the block's clock pin with the insertion delay of the model.

Each reset is asserted asynchronously and released through synchronizers in every domain that it
clears. A reset must last at least 16 cycles of ``beam_clk`` (51.2 ns), and both clocks must run
while it is asserted. Either reset may be asserted alone during operation. A core reset alone drops
the profile in progress and the hypotheses, and a beam reset alone abandons the beam lists that have
not been sent. A power-up or a return from test needs this sequence:

#. hold ``scan_en`` and ``test_mode`` at 0
#. assert ``core_rst_n`` and ``beam_rst_n`` together for at least 51.2 ns
#. release them, in either order
#. wait for ``prof_tready``, which rises within 32 cycles of ``core_clk``, then send the
   configuration packets of every register that should differ from its reset value
#. write the codebook, one configuration packet a word at addresses 0 to 7 (wide parents) and 32
   to 63 (medium parents), 40 packets in all
#. start the profile stream

The codebook is not cleared by a functional reset, so a later core reset needs only the register
packets again. Its content is undefined at power-up and after scan shift, so step 5 is needed after
every test session.

Power
-----

The supply pins are ``VDD`` and ``VSS``, as straps on M8 (horizontal) and M9 (vertical) over the whole
block. The SoC grid lands on the M9 straps. The static drop is analysed with the SoC's bumps over the
block modelled as feed points on M9 on a 50 um lattice, 15 for ``VDD`` and 12 for ``VSS`` (the
``[power]`` table of ``signoff/prach_engine.toml``), at TT (0.70 V) on the workload's activity. A
sparser connection gives the block a larger drop. The SoC's drop from its bumps to those points adds
to the block's, so the SoC must hold its own share to the 2% of the supply less the block's figure
below.

The figures come from the final sign-off run's output folder:

- worst and average drop of each rail: ``ir/VDD.log`` and ``ir/VSS.log``, lines ``Worstcase IR drop``
  and ``Average IR drop``
- power of the block: the ``total`` item of the ``power`` check in ``report.json``
- largest current in one segment of each rail's grid: ``ir/VDD.log`` and ``ir/VSS.log``, line
  ``Maximum current``

The current of each rail is the power over the supply voltage. The current per feed point is given
as the mean over that rail's points, because the per-segment current files of the analysis do not
show the injection at each point unambiguously.

The figures below for the base revision come from run R10's recorded sign-off run, whose ``power``
and ``ir`` checks pass. The block draws 84.90 mW at TT on the workload's activity: 20.3 mW in the
standard cells, 54.5 mW in the eighteen 256x64 macros (their views and the 0.2 mW that the limits
add to each), 7.3 mW in the two beam lists and 2.8 mW in the codebook. For the merge-rule
revision, the ``power`` and ``ir`` checks of run E12's sign-off run pass with 84.91 mW and the same
worst drop on each rail as R10's base revision. On run E8's database, an ECO on R8, the same two
checks (run D2) had given 84.96 mW.

.. list-table:: Supply figures of run R10, base revision
   :header-rows: 1

   * - Rail
     - Worst drop
     - Average drop
     - Rail current
     - Bumps
     - Mean current a bump
     - Largest segment current
   * - ``VDD``
     - 9.49 mV (1.36%)
     - 1.28 mV
     - 121 mA (84.90 mW at 0.70 V)
     - 15
     - 8.1 mA
     - 1.55 mA
   * - ``VSS``
     - 9.83 mV (1.40%)
     - 1.58 mV
     - 121 mA
     - 12
     - 10.1 mA
     - 1.42 mA

The worst drop of both rails is at the codebook macro's supply pin, where its 2.8 mW enters the
grid. In R10's tables of pin voltages (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) the worst
pin of a standard cell drops 0.77% on ``VDD``, at a macro clock buffer beside the codebook
(87.2, 207.1 um), and 1.05% on ``VSS``, at a macro clock buffer in the first bank channel
(35.4, 134.5 um). ``VSS`` drops most over the west third of the block, west of the first column of
``VSS`` bumps, where its pins drop 0.37% on average against 0.22% over the whole block. The SoC
should take the worst figures as the block's share. The project's stand-in (``scripts/ir_explore``)
was run on R8's database only, not on R9's or R10's. There it gave 1.35% and 1.41% with each feed
point as a square of the strap width, the same as the command within 0.01 point, and 1.59% and
1.70% with 0.2 um squares. The macro power rests on typical-only SRAM views and the limits' 0.2 mW
for each 256x64, so every figure in this section is an estimate.

Scan and test
-------------

The block has 16 scan chains of mux-D scan flops. Chains 0 to 14 shift on ``core_clk`` and are
balanced within one flop, and chain 15 shifts on ``beam_clk``. No chain crosses between the clocks,
so a lockup element is needed only where the SoC joins chains of different clocks. The scan flops
have only an inverted output, so every flop inverts the chain. The length and polarity of each chain
must be read from the final netlist of the revision in use: ``scripts/check_scan_shift.sh`` traces
them from a final database into ``chains.txt`` and shifts a pattern through every chain in
simulation.

The table below is that script's trace of run R10's final database (``scan_shift/chains.txt`` of
the run). In the same run every chain shifted its pattern through with the inversions that the trace
counted, the 23 macro enable pins stayed low at all 1,449 checks, and both resets were deasserted at
every shift edge. R10 has 10,017 scan flops, and its trace is identical to R9's, flop for flop.

.. list-table:: Chains of run R10
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 14
     - ``core_clk``
     - 660 each
   * - 15
     - ``beam_clk``
     - 117

.. list-table:: Test-mode settings
   :header-rows: 1

   * - Pin
     - Functional
     - Shift
   * - ``scan_en``
     - 0
     - 1: every scan flop takes its scan input, every clock gate is open, no SRAM is enabled
   * - ``test_mode``
     - 0
     - 1: the reset pins act directly, bypassing the synchronizers
   * - ``core_clk``, ``beam_clk``
     - 1.0 GHz, 312.5 MHz
     - 100 MHz each
   * - ``core_rst_n``, ``beam_rst_n``
     - as above
     - held at 1 while shifting

The block is signed off in two modes, ``func`` and ``shift``. Capture with ``test_mode`` at 1 and
``scan_en`` at 0 has no mode of its own and has not been timed.

Two revisions
-------------

Two revisions are handed over. The base revision joins a detection that matches several active
hypotheses to the lowest index. In it the ``merge_parent`` bit (``TABLE_CTRL`` at address 0x03, bit
[8]) is reserved, and writes to it are ignored. The merge-rule revision adds a flop for that bit.
With ``merge_parent`` at 1 a detection that matches several hypotheses joins the lowest-index one
whose parent is the detection's own parent beam, and the lowest matching index when none is. With
the bit at 0, its reset value, it behaves exactly like the base revision. Like every register, the
bit is written by a configuration packet, and the write takes effect for every later profile and
occasion boundary. So a SoC that never sets the bit can use either revision.

The merge-rule revision is an ECO on the base revision's routed database. Macros, power grid,
clock tree and pins are unchanged, so the two revisions have the same outline, pin table and supply
straps, and the SoC can exchange one for the other without changing its floorplan. Each revision
has its own netlist, timing models, parasitics and scan chains (its 18 new flops join existing
chains), and the SoC must use the views of the revision that it places.

The merge-rule revision's views were built from its final database (run E12's
``7_2_eco_hold.odb``) with ``make views VIEWS_ODB=build/flow_eco/7_2_eco_hold.odb
VIEWS_REVISION=prach_engine_eco`` at four threads. That took 5 minutes 48 seconds, and every check
passed (the check's log ends ``VIEWS PASS``). E12 is the merge-rule ECO that run R10's ``make
signoff`` built on R10's final database, and the figures in this section are E12's:

.. list-table:: View checks of the merge-rule revision, run E12
   :header-rows: 1

   * - Check
     - Result
   * - Layout, abstract, netlist
     - pass, as for the base revision: the same extent, 656 pins, ``VDD`` and ``VSS`` on M9, 654
       signal port bits
   * - Parasitics
     - pass, 71,593 nets in each file, and each file differs only in its date line from the one
       that E12's sign-off run extracted (``parasitics/SS.spef`` and its TT and FF files)
   * - Timing models
     - pass, 656 pins and 1,030 timing groups in each, ``core_clk`` insertion 405.2 ps at SS,
       298.0 ps at TT and 234.8 ps at FF (R10, its base: 405.0, 297.8 and 234.7 ps)
   * - Constraints
     - pass, as for the base revision

The pin table that ``scripts/pin_table.tcl`` writes from the merge-rule revision's database is
identical to the base revision's apart from the run's name, and the orientation check below gave
the same results on its abstract (only R0 passes). Its chains hold the 10,017 flops of its base,
R10, and 18 more, but not in the same order. The ECO splices its new flops into the chains that
pass near them, at most two to a chain, and then balances the chains again by handing flops over
at their ends, so that chains 0 to 7 and 11 to 14 hold 661 flops, chains 8 to 10 hold 662 and chain
15 holds 117 (10,035 scan flops). The order of each chain must be taken from the revision's own
netlist, as ``scripts/check_scan_shift.sh`` does in the ECO checks of run E12
(``scan_shift_eco/chains.txt`` of the run).

E12's recorded sign-off run ends ``SIGNOFF PASS prach_engine_eco: 29 passed``, and the ECO checks of
the same ``make signoff`` pass, the hypothesis loop at +105.1 ps routed with 373 cells counted. The
earlier builds of this revision on R8's and R9's databases (runs E8, E9, E10 and E11) are recorded in
their own run records and were not used for the views.

Two engines
-----------

The SoC places one engine per antenna panel. Their views are the same, and the instances share
nothing but the supplies, so the SoC may put them anywhere that its own routing allows. Each
engine's west edge must face its panel's correlators and its east edge the L1 processor's report
path, which a mirrored copy would reverse.

``scripts/check_two_engines.tcl`` places two instances of the abstract in a scratch floorplan, with
the platform's routing tracks, panel 0 in R0 and panel 1 20 um east of it in each orientation, and
checks that every signal pin of both instances lies on a routing track of its layer. On run R10's
abstract it gave the same results as on R9's and R8's:

.. list-table:: Orientations of panel 1 beside panel 0 in R0, run R10
   :header-rows: 1

   * - Orientation
     - Result
     - Signal pins off the tracks
   * - R0
     - pass
     - none
   * - MX
     - fail (``place_macro``: MPL-0005)
     - 276 on M4, 274 on M6
   * - MY
     - fail (``place_macro``: MPL-0005)
     - 52 on M5, 52 on M7
   * - R180
     - fail (``place_macro``: MPL-0005)
     - all 654

Only R0 is therefore supported. The block's pins sit on its own tracks, counted from its south-west
corner, and the die is a whole number of track pitches on every pin layer. A mirrored pin therefore
lands half a pitch off its track: 24 nm on M4 and M5 (pitch 48 nm) and 32 nm on M6 and M7 (pitch
64 nm). No translation brings both layers of an edge back at once, because it would have to be an
odd multiple of 24 nm and an odd multiple of 32 nm, and no length is both. Both engines must
therefore be placed in R0, at locations on the tracks (``place_macro`` finds them).

What was not checked
--------------------

- The SoC's own drop, and the drop of the block with the SoC's real bump map rather than the 50 um
  lattice.
- Timing of the two engines at the SoC level, flat or with the models, and the models against flat
  timing of the block.
- Routing over or between the engines, and DRC of the two layouts side by side. The orientation check
  above uses the abstract and the tracks only.
- Capture-mode timing (``test_mode`` at 1, ``scan_en`` at 0), and chains joined across blocks.
- The Liberty and the SPEF at corners of their own: the models differ by corner, but the parasitics
  are the same at every corner, since the platform has one set of extraction rules.
