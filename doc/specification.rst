Specification of the PRACH beam-refinement engine
=================================================

The engine sits between the PRACH correlators and the L1 processor of a millimetre-wave base-station
SoC. It turns each delay-domain correlation profile into power, accumulates a profile over the
preamble repetitions, finds the peaks above a threshold taken from the noise floor, and follows each
detected user as a hypothesis while its beam is refined from 8 wide to 32 medium to 128 narrow beams
over successive PRACH occasions. Refined detections go to the L1 processor as reports, and the beams to
measure in the next occasion go to the front-end controller as beam commands.

The SoC has one engine for each antenna panel, so ``prach_engine`` is hardened once and placed twice.
We build it flat, as one level, in ASAP7 with the platform's fakeram abstracts. About 50,000 placed
cells and 21 macros do not justify a partition, and a single level keeps the hypothesis loop, the bank
channels and the clock tree under one placer and one timer. The block's flat timing is therefore its
own timing.

Everything that can be seen at the ports and in the register set, with every format and ordering rule,
is in *Interface of the PRACH beam-refinement engine*. This document covers how the block is built.

Data flow
---------

A profile is 256 bins for one root sequence and beam, sent as 32 beats of eight bins on the 384-bit
profile stream. The data moves west to east across the die in this order:

#. the ingress registers the stream at the west pins and separates configuration packets from profiles
#. ``LANES`` power lanes square and sum the four 12-bit fields of each bin
#. the lanes read, add and write back the accumulated bins in 16 banks
#. the noise floor sums the last repetition as it is written and forms the threshold
#. the peak search reads the finished slot back and gives at most one detection a cycle
#. the hypothesis table applies each detection to the 16 active entries in one cycle
#. at the end of an occasion, the descent controller reports, descends or frees each entry, and the
   child-beam scheduler writes the next occasion's beam list for the beam-control clock domain

The sizing parameter is ``LANES`` (N), the number of power lanes. We plan for 8, and 4 to 8 are
accepted. A beat is accepted every 8/N cycles, so a profile takes 256/N cycles (32 at N = 8). The
workload run of the testbench prints ``FIGURE profile_cycles C``, the mean cycles per accepted profile
over a sustained run with the source always valid and both sinks always ready, and ``FIGURE lanes N``.
The throughput target holds when N is 4 to 8 and C x N is at most 256.

Units and pipeline
------------------

Each unit is one or more modules in ``rtl/``, one module per file. The memories, clock gates and
synchronizers sit behind wrappers (``sram_256x64``, ``sram_64x28``, ``sram_64x64_2clk``,
``clock_gate``, ``reset_sync``, ``sync_bit``).

=================================  ===========================================================  ============
Unit                               Modules                                                      Clock
=================================  ===========================================================  ============
Ingress and configuration          ``prof_ingress``, ``cfg_regs``                               core
Power lanes and banks              ``power_lane`` (N), ``bank_ctrl``, 16 ``sram_256x64``        core
Noise floor                        ``noise_floor``                                              core
Peak search                        ``peak_search``                                              core
Hypothesis table                   ``hyp_table``, 2 ``sram_256x64`` (records A and B)           core
Occasion boundary and descent      ``descent_ctrl``                                             core
Child-beam scheduler               ``child_sched``, ``sram_64x28``, 2 ``sram_64x64_2clk``       core, beam
Beam commands                      ``beam_cmd``                                                 beam
Reports                            ``report_unit``                                              core
=================================  ===========================================================  ============

The units from the hypothesis table onwards are grouped under ``refine_core``, which the top
instantiates once next to the front-end units and the four reset synchronizers.

Ingress and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

The stream is registered in flops beside the west pins, and ``prof_tready`` comes from a flop too. The
beat kind in ``prof_tuser[1:0]`` steers each beat. A kind-1 beat opens a profile and carries its slot,
repetition flags, context, level, beam and parent. The ingress counts beats from there, and the last
beat gives ``root`` and ``occasion_end``. A kind-2 beat is a configuration packet for ``cfg_regs``.

The ingress pushes one occasion start, with its context, to the hypothesis table for each occasion, at
the first kind-1 beat after the previous ``occasion_end`` or after a reset. The starts queue in order in
a buffer of at least four. If that buffer is full, the ingress stalls rather than lose a start. An
occasion made only of the discarded remainder of a profile after a core reset gets its start, with
context 0, at its ``occasion_end``.

Three holds keep the pipeline consistent:

- the first beat of a profile whose slot is still being searched is held, so a slot is never
  overwritten while it is read
- a configuration packet is held until every earlier profile has left the peak search and the back end
  is idle (no buffered event or occasion start, no boundary and no scheduler pass), so each profile is
  processed under one register set and a codebook write never meets a scheduler read
- a profile with ``first_rep`` = 0 for a slot whose started bit is clear is accepted and dropped, and
  counted for the occasion's last report

The register set contains the reserved bit ``TABLE_CTRL[8]`` (``merge_parent``) for the later merge
rule. In this revision it is tied to 0 and not stored.

Power lanes and banks
~~~~~~~~~~~~~~~~~~~~~

A lane squares the four signed 12-bit fields of a bin in two pipeline stages and sums them to a 25-bit
power. It then adds the power to the stored 32-bit bin, saturating, in one stage. The first repetition
writes without reading. At N = 8 each lane takes one bin of the beat in every cycle. At N = 4 each lane
takes two bins of the beat, over two cycles.

A bank word holds two bins, so a slot is 128 words and a beat is four words. Word ``w`` (0 to 127) of
slot ``s`` is stored as follows:

- bank ``4 x (beat mod 4) + (w mod 4)``, where ``beat = w / 4``
- address ``8 x s + beat / 4``

Every beat therefore lands in one bank group of four banks, and the 16 banks hold 32 slots of 8 words
each. The groups are the columns of the bank array and the word position ``w mod 4`` is its row, so
lane pair ``j`` (bins ``2j`` and ``2j + 1``) always writes row ``j``.

For example, beat 13 of slot 3 holds bins 104 to 111. It goes to group 13 mod 4 = 1 (banks 4 to 7) at
address 8 x 3 + 13 / 4 = 27, with bins 104 and 105 in bank 4 and bins 110 and 111 in bank 7.

Three streams of accesses share the banks. They are the read and the write of the read-modify-write
and the search read of a finished slot. The read of beat ``k`` and its write-back ``D`` cycles later
use groups ``k mod 4`` and ``(k + D) mod 4``. When ``D`` is not a multiple of four, the read and write
of a cycle always use different groups, and the search read is aligned to one of the two groups left
free. At full rate all three advance one group per cycle, so the rule holds with no arbitration and no
stall.

The schedule for N < 8 and for input bubbles must obey this rule:

- in a cycle, the read-modify-write read, the read-modify-write write and the search read use three
  different bank groups
- when a bubble or the slower lane rate would put the search read on the group of a read or a write,
  the search read waits a cycle, never the profile data

The ingress hold on a slot under search keeps the search and the accumulation of one slot apart. The
search of one slot and the accumulation of another therefore always proceed together.

Noise floor
~~~~~~~~~~~

``noise_floor`` sums the 256 bins of the last repetition as they are written, in 40 bits, and forms the
threshold from the mean and ``THRESH_FACTOR`` as given in the interface. The search pass of a slot
begins only once its threshold is ready.

Peak search
~~~~~~~~~~~

``peak_search`` reads a finished slot back at one beat (eight bins) a cycle and keeps the largest bin
above the threshold in each cyclic-shift window, the lowest bin winning a tie. The compare tree over
eight 32-bit values takes two to three pipeline stages. A window is at least eight bins (one beat), so
the search gives at most one detection a cycle, and a profile at most 32. A detection carries
preamble, timing advance, beam, parent beam, level and power. The search stalls while the hypothesis
table does not take its detection.

Hypothesis table and loop
~~~~~~~~~~~~~~~~~~~~~~~~~

The active set of 16 entries sits in flops. A detection is first registered inside ``hyp_table``, so
the loop starts and ends at flops. In the next cycle it is compared with all 16 entries in parallel,
one entry is chosen, and that entry is updated or allocated at the end of the same cycle. The
detection one cycle later sees the result. The match and update rules are those of the interface.

=====================  =====  ======================================================
Entry field            Bits   Note
=====================  =====  ======================================================
valid                  1
preamble               6
level                  2
timing advance         8
TA lower bound         8      ``max(0, TA - TA_WINDOW)``, kept so the window test is two compares
TA upper bound         8      ``min(255, TA + TA_WINDOW)``
best beam              7
parent beam            7
power                  32
hit count              4      saturates at 15
miss count             3
=====================  =====  ======================================================

We close the loop in one cycle by restructuring it:

- the timing-advance bounds are stored with the entry, so no subtraction sits in the loop
- the 16 matches and the 16 power compares run in parallel
- the lowest matching entry, or with no match the lowest free entry, comes from a one-hot priority tree
- each entry flop takes its enable through a hold mux on D

No timing exception covers the loop. We keep clock gates off the entry flops because a gate's enable
setup and its early clock would cost about 175 ps inside the loop. The entry flops may be LVT or SLVT.

The 512 records hold 16 entries for each of the 32 occasion contexts, in the two record macros. Every
stored record has zero power and zero hit count, because an entry with a hit at its level either
descends or is reported at the boundary. A record therefore needs only valid, preamble, level, TA, best
beam, parent and miss count, and the TA bounds are rebuilt when it is loaded.

The stored bounds depend on ``TA_WINDOW``. A write of ``TA_WINDOW`` must therefore rebuild the bounds of
the active set before the next detection is applied. The configuration packet already waits until the
back end is idle, so there is time for it.

A second set of 16 entries, the shadow set, is loaded from the records for the next occasion's context
while the current occasion finishes. At the boundary the two sets swap in one cycle, and the old set is
written back from the shadow. This is what lets the first detection of an occasion meet a complete
table at no cost in throughput. Four rules keep the exchange correct:

- the context of an occasion is known only from its first profile, so the load starts from the queue
  of occasion starts, and the table holds off detections (the search waits) until the table of their
  occasion is in place
- when two consecutive occasions have the same context, the updated active set is kept and no records
  are swapped in
- a load is ordered after a pending write-back of the same context
- each context has a valid bit in a flop, cleared by a core reset, and an invalid context loads as an
  empty table without reading the macros, so old records are never loaded after a reset

Occasion boundary and descent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The boundary runs when the search of the profile marked ``occasion_end`` has finished. When that profile
was dropped or discarded, the boundary runs at once in its place, because every occasion must still end
with one ``rpt_tlast`` beat. ``descent_ctrl`` takes the 16 entries in index order. An entry with a hit
at the narrow level is reported and freed. An entry with a hit at the wide or medium level descends. Its
level rises by one, its best beam becomes its parent, and power, hit count and miss count clear. An
entry without a hit counts a miss and is freed at ``miss_limit``. Otherwise it is kept, and at the
medium and narrow levels its parent's children are listed again, so that its beams are measured in the
next occasion.

An entry that has descended has no hit at its new level, and only the parent comparison applies to it.
Its best beam is still an index of the level above until its first hit, which is why the neighbour test
must not be used before then. For example, an entry that descends from wide beam 2 has parent 2, and a
medium detection on beam 3 whose parent is wide beam 0 must not join it.

The occasion index counts boundaries from the core reset. The boundary waits while the report buffer
lacks room for all of its reports or while both beam-list buffers are waiting on the beam side.

Child-beam scheduler and beam commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each parent that the boundary lists, ``child_sched`` reads the four children from the codebook and
writes four commands into one of the two beam-list buffers, alternating between them. A wide parent
``b`` is at codebook address ``b`` and a medium parent ``b`` at ``32 + b``. A 64-bit mask of listed
codebook addresses, cleared at each boundary, keeps a parent from being listed twice when several
entries share it. At most 16 parents are listed, so a list is at most 64 commands and fits the 64 words
of a buffer.

A finished list is handed to ``beam_cmd`` with a toggle that is synchronized into the beam domain, and
the acknowledge comes back the same way. The list length and buffer index travel beside the toggle as
qualified data. ``beam_cmd`` copies them when the toggle arrives, reads the buffer on ``beam_clk`` and
sends one command a transfer, marking the first and last command of the list.

Reports
~~~~~~~

``report_unit`` queues reports in a 16-entry buffer and sends each as a single beat. A boundary gives at
most 16 detection reports (one per entry), or one status report when it has none, and the last beat of
the boundary carries ``rpt_tlast`` with the drop counts. When the buffer lacks room, the boundary waits,
the table stops taking detections, and the ingress stalls in turn.

Memories
--------

The project writes its own simulation models of the three macros, because the platform's models
either OR the write data into the array, are missing, or have other ports. The models write (not OR), read first, give read data
after the clock edge, and do not initialise their content. Each macro's signal pins are on M4 on its
west edge, and every macro blocks M1 to M4.

.. list-table::
   :header-rows: 1

   * - Role
     - Count
     - Macro
     - Size (um)
     - Ports
     - Clock
     - Power (estimate)
   * - Accumulation banks
     - 16
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 1 read/write
     - ``core_clk``
     - 3 mW each
   * - Hypothesis records
     - 2
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 1 read/write
     - ``core_clk``
     - 3 mW each
   * - Codebook
     - 1
     - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 1 read/write
     - ``core_clk``
     - 1 mW
   * - Beam lists
     - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 1 write, 1 read
     - ``core_clk`` (write), ``beam_clk`` (read)
     - 1.5 mW each

The macros draw 18 x 3 + 2 x 1.5 + 1 = 58 mW in all. Their read data arrives 218 ps after the clock in
the typical-only Liberty, 240 ps with the 10% derate, and is registered beside the macro. The codebook
is loaded by configuration packets and is not cleared by a functional reset. While ``scan_en`` is 1
every chip enable is held low, so shift never writes a memory.

Every figure that rests on the fakeram views (macro timing and macro power) is an estimate.

Clocks and modes
----------------

=======  ============  ==========  ====================
Mode     Clock         Period      Uncertainty (setup)
=======  ============  ==========  ====================
func     ``core_clk``  1.000 ns    30 ps
func     ``beam_clk``  3.200 ns    100 ps
shift    ``core_clk``  10.0 ns     30 ps
shift    ``beam_clk``  10.0 ns     100 ps
=======  ============  ==========  ====================

Hold uncertainty is 8 ps on every clock. The SDC clocks are named as their ports, and the two clocks
are asynchronous in both modes. ``func`` holds ``scan_en`` and ``test_mode`` at 0 and ``shift`` holds
both at 1. Setup is signed off at SS (0.63 V, 100 C) and hold at SS, TT and FF, with 5% on-chip
variation early and late on cells and nets and 10% on the fakeram instances.

Resets
------

Each reset pin is asserted asynchronously and released through a three-flop synchronizer in each
domain that it clears, which gives four synchronizers:

=================  ============  ===============================
Pin                Domain        Synchronized reset
=================  ============  ===============================
``core_rst_n``     core          ``core_rst``
``core_rst_n``     beam          ``core_rst_beam``
``beam_rst_n``     beam          ``beam_rst``
``beam_rst_n``     core          ``beam_rst_core``
=================  ============  ===============================

The synchronizer flops are unscanned flops with an asynchronous clear. Every other flop has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. Each unit registers its reset
once, and every clock-gate enable is ORed with that registered reset, since a synchronous reset needs a
clock edge behind a closed gate too. The handshake outputs ``prof_tready``, ``rpt_tvalid`` and
``bcmd_valid`` are gated by the asynchronously asserted synchronizer output, so they fall in the cycle
in which their domain's reset is asserted.

A core reset alone clears the core logic, including the started bits, every context's valid bit, the
register set and the occasion index, and keeps the codebook. The correlators were not reset and may be
in mid-profile, so the ingress discards kind-0 beats until the next kind-1 beat. It never discards a
configuration packet, and an ``occasion_end`` on a discarded last beat still runs a boundary. On the
beam side ``beam_cmd`` completes the command in flight, abandons the rest of its list and any waiting
list, and starts nothing until the core side has left reset. Because the list length and buffer index
were copied when the toggle arrived, a core reset cannot change them under the command in flight, and
``bcmd_valid`` never falls without a transfer while the beam side is out of reset.

A beam reset alone clears the beam side, and ``bcmd_valid`` falls at once. The core side sees the reset
through ``beam_rst_core``, takes the lists waiting or in flight as sent, and clears its side of the
handshake. Profiles, search, table and reports carry on.

With both resets asserted together the whole engine is cleared. The release order is free.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until every flop of every domain that it clears has seen an edge with its unit's
registered reset, and until both sides of the list handshake have cleared and agree. We add up the
chain for a beam reset alone, taking the steps one after another although some of them overlap. A core
reset alone gives the same sum with the two domains exchanged in the first three rows.

.. list-table::
   :header-rows: 1

   * - Step
     - beam_clk cycles
     - core_clk cycles
     - ns
   * - Three synchronizer stages of the beam reset, counted although the assertion is asynchronous
     - 3
     -
     - 9.6
   * - Unit reset register stage, then the edge that clears the unit
     - 2
     -
     - 6.4
   * - The same in the other domain (three stages, register stage, clearing edge)
     -
     - 5
     - 5.0
   * - Cleared core toggle through the beam side's three-flop synchronizer and its edge register
     - 4
     -
     - 12.8
   * - Cleared beam acknowledge through the core side's synchronizer and its edge register
     -
     - 4
     - 4.0
   * - Phase between the asynchronous clocks, one cycle of the receiver per crossing
     - 1
     - 1
     - 4.2
   * - Total
     - 10
     - 10
     - 42.0

42.0 ns is 13.1 cycles of ``beam_clk``. We set the minimum length at 16 cycles of ``beam_clk``
(51.2 ns, about 51 cycles of ``core_clk``), which leaves 9.2 ns of margin over the sum. Both clocks
must run while a reset is asserted.

Scan mode
~~~~~~~~~

In ``shift``, ``test_mode`` selects the reset pins directly, bypassing the synchronizers, so the reset
is controllable from the tester. The codebook is undefined after shift and must be reloaded. The
accumulation banks and records keep their content, which is harmless because the started bits and the
context valid bits are cleared by the functional reset that follows test.

Clock-domain crossings
----------------------

Nothing crosses between the clocks except what is listed here. Every path between the clocks has
``set_max_delay`` of 1.0 ns and no hold check, with its reason in the SDC. The beam-list buffers cross
inside the macro, which has no timing arc between its write and read clocks.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - List toggle
     - core to beam
     - three-flop ``sync_bit``
   * - Acknowledge toggle
     - beam to core
     - three-flop ``sync_bit``
   * - List length and buffer index
     - core to beam
     - qualified data, stable from before the toggle flips until the acknowledge returns, copied by
       ``beam_cmd`` when the toggle arrives
   * - Beam-list buffers
     - core to beam
     - two-clock macro, written on ``core_clk`` and read on ``beam_clk`` only after the toggle for that
       buffer has arrived
   * - ``core_rst_n``, ``beam_rst_n``
     - pin to each domain
     - ``reset_sync``, asynchronous assertion and three-flop release

The qualified data has a wide margin. The toggle needs at least two ``beam_clk`` edges after its first
synchronizer stage before ``beam_cmd`` acts on it, so the length and index have at least 6.4 ns to
settle at the copy flops, against a bound of 1.0 ns.

Floorplan
---------

Die size
~~~~~~~~

Starting utilization is (standard-cell area + macro area) / core area, as OpenROAD's
``initialize_floorplan -utilization`` and the sign-off utilization figure define it.

=========================================  ============================================  ===============
Item                                       Arithmetic                                    Result
=========================================  ============================================  ===============
Banks and records                          18 x 16.72 x 42.00                            12,640 um2
Codebook                                   14.63 x 6.00                                  88 um2
Beam lists                                 2 x 8.36 x 28.00                              468 um2
Macro area                                                                               13,196 um2
Synthesized cell area (trial synthesis)                                                  about 5,000 um2
Core area at 56%                           (13,196 + 5,000) / 0.56                       about 32,500 um2
Core at 1.4:1, long edges west and east    sqrt(32,500 / 1.4) by 1.4 x that              152 x 213 um
Cells beside the macros                    5,000 / (32,500 - 13,196)                     about 26%
=========================================  ============================================  ===============

The cell area is taken again from each synthesis, and the floorplan reports the utilization and the
cell share beside the macros. Scan flops, the clock tree and repair buffers are added after this point.

Bands and channels
~~~~~~~~~~~~~~~~~~

::

                 north: beam_clk, beam_rst_n, bcmd_*
     +-------+--------------------------------------------+------------+
     |       | scheduler, codebook, beam lists A and B,   | records A  |
     |       | beam_cmd and the beam domain               | records B  |
     | in-   +--------------------------------------------+ hyp_table  |
     | gress | row 3  [B>| ch A |<B]  [B>| ch B |<B]      +------------+
     | and   | row 2  [B>| ch A |<B]  [B>| ch B |<B]      | noise,     |
     | lanes | row 1  [B>| ch A |<B]  [B>| ch B |<B]      | search,    |
     |       | row 0  [B>| ch A |<B]  [B>| ch B |<B]      | reports    |
     |       |        col 0     col 1  col 2     col 3    |            |
     +-------+--------------------------------------------+------------+
                 south: core_clk, core_rst_n, scan_*, test_mode

In the sketch each ``[B>`` is a bank with its pins on the east edge and each ``<B]`` one with its pins
on the west edge.

The 16 banks form four rows (lane pairs 0 to 3, row 0 in the south) by four columns (bank groups 0 to
3). Within a column the macros abut vertically. Columns 0 and 2 are mirrored (MY), so their pins face
east, while columns 1 and 3 keep R0 with their pins facing west. Each pair of columns therefore faces a
shared channel. The array is 4 x 16.72 + 2 x 14 + 3 x 2 = 101 um wide (four columns, two channels, and
the 2 um halos on the west and east sides and between columns 1 and 2) and 4 x 42 + 2 = 170 um tall.

The channel holds the accumulate adders, read and write registers and hold buffers of the eight banks
beside it. Only one group is written in a cycle, so the two banks of a row in one channel share their
write-data register. The channel's placeable area is about (14 - 2 x 2) x 170 = 1,700 um2.

Across the core the bands add up to 12 + 101 + 39 = 152 um, and in height the north band takes
213 - 170 = 43 um above the array. The record macros cannot go in the north band, since with their
halos they need 42 + 2 x 2 = 46 um. They are stacked in the north of the east band, which is wide
enough for a record macro and its halos (20.7 um) with the hypothesis table beside it.

.. list-table::
   :header-rows: 1

   * - Band
     - Size (um)
     - Contents
     - Density
   * - West
     - 12 x 213
     - ingress registers at the pins, power lanes level with their rows
     - reported at floorplan and placement
   * - Channels A and B
     - 14 x 170 each
     - accumulate adders, read and write registers, hold buffers of eight banks
     - about 30% at synthesis, below 55% after repair
   * - North
     - 101 x 43
     - scheduler, codebook, beam-list macros, ``beam_cmd`` and the beam domain under the ``bcmd_*`` pins
     - reported at floorplan and placement
   * - East, north part
     - 39 wide
     - records A and B stacked, hypothesis table against them
     - table region held to about 60% so that the later merge rule's cells fit
   * - East, south part
     - 39 wide
     - noise floor, peak search, report unit
     - reported at floorplan and placement

Search reads leave the channels eastward over the macros on M6, the only east-west signal layer above
the macros' blockage, to the noise floor and the peak search. The band widths are set again from each
trial synthesis. Macros sit on the placement grid, keep 2 um halos except where they abut, and are
placed by script from queries of the netlist.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``prof_tdata``, ``prof_tuser``, ``prof_tlast``, ``prof_tvalid``, ``prof_tready``
     - 419
     - M4, M6
   * - East
     - ``rpt_tdata``, ``rpt_tlast``, ``rpt_tvalid``, ``rpt_tready``
     - 131
     - M4, M6
   * - North
     - ``bcmd_data``, ``bcmd_valid``, ``bcmd_ready``, ``beam_clk``, ``beam_rst_n``
     - 68
     - M5, M7
   * - South
     - ``core_clk`` (centre), ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 36
     - M5, M7

The west pins run in data-flow order, with the bins of lane pair ``j`` beside row ``j``. Spread over
the 170 um of the array on two layers, they come every 0.8 um on each layer, which is 17 tracks of M4
or 12 of M6. Signals route on M1 to M7.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at the stock pitch, M7 straps, and M8 and M9 straps,
which are the block's supply pins. The M5 and M6 straps over the macros join the macros' M4 supply
pins. The M7 pitch over the banks is set from the IR analysis.

The limit is a static drop of 2% of the supply on each rail. The check runs at the typical corner
(0.70 V), so that is 14 mV on VDD and 14 mV on VSS. The macros alone draw 58 mW, about 83 mA, and the
bank array is dense, with 16 x 3 mW over 101 x 170 um giving 2.8 W/mm2. A grid fed over every top strap shows
almost no drop, so the check feeds each rail at points on M9 on a 50 um pitch, as the SoC's bumps over
the block will, which is 3 by 4 points over the core.

Clock tree
----------

The core tree is built on M5 and M6 from a root at the south centre. The beam tree is small and built
separately. Registers at ports stay within 30 ps of the mean clock arrival. Clock gates drive their
leaves through a buffer or are ``ICGx4``, because an ``ICGx1`` output breaks the 60 ps clock slew limit
at 10 fF.

The SRAM clock pins are taken off before the tree is built and hung on an upper level of the register
tree, so that they arrive about 40 ps ahead of the registers that drive the macro inputs at SS, and
about 22 ps at FF. Every macro input needs 50 ps of hold. With 8 ps of uncertainty the data must stay
58 ps after the macro's clock, while a flop at FF gives about 35 ps of clock-to-Q, so every input would
be about 23 ps short. The 22 ps early clock at FF covers that with the short wire beside the macro.
Buffering instead would take thousands of delay cells for the roughly 1,500 clocked macro inputs (74 on
each 256x64, 36 on the codebook, 71 on each beam-list write port), most of them in the channels that
are already at their density limit. At SS the 40 ps costs the register-to-macro paths little, and the
macro read paths gain it.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS
     - Note
   * - Hypothesis loop, entry to entry
     - slack at least +130 ps at placement, +100 ps after routing
     - no exception, about 680 ps of logic and wire at placement
   * - Bank read to read register
     - 240 ps macro, 60 ps wire and setup
     - register beside the macro
   * - Register to bank input
     - 50 ps setup, 50 ps hold at every corner
     - macro clock early by about 40 ps
   * - ``prof_*`` inputs
     - 350 ps outside
     - register at the pin
   * - ``rpt_*`` outputs
     - 550 ps outside
     - register at the pin
   * - ``bcmd_*``
     - 1.4 ns outside of 3.2 ns
     - register at the pin
   * - Scan ports in ``shift``
     - 3.0 ns outside of 10 ns
     -
   * - Crossings
     - ``set_max_delay`` 1.0 ns, no hold check
     - toggles, reset synchronizers, list length and buffer index

Port budgets are taken against the mean clock arrival at the port registers.

The loop budget follows from the cycle:

===============================================================  ==========
Item                                                             ps
===============================================================  ==========
Period                                                           1000
Setup uncertainty                                                -30
Setup of the entry flop                                          -36
Clock-to-Q of the entry flop                                     -93
Logic and wire at zero slack, before derate                      841
Slack kept at placement                                          -130
Logic and wire with the reserve, before derate                   711
The same under the 5% late derate (711 / 1.05)                   677
===============================================================  ==========

So about 680 ps of logic and wire fit at placement, and (841 - 100) / 1.05 = 706 ps after routing. The
30 ps between the two reserves is what routing may add to the loop's wires. The 100 ps kept after
routing is for the later merge rule.

Vt use follows the radio unit's leakage budget. Flops and clock buffers are RVT, logic is RVT and LVT,
and SLVT goes only where repair needs it, at most 32% of the cells and planned at 25%.

Test
----

The block has full scan with mux-D scan flops (``SDFHx*``). Their only output is inverted, so the
chains invert. There are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``:

- chains 0 to 14 on ``core_clk``, balanced within one flop
- chain 15 on ``beam_clk``, holding that domain's few hundred flops

No chain crosses between the clocks, and no chain ends on the first stage of a synchronizer. The
``reset_sync`` flops are not scanned. The scan ports stand in the RTL with ``scan_out`` tied low, so
that the RTL, the netlist and the LEF agree, and the chains are stitched in placement order after
global placement.

Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.
Every register group of four bits or more with a shared enable uses one, except the hypothesis entry
flops.

The project's own checks cover what sign-off does not: a scan shift simulation through every chain,
which also checks that no macro is enabled during shift, a four-state reset simulation in which no
control output is unknown after reset, and ``scripts/check_floorplan.tcl``, which holds the placed
design and the flow settings to the floorplan and scan targets above.

Later merge rule
----------------

A functional ECO after netlist freeze changes the choice among several matching entries. Today a
detection that matches several entries joins the lowest index. With ``merge_parent`` set, it prefers
an entry whose parent equals the detection's parent beam, lowest index among those, and falls back to
the lowest matching index. With the bit clear both revisions behave alike.

The base design is built for it:

- every entry stores its parent and every detection carries one
- the register set has the reserved bit
- the loop keeps 100 ps of routed slack
- the hypothesis table's region has room
- the ``TABLE_CTRL`` word that will hold the new flop has its own clock gate and sits on a known chain

The ECO is a Tcl script on the routed database, with its RTL change as a patch in ``eco/``. It adds or
moves at most 400 cells and leaves the macros, the power grid and the clock tree as they are. It is
signed off with its own configuration, the same limits and a table of what stays frozen.

The loop restructuring itself must keep the port behaviour. ``scripts/trace_compare.sh`` runs every
testbench run on two revisions of the RTL and requires the port traces to agree cycle for cycle, and
the run records give the loop's slack before and after each restructuring.
