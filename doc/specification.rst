Specification of the PRACH beam-refinement engine
=================================================

The engine sits between the PRACH correlators and the L1 processor of a millimetre-wave base-station
SoC. It turns each delay-domain correlation profile into power, accumulates a profile over the
preamble repetitions, finds the peaks above a threshold taken from the noise floor, and follows each
detected user as a hypothesis while its beam is refined from 8 wide to 32 medium to 128 narrow beams
over successive PRACH occasions. Refined detections go to the L1 processor as reports, and the beams to
measure in the next occasion go to the front-end controller as beam commands.

The SoC has one engine for each antenna panel, so ``prach_engine`` is hardened once and placed twice.
We build it flat, as one level, in ASAP7 with the platform's fakeram abstracts. About 59,000
synthesized cells and 21 macros do not justify a partition, and a single level keeps the hypothesis
loop, the bank channels and the clock tree under one placer and one timer. The block's flat timing is
therefore its own timing.

Everything that can be seen at the ports and in the register set, with every format and ordering rule,
is in *Interface of the PRACH beam-refinement engine*. This document covers how the block is built.

Data flow
---------

A profile is 256 bins for one root sequence and beam, sent as 32 beats of eight bins on the 384-bit
profile stream. The data moves west to east across the die in this order:

#. the ingress registers the stream at the west pins and separates configuration packets from profiles
#. ``LANES`` power lanes square and sum the four 12-bit fields of each bin
#. the bank controller reads, adds and writes back the accumulated bins in 16 banks
#. the noise floor sums the last repetition as it is written and forms the threshold
#. the peak search reads the finished slot back and gives at most one detection a cycle
#. the hypothesis table applies each detection to the 16 active entries in one cycle
#. at the end of an occasion, the descent controller reports, descends or frees each entry, and the
   child-beam scheduler writes the next occasion's beam list for the beam-control clock domain

The sizing parameter is ``LANES`` (N), the number of power lanes, and we build with N = 4. A beat stays
8/N cycles in the input register, so a profile takes 256/N cycles, which is 64 at N = 4. The workload
run of the testbench prints ``FIGURE profile_cycles C``, the mean cycles per accepted profile over a
sustained run with the source always valid and both sinks always ready, and ``FIGURE lanes N``. The
throughput target holds when C x N is at most 256, and at N = 4 the run gives 64.00 and 4, which is
at the limit.

Four lanes were chosen from a trial synthesis at four and at eight lanes, recorded in *Run S1: trial
synthesis and the number of lanes*. At synthesis eight lanes gave 66,967 cells and four gave 58,609,
about 80,000 and 70,000 once placed. Flops dominate the count, and the report buffer, the two hypothesis sets and
the bank registers do not scale with the lanes. Four is the legal value nearest the planned 50,000
placed cells, and it still meets the throughput target. The RTL still builds with eight lanes.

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
Hypothesis table                   ``hyp_table``, 16 ``hyp_entry``, 2 ``sram_256x64``           core
                                   (records A and B)
Occasion boundary and descent      ``descent_ctrl``, ``hyp_boundary``                           core
Child-beam scheduler               ``child_sched``, ``sram_64x28``, 2 ``sram_64x64_2clk``       core, beam
Beam commands                      ``beam_cmd``                                                 beam
Reports                            ``report_unit``                                              core
=================================  ===========================================================  ============

The units from the hypothesis table onwards are grouped under ``refine_core``, which the top
instantiates once next to the front-end units and the four reset synchronizers. ``hyp_boundary`` holds
the boundary outcome of one entry. It is used once in every entry for the in-place update and once in
the descent controller for the scan.

Ingress and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

The stream is registered in flops beside the west pins, and ``prof_tready`` comes from a flop too. It
is a registered prediction for the beat that will sit in the input register in the next cycle, so no beat
is taken without a place. The beat kind in ``prof_tuser[1:0]`` steers each beat. A kind-1 beat
opens a profile and carries its slot, repetition flags, context, level, beam and parent. The ingress
counts beats from there, and the 32nd beat is the last one and gives ``root`` and ``occasion_end``.
``prof_tlast`` is only looked at outside a profile, where stray kind-0 beats are discarded and a last
beat with ``occasion_end`` still ends the occasion. A kind-1 beat inside a profile restarts the profile,
and kind-3 beats are not counted. A kind-2 beat is a configuration packet for ``cfg_regs``.

``cfg_regs`` stores ``WINDOW_LOG2`` and ``miss_limit`` already clamped (3 to 8, and 0 read as 1). The
reserved bit ``TABLE_CTRL[8]`` (``merge_parent``) is tied to 0 and not stored in this revision. A
codebook packet that was accepted and still waits in the input register is kept through a core reset
and written after it.

The ingress pushes one occasion start, with its context, for each occasion, at the first kind-1 beat
after the previous ``occasion_end`` or after a reset. The start is held in one register in the ingress
and then queued in the hypothesis table, which keeps four. An occasion made only of the discarded
remainder of a profile after a core reset gets its start, with context 0, at its ``occasion_end``. For
each profile that is searched or that ends an occasion, the ingress also pushes a job into the
four-entry job queue of the peak search.

The holds on the input are:

- the first beat of a profile is held while its slot is busy, while the job queue is full, or while its
  occasion start must be pushed and the previous start is still waiting for the table
- a configuration beat is held as described under `Configuration hold`_
- a profile with ``first_rep`` = 0 for a slot whose started bit is clear is accepted and dropped, and
  counted for the occasion's last report

A slot is busy from the first beat of its last-repetition profile until the search read of its beat 31
is granted. A first beat held on a busy slot goes in the cycle after the release. This keeps the
accumulation and the search of one slot apart, while the search of one slot and the accumulation of
another always proceed together.

Power lanes and banks
~~~~~~~~~~~~~~~~~~~~~

A lane squares the four signed 12-bit fields of a bin in two pipeline stages and sums them to a 25-bit
power, which goes unregistered to a collect register in the bank channel. Each field is split into a
signed high half and an unsigned low half, and the first stage forms the three 6-bit products. At N = 8
each lane takes one bin of every beat. At N = 4 lane ``l`` takes bin ``l`` in the first cycle of the
beat and bin ``l + 4`` in the second, and the beat leaves the input register in its second cycle.

The accumulation is done in ``bank_ctrl`` a beat at a time, with one saturating 32-bit adder per bin in
each channel (eight per channel). The first repetition writes the power without reading.

A bank word holds two bins, so a slot is 128 words and a beat is four words. Word ``w`` (0 to 127) of
slot ``s`` is stored as follows:

- bank ``4 x (beat mod 4) + (w mod 4)``, where ``beat = w / 4``
- address ``8 x s + beat / 4``

Every beat therefore lands in one bank group of four banks, and the 16 banks hold 32 slots of 8 words
each. The groups are the columns of the bank array and the word position ``w mod 4`` is its row, so
bins ``2j`` and ``2j + 1`` of every beat are always added and written in row ``j``.

For example, beat 13 of slot 3 holds bins 104 to 111. It goes to group 13 mod 4 = 1 (banks 4 to 7) at
address 8 x 3 + 13 / 4 = 27, with bins 104 and 105 in bank 4 and bins 110 and 111 in bank 7.

The pipeline of beat ``k`` of slot ``s`` is counted from cycle ``i``, in which the beat leaves the input
register.

=======  ========================================  ==================================================
Cycle    Lanes                                     Banks and noise floor
=======  ========================================  ==================================================
i        bins taken from the input register        read of group ``k mod 4`` decided
i + 1    half products registered                  group read at address ``8 x s + k / 4``, skipped
                                                   for a first repetition
i + 2    polarization sums registered              read data leaves the macro
i + 3    powers in the collect registers           read data registered, saturating add
i + 4                                              group written
i + 5                                              noise floor forms half sums of the written bins
i + 6                                              noise floor adds them to the running sum
i + 7                                              after beat 31, partial products of ``M x F``
i + 8                                              after beat 31, threshold queued for the search
=======  ========================================  ==================================================

Bank schedule
~~~~~~~~~~~~~

Three streams of accesses share the banks, which have a single port each: the read and the write of the
accumulation and the search read of a finished slot. They must use three different groups in every
cycle. At N = 8 and full rate the read of beat ``k`` and the write of beat ``k - 3`` fall in the same
cycle, so the read uses group ``k mod 4`` and the write group ``(k + 1) mod 4``, and the search has two
groups left.

The search reads a slot's 32 beats in order, one a cycle, and the next pass follows with no gap. A
search read of beat ``j`` is granted for the next cycle only if group ``j mod 4`` is used neither by
the beat now leaving the input register (its read) nor by the beat in the add stage (its write).
Otherwise the search read waits a cycle. Profile data never waits, so there is no arbitration on the
accumulation side and no stall.

The tables give the accesses at the banks, counting cycles from the one in which beat 0 of the
accumulated profile leaves the input register. A0 to A31 are the beats of the accumulated profile, S0
to S31 those of the slot under search, and the group follows each beat in parentheses. At N = 8, once the search has found a free group it keeps step with the
accumulation and does not wait again:

=====  ==============  ==============  ==============
Cycle  Read            Write           Search read
=====  ==============  ==============  ==============
11     A10 (2)         A7 (3)          S0 (0)
12     A11 (3)         A8 (0)          S1 (1)
13     A12 (0)         A9 (1)          S2 (2)
14     A13 (1)         A10 (2)         S3 (3)
15     A14 (2)         A11 (3)         S4 (0)
=====  ==============  ==============  ==============

When a pass starts on a busy group, or a gap in the input moves the accumulation by a cycle, the search
read waits. In this example at N = 8, the pass starts in cycle 9 on group 0, which A8 is reading, and
beat 12 arrives a cycle late:

=====  ==============  ==============  ==============
Cycle  Read            Write           Search read
=====  ==============  ==============  ==============
9      A8 (0)          A5 (1)          S0 waits
10     A9 (1)          A6 (2)          S0 (0)
11     A10 (2)         A7 (3)          S1 (1)
12     A11 (3)         A8 (0)          S2 (2)
13     (gap)           A9 (1)          S3 (3)
14     A12 (0)         A10 (2)         S4 waits
15     A13 (1)         A11 (3)         S4 (0)
16     A14 (2)         (gap)           S5 (1)
17     A15 (3)         A12 (0)         S6 (2)
=====  ==============  ==============  ==============

At N = 4 a beat leaves every other cycle, so the banks see a read in one cycle and a write in the next,
and exactly one group is busy in every cycle. The search then runs in step with the accumulation and
waits about every other cycle:

=====  ==============  ==============  ==============
Cycle  Read            Write           Search read
=====  ==============  ==============  ==============
11     A5 (1)                          S0 (0)
12                     A4 (0)          S1 (1)
13     A6 (2)                          S2 waits
14                     A5 (1)          S2 (2)
15     A7 (3)                          S3 waits
16                     A6 (2)          S3 (3)
17     A8 (0)                          S4 waits
=====  ==============  ==============  ==============

The busy group changes every cycle at N = 4, so a search read never waits twice in a row and a pass
takes at most 64 cycles, the length of a profile. In the workload run a pass took about 59 cycles,
since first repetitions have no read. At N = 8 a search read waits at most two cycles in a row, at the
start of a pass or after a gap.

Noise floor
~~~~~~~~~~~

``noise_floor`` sums the 256 bins of the last repetition as they are written, in two half sums and then
into a 40-bit running sum. After beat 31 it scales the mean by ``THRESH_FACTOR`` in two partial
products and queues the threshold as given in the interface. The search pass of a slot begins once its
threshold is queued and the previous pass has issued its last read.

Peak search
~~~~~~~~~~~

``peak_search`` reads a finished slot back at one beat (eight bins) a granted read and keeps the
largest bin above the threshold in each cyclic-shift window, the lowest bin winning a tie. A window is
at least eight bins (one beat), so the search gives at most one detection a cycle, and a profile at
most 32. A detection carries preamble, timing advance, beam, parent beam, level and power. The end of
an occasion travels as an event too, behind the detections of its last profile.

=======  ============================================================================
Cycle    Search pipeline
=======  ============================================================================
g        read of beat ``j`` granted
g + 1    bank read
g + 2    read data leaves the macro
g + 3    read data registered
g + 4    first compare level of the eight bins
g + 5    second compare level, with the compare against the threshold beside it
g + 6    third compare level
g + 7    merge into the window maximum
g + 8    event register
=======  ============================================================================

From the event register the events go through a queue of 11 places (ten entries and the output
register) to the hypothesis table. A read that closes a window reserves a place when it is granted,
and the place returns when its event leaves the queue or when the window gives no detection. A read is
only issued while fewer than 11 places are reserved. The round trip from grant to the return of a
place is about ten cycles, so 11 places keep one read a cycle going when every window detects. When the
table stops taking events, the search stops issuing reads and no event in flight is lost.

The last read of a pass closes a window at every window size, and an end-only job reserves a place when
it issues. A read still in the compare stages therefore belongs either to the pass being issued or to
one whose last read holds a place, and every event in the event register or the queue holds a place
too. The search is idle when no pass is active, no job or threshold is queued, no place is reserved,
and two cycles have passed since the last event went to the table.

Hypothesis table and loop
~~~~~~~~~~~~~~~~~~~~~~~~~

The active set of 16 entries sits in flops. A detection is first registered inside ``hyp_table`` and
compared with all 16 entries while it is registered. In the next cycle the lowest match, or with no
match the lowest free entry, is picked from flops and updated at the end of that cycle. The detection
one cycle later sees the result. The match and update rules are those of the interface.

=====================  =====  ======================================================
Entry field            Bits   Note
=====================  =====  ======================================================
valid                  1
preamble               6
level                  2
timing advance         8
best beam              7
parent beam            7
power                  32
hit count              4      saturates at 15
miss count             3
=====================  =====  ======================================================

We close the loop in one cycle by restructuring it:

- the TA bounds ``max(0, TA - TA_WINDOW)`` and ``min(255, TA + TA_WINDOW)`` are formed from the
  detection, and the TA and preamble compares are made in the detection's register stage
- the entry that the previous detection changed is compared again in the loop through a registered
  correction
- the next free entry is found a cycle ahead
- the priority runs in groups of four, and the one-hot match select is registered
- power, beam and TA are written a cycle late and read through a bypass
- the reset is kept out of the loop's update enable
- each entry flop takes its enable through a hold mux on D

No timing exception covers the loop. We keep clock gates off the entry flops because a gate's enable
setup and its early clock would cost about 175 ps inside the loop. The entry flops may be LVT or SLVT.

The TA bounds are not stored in the entries. A write of ``TA_WINDOW`` therefore takes effect at the
next detection, and there are no stored bounds to rebuild.

Records and shadow set
~~~~~~~~~~~~~~~~~~~~~~

The two record macros hold 16 entries for each of the 32 occasion contexts. Entry ``2k`` goes to
records A and entry ``2k + 1`` to records B, both at address ``8 x context + k``, so a table is eight
words in each macro. Every stored record has zero power and zero hit count, because an entry with a hit
at its level either descends or is reported at the boundary. A record therefore keeps only bits
[33:0] of the word:

=======  =============
Bits     Field
=======  =============
[0]      valid
[6:1]    preamble
[8:7]    level
[16:9]   timing advance
[23:17]  best beam
[30:24]  parent beam
[33:31]  miss count
=======  =============

Each context has a valid bit in a flop, cleared by a core reset. An invalid context loads as an empty
table without reading the macros, so old records are never loaded after a reset.

A second set of 16 entries, the shadow set, is loaded from the records for the next occasion's context
while the current occasion finishes. A load takes 9 cycles (eight reads of both macros), or 1 cycle
for a context with no records. At the boundary the two sets swap in one cycle, and the old set is then
scanned and written back from the shadow. This lets the first detection of an occasion meet a complete
table at no cost in throughput. The shadow set keeps the power of every entry (512 flops), because the
boundary's reports are made from it.

The context of an occasion is known only from its first profile, so the table loads from the queue of
occasion starts. Detections are taken only while the context at the head of that queue is the active
one, so the search waits until the table of its occasion is in place. At a boundary the table does one
of two things:

- when the next occasion's context is known, differs from the active one and is loaded in the shadow
  set, the sets swap, and the old set is scanned for reports and the list and written back
- when the next context is the same or not yet known, every entry takes its boundary outcome in place
  in one cycle, and a copy goes to the shadow set for the scan, with no record write

A table kept in place because the next context was not yet known is swapped out when an occasion with
another context starts, and only then written back. The shadow set serves one job at a time, and a
load begins only after the previous write-back has finished, so a load of a context is always ordered
after its pending write-back.

Occasion boundary and descent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The boundary runs when the end event of an occasion reaches the table, after the search of the profile
marked ``occasion_end``. When that profile was dropped or discarded, the ingress still queues its end,
which reaches the table as an event alone, because every occasion must still end with one
``rpt_tlast`` beat. ``descent_ctrl`` takes the 16 entries in index order from the shadow set. An entry
with a hit at the narrow level is reported and freed. An entry with a hit at the wide or medium level
descends. Its level rises by one, its best beam becomes its parent, and power, hit count and miss count
clear. An entry without a hit counts a miss and is freed at or above ``miss_limit``. Otherwise it is
kept, and at the medium and narrow levels its parent's children are listed again, so that its beams
are measured in the next occasion.

An entry that has descended has no hit at its new level, and only the parent comparison applies to it.
Its best beam is still an index of the level above until its first hit, which is why the neighbour test
must not be used before then. For example, an entry that descends from wide beam 2 has parent 2, and a
medium detection on beam 3 whose parent is wide beam 0 must not join it.

The boundary takes these cycles when nothing has to wait:

=====================================================  ===========================
Step                                                   Cycles
=====================================================  ===========================
``ev_ready`` low after the end event                   2
swap or in-place update of the active set              1
scan of the old set, with reports and record writes    16
gap before the scheduler pass                          1
scheduler pass for P listed parents                    4P + 3 (67 for 16)
list handed to the beam side, from the end event       about 87 (16 parents)
=====================================================  ===========================

The scan waits until the report buffer has room for all of its reports, and, if it lists a parent,
until the scheduler has finished the previous pass. The next boundary waits until the shadow set is
free. The occasion index counts boundaries from the core reset.

Child-beam scheduler and beam commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each parent that the boundary lists, ``child_sched`` reads the four children from the codebook and
writes four commands into one of the two beam-list buffers, alternating between them. A wide parent
``b`` is at codebook address ``b`` and a medium parent ``b`` at ``32 + b``. A 64-bit mask of listed
codebook addresses in ``descent_ctrl``, cleared at each boundary, keeps a parent from being listed twice
when several entries share it. At most 16 parents are listed, so a list is at most 64 commands and fits
the 64 words of a buffer. A pass first waits until its buffer is free. So a boundary whose list finds
both buffers still with the beam side goes on, its reports go out, and only its pass waits; the next
boundary that lists a parent then waits at its scan until that pass has finished, and a boundary
without a list waits only for the boundaries before it.

Each buffer has its own pair of toggles, a request from the core side and a done from the beam side,
each through a three-flop ``sync_bit``. Both sides alternate between the buffers, so the buffer index
is implied. The index of the list's last command (6 bits per buffer) travels beside the request as
qualified data and stays stable until the done toggle comes back. ``beam_cmd`` copies it when the
request arrives, reads the buffer on ``beam_clk`` and sends one command a cycle, marking the first and
last command of the list. It flips the buffer's done toggle when it reads the list's last command, by
which time at most two of the list's commands remain to be taken at the port: that one, in flight from
the buffer, and at most one more in the output register or the skid entry. The read enable of a buffer
is high only in a cycle in which ``beam_cmd`` reads one of its commands. A full list of 64 commands takes 64 cycles of ``beam_clk`` (205 ns), which
fits within an occasion of four profiles (256 ns at N = 4).

A beam reset clears the request synchronizers in ``beam_cmd``, and a core or a beam reset clears the
done synchronizers in ``child_sched``. Each is clear from the second clock edge of the reset on, after
its unit's reset register. A core reset alone leaves the request synchronizers running, and they take
the cleared request toggles within three edges of ``beam_clk``.

Reports
~~~~~~~

``report_unit`` queues reports in a 16-entry buffer (about 1,600 flops) and sends each as a single
beat. A boundary gives at most 16 detection reports (one per entry), or one status report when it has
none, and the last beat of the boundary carries ``rpt_tlast`` with the drop counts. When the buffer
lacks room, the scan waits. The next occasion's detections are still applied, but its boundary waits
for the shadow set, so the search and then the ingress stall in turn.

Configuration hold
~~~~~~~~~~~~~~~~~~

Every profile must be processed under one register set, so a configuration packet waits for the
pipeline to drain. The ingress holds the beat until all of these are true:

- the banks, the noise floor and the peak search are idle, with no job, threshold or event left
- two cycles have passed since the last event went to the table, so that ``back_idle`` has seen it
- ``back_idle`` is 1
- no occasion start waits in the ingress register

``back_idle`` is 1 when the table holds no detection or end event in its register, no boundary scan is
running or waiting, and no scheduler pass runs. It ignores the occasion starts queued in the table and
the table loads. The start of the occasion in progress stays queued until its boundary, so a packet sent
between two profiles of one occasion would otherwise wait for a boundary that waits for the profiles
behind the packet. A packet keeps ``prof_tready`` low for at least two cycles. Because a codebook write
only happens with no scheduler pass running, it cannot meet a scheduler read.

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

In ``func`` a synchronized reset rises as its pin is asserted, without waiting for a clock edge, and
falls at the third edge of its clock after the pin is released, so the domain's flops still see it at
those three edges.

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
list, and starts nothing until the core side has left reset. Because the index of the list's last
command was copied when the request toggle arrived, a core reset cannot change it under the command in
flight, and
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
   * - Cleared request toggles through the beam side's three-flop synchronizers and their edge register
     - 4
     -
     - 12.8
   * - Cleared done toggles through the core side's synchronizers and their edge register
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
   * - Request toggle, one for each beam-list buffer
     - core to beam
     - three-flop ``sync_bit``
   * - Done toggle, one for each beam-list buffer
     - beam to core
     - three-flop ``sync_bit``
   * - Index of the last command, 6 bits for each buffer
     - core to beam
     - qualified data, stable from before the request toggle flips until the done toggle returns,
       copied by ``beam_cmd`` when the request arrives
   * - Beam-list buffers
     - core to beam
     - two-clock macro, written on ``core_clk`` and read on ``beam_clk`` only after the toggle for that
       buffer has arrived
   * - ``core_rst_n``, ``beam_rst_n``
     - pin to each domain
     - ``reset_sync``, asynchronous assertion and three-flop release

The qualified data has a wide margin. The toggle needs at least two ``beam_clk`` edges after its first
synchronizer stage before ``beam_cmd`` acts on it, so the last-command index has at least 6.4 ns to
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
Synthesized cell area at four lanes                                                      about 7,400 um2
Core area at 56%                           (7,400 + 13,196) / 0.56 = 36,779              about 36,800 um2
Core at 1.4:1, long edges west and east    sqrt(36,800 / 1.4) = 162.1 by 1.4 x 162.1     162 x 227 um
Cells beside the macros                    7,400 / (36,800 - 13,196)                     about 31%
=========================================  ============================================  ===============

The cell area is the 7,422 um2 of the four-lane trial synthesis in *Run S1: trial synthesis and the
number of lanes*. At RTL freeze the frozen netlist gave a core of 163.296 x 228.96 um inside a die
of 167.616 x 233.28 um, and the floorplan has used that outline ever since, so a later synthesis does
not move it. The floorplan reports the starting utilization of each netlist (55.9% for the netlist
of run R2) and the cell share beside the macros. Scan flops, the clock tree and repair buffers are
added after this point.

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

The 16 banks form four rows (bin pairs 0 to 3 of a beat, row 0 in the south) by four columns (bank groups 0 to
3). Within a column the macros abut vertically. Columns 0 and 2 are mirrored (MY), so their pins face
east, while columns 1 and 3 keep R0 with their pins facing west. Each pair of columns therefore faces a
shared channel. The array is 4 x 16.72 + 2 x 14 + 3 x 2 = 101 um wide (four columns, two channels, and
the 2 um halos on the west and east sides and between columns 1 and 2) and 4 x 42 + 2 = 170 um tall.

The channel holds the accumulate adders, read and write registers and hold buffers of the eight banks
beside it. Only one group is written in a cycle, so the two banks of a row in one channel share their
write-data register. The channel's placeable area is about (14 - 2 x 2) x 170 = 1,700 um2.

Across the core the bands add up to 12 + 101 + 49 = 162 um, and in height the north band takes
227 - 170 = 57 um above the array. The record macros are stacked in the north of the east band, next to
the hypothesis table that reads and writes them. The band is wide enough for a record macro and its
halos (20.7 um) with the table beside it.

.. list-table::
   :header-rows: 1

   * - Band
     - Size (um)
     - Contents
     - Density
   * - West
     - 12 x 227
     - ingress registers at the pins, power lanes level with their rows
     - reported at floorplan and placement
   * - Channels A and B
     - 14 x 170 each
     - accumulate adders, read and write registers, hold buffers of eight banks
     - about 30% at synthesis, below 55% after repair
   * - North
     - 101 x 57
     - scheduler, codebook, beam-list macros, ``beam_cmd`` and the beam domain under the ``bcmd_*`` pins
     - reported at floorplan and placement
   * - East, north part
     - 49 wide
     - records A and B stacked, hypothesis table against them
     - table region held to about 60% so that the later merge rule's cells fit
   * - East, south part
     - 49 wide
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

The west pins run in data-flow order, with bins ``2j`` and ``2j + 1`` of every beat beside row ``j``.
Spread over the 170 um of the array on two layers, they come every 0.8 um on each layer, which is 17
tracks of M4 or 12 of M6. Signals route on M1 to M7.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at the stock pitch of 5.4 um, M7 straps at the same
pitch, and M8 and M9 straps, which are the block's supply pins. The M5 and M6 straps over the macros
join the macros' M4 supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each rail
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um (cell rows)
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
   * - M8
     - horizontal
     - 1.92 um
     - 6.48 um
   * - M9
     - vertical
     - 1.92 um
     - 6.48 um

The limit is a static drop of 2% of the supply on each rail. The check runs at the typical corner
(0.70 V), so that is 14 mV on VDD and 14 mV on VSS. The macros draw about 61 mW from their own timing
views at 1 GHz (2.8 mW for each 256x64, 3.7 mW for each beam list and 2.8 mW for the codebook), and the
analysis adds 0.2 mW to each 256x64 to reach the 3 mW estimate. The bank array is dense, with 16 x 3 mW
over 101 x 170 um giving 2.8 W/mm2. A grid fed over every top strap shows almost no drop, so the check
feeds each rail from the SoC's bumps: a lattice 50 um apart for each rail, the VSS lattice offset by half
a pitch, which is 3 by 5 bumps of VDD and 3 by 4 of VSS over the core. A bump's 16 um pad lands on the
M9 straps of its rail under it. ``scripts/bump_sources.tcl`` turns the lattice into the analysis's feed
points, four along each such strap.

The pitches and widths above come from what-if runs on the routed database of run R1 with its grid
rebuilt (``scripts/ir_explore``). With R1's grid (1.6 um M8 and M9 straps every 21.6 um, M7 every 10.8 um)
and the corrected macro power, VDD dropped 4.5%. Taking the resistance of M8 and M9 away left 1.7%, so
the spread from each bump along the thin top straps gave most of the drop. M8 and M9 carry no signals,
so their straps are as wide as the rules allow (2 um is the deck's maximum width) and a VDD and VSS
pair comes every 6.48 um, with the 1 um spacing that wide metal needs. M7 at 5.4 um instead of 10.8 um
took another 0.2%. The worst drop is then at the west edge, furthest from a VSS bump, and at the
codebook and the beam lists, which draw 3 to 4 mW through one or two M5 straps each.

Clock tree
----------

The core tree is built on M5 and M6 from a root at the south centre. The beam tree is small and built
separately. Registers at ports stay within 30 ps of the mean clock arrival. Clock gates are ``ICGx4``,
because an ``ICGx1`` output breaks the 60 ps clock slew limit at 10 fF.

Synthesis gives each enable one clock gate, some with hundreds of registers. Before the tree is built,
each gate is cloned so that a clone drives at most 16 registers within 20 um (half the perimeter of
their bounding box), and each clone is placed at the centre of its registers. The clones' clock pins
are sinks of the tree like the registers' own. A gated register therefore sees the tree's leaf net
plus one gate stage (about 45 ps at SS), and an ungated register would see the leaf net alone. After
the tree is built, the ungated registers on each leaf net are grouped by the same rule and get a
buffer of their own, sized from ``BUFx2`` to ``BUFx6f`` so that it takes about as long as the mean gate
stage. On run R2's tree this moved the ungated registers from 44 ps ahead of the gated ones to 10 ps
ahead. The hypothesis entry registers stay ungated.

The tree builder puts its branch points on an H-tree, and those that fall on the bank array are
pushed into the nearest channel. In run R3 a west-edge leaf buffer hung on a 97 um wire from a
last-level buffer in the central channel, which cost 71 ps on that wire alone. After the tree is
built, every buffer of the two lowest levels that sits more than 25 um from the centre of its sinks is
moved there, so that the long wire is on its input and carries one pin. On R3's tree this took the
worst port register from 95 ps to 62 ps after the mean (placement estimates) and left the mean as it
was.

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
   * - Hypothesis loop, every path into the entries and the table's match and update registers
     - slack at least +130 ps at placement, +100 ps after routing
     - no exception, about 680 ps of logic and wire at placement. Entry to entry alone misses the
       priority, which runs from the table's registers (run R2 record)
   * - Bank read to read register
     - 240 ps macro, 60 ps wire and setup
     - register beside the macro
   * - Register to bank input
     - 50 ps setup, 50 ps hold at every corner
     - macro clock early by about 40 ps at SS and 22 ps at FF
   * - ``prof_*`` inputs
     - 350 ps outside
     - register at the pin for the data, ``prof_tready`` a register gated by the reset,
       ``prof_tvalid`` through logic into clock-gate enables and registers
   * - ``rpt_*`` outputs
     - 550 ps outside
     - register at the pin for the data, ``rpt_tvalid`` a register gated by the reset, ``rpt_tready``
       through logic into clock-gate enables and registers
   * - ``bcmd_*``
     - 1.4 ns outside of 3.2 ns
     - register at the pin for the data, ``bcmd_valid`` a register gated by the reset, ``bcmd_ready``
       through logic into clock-gate enables and registers
   * - Scan ports in ``shift``
     - 3.0 ns outside of 10 ns
     -
   * - Crossings
     - ``set_max_delay`` 1.0 ns, no hold check
     - toggles, reset synchronizers, last-command indexes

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

After detailed routing the flow extracts the wires and repairs once more against the extracted
parasitics. Setup is repaired by sizing and Vt swap only, and hold by delay buffers at SS and FF in
both modes. The nets of every changed cell get new global routes, Vt swaps included, and every signal
net outside the clock tree is routed again in detail along its guides, since in run R5 an incremental
detailed route of only the changed nets stopped on pins of unchanged cells without an access point.
The result is extracted once more, and a second round follows if
setup (with the loop at its +100 ps goal) or hold still misses. Hold keeps 5 ps in hand, because the
flow's extraction and the sign-off command's differ by a few picoseconds. The repairs after the tree
never touch the clock tree's buffers and gates.

Every stage holds ``test_mode``, so its port net is never buffered, and the routed repair holds
``scan_en``. In run R6 that left 12 pins on those nets 2 to 8 ps over the slew limit. A slew repair
with both inputs released was tried there twice and dropped both times. Inside the routed repair's
round, the full route after it came out at -14.7 ps setup and -8.3 ps hold against +5.5 and +3.0 ps
without it. As a stage of its own after the routed repair, the incremental route of its 17 nets
rerouted neighbouring wires to clear 302 router violations, and the sign-off command then read
-40.0 ps setup, -15.8 ps hold and 18 pins over the slew limit. The buffer belongs at the
``test_mode`` port before placement, which the next full run must take.

Setup needs more in hand. In run R4 the lane squarer paths lost 25 ps between the global route
estimate (-7.8 ps) and extraction (-33.2 ps), and another 25 ps when the routed repair's changed nets
were routed again (+5.8 ps on the repair's extraction, -19.8 ps at sign-off). The routed repair
therefore repairs setup to +35 ps, which is the loss and 10 ps for the spread between runs. The
same margin at global route was tried and dropped. It swapped 2,970 cells to a faster Vt, some of
them clock tree buffers, the hold repair then added 2,240 buffers, and setup ended at -22.5 ps with
the loop at +95.4 ps, against -7.8 ps and +119.4 ps in R4 (first attempt of run R5).

Vt use follows the radio unit's leakage budget. Synthesis maps flops and clock buffers to RVT and logic
to RVT and LVT. Repair may swap any cell outside the clock tree to LVT or SLVT, the hypothesis entry
flops among them, and SLVT stays at or under 32% of the cells (planned at 25%), counted on the final
database by the project's checks.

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

Clock gates are mapped to ``ICGx1`` cells behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``, and the clock tree stage makes every gate and clone ``ICGx4`` (see Clock tree).
Every register group of four bits or more with a shared enable uses one, except the hypothesis entry
flops.

The project's own checks cover what sign-off does not: a scan shift simulation through every chain,
which also checks that no macro is enabled during shift, a four-state reset simulation in which no
control output is unknown after reset, and ``scripts/check_floorplan.tcl``, which holds the placed
design and the flow settings to the floorplan and scan targets above.

RTL runs of the testbench can also bind checks into the design (``tb/prach_engine_rtl_checks.sv``):
the release of each reset synchronizer, the toggle synchronizers in reset, the read enables of the list
buffers, and the idle of the peak search with the places that its reads and events hold. They are not
part of the sign-off bench, which must not reach inside the design, and they run only when the
testbench is built with that file.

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
