Interface of the PRACH beam-refinement engine
=============================================

The engine takes delay-domain profiles from the correlators on a 384-bit AXI4-Stream, turns them into
power, accumulates the repetitions of each profile, searches for peaks above a noise-derived threshold,
and tracks each detected user as a hypothesis while its beam is refined from wide to medium to narrow
over successive PRACH occasions. It reports refined detections on a 128-bit AXI4-Stream and sends the
beams to measure in the next occasion as 64-bit beam commands on its own clock.

This page gives everything that can be seen at the ports and in the register set. It is the reference
for the testbench and the reference model. Widths are in bits, bit 0 is the least significant, and
all numbers are unsigned unless marked otherwise.

Ports
-----

=================  ===  =====  ============  =========================================================
Port               Dir  Width  Clock         Use
=================  ===  =====  ============  =========================================================
``core_clk``       in   1                    core clock, 1.0 GHz
``core_rst_n``     in   1      asynchronous  core reset, active low
``beam_clk``       in   1                    beam-control clock, 312.5 MHz, asynchronous to the core
``beam_rst_n``     in   1      asynchronous  beam reset, active low
``prof_tdata``     in   384    core_clk      eight bins a beat, or a configuration word
``prof_tuser``     in   32     core_clk      beat kind and profile tags
``prof_tlast``     in   1      core_clk      last beat of a profile
``prof_tvalid``    in   1      core_clk
``prof_tready``    out  1      core_clk
``rpt_tdata``      out  128    core_clk      one report a beat
``rpt_tlast``      out  1      core_clk      last report of an occasion
``rpt_tvalid``     out  1      core_clk
``rpt_tready``     in   1      core_clk
``bcmd_data``      out  64     beam_clk      one beam command a transfer
``bcmd_valid``     out  1      beam_clk
``bcmd_ready``     in   1      beam_clk
``scan_en``        in   1      static        0 in functional operation
``test_mode``      in   1      static        0 in functional operation
``scan_in``        in   16     shift clocks  scan chain inputs (chains 0 to 14 on ``core_clk``, 15 on ``beam_clk``)
``scan_out``       out  16     shift clocks  scan chain outputs, 0 in the RTL
=================  ===  =====  ============  =========================================================

Each clock must run within 1% of its rated frequency, and the phase between the two clocks is free.
Both are timed at their rated periods, with more setup slack than a 1% shorter period takes.

All three streams follow the AXI4-Stream handshake. A transfer happens on a rising edge of its clock
with valid and ready both high. Once the engine raises ``rpt_tvalid`` or ``bcmd_valid`` it holds the
data stable and keeps valid high until the transfer, except when its reset is asserted.

Profile stream
--------------

A profile is 32 beats. Beat ``k`` carries bins ``8k`` to ``8k+7``. Bin ``b`` of a beat sits in
``prof_tdata[48b+47:48b]`` as four 12-bit two's complement fields, lowest first: polarization 0 I,
polarization 0 Q, polarization 1 I, polarization 1 Q. ``prof_tlast`` is 1 on beat 31 of a profile.
The engine counts beats from the first beat, so the profile ends at its 32nd beat.

``prof_tuser[1:0]`` gives the kind of each beat:

====  ======================================================================================
Kind  Beat
====  ======================================================================================
0     profile beat other than the first (beats 1 to 31)
1     first beat of a profile (beat 0)
2     configuration packet (one beat)
3     reserved, accepted and ignored
====  ======================================================================================

Tags of the first beat (kind 1):

=================  =======  ==============================================================
Field              Bits     Meaning
=================  =======  ==============================================================
``slot``           [6:2]    accumulation slot, 0 to 31
``first_rep``      [7]      first repetition: the profile is written without reading
``last_rep``       [8]      last repetition: the slot is searched once written
``context``        [13:9]   occasion context, 0 to 31
``level``          [15:14]  beam level, 0 wide (8 beams), 1 medium (32), 2 narrow (128); 3 must not be sent
``beam``           [22:16]  beam index within its level
``parent``         [29:23]  parent beam, one level up (0 at the wide level)
(reserved)         [31:30]  0
=================  =======  ==============================================================

Tags of the last beat (``prof_tlast`` = 1, kind 0):

=================  =======  ==============================================================
Field              Bits     Meaning
=================  =======  ==============================================================
``root``           [7:2]    preamble index of cyclic-shift window 0
``occasion_end``   [8]      this profile is the last of its occasion
(reserved)         [31:9]   0
=================  =======  ==============================================================

The tags of other beats are ignored. Every profile of an occasion carries the same ``context``. The
``root`` and ``occasion_end`` tags are read from the last beat of every profile, whether or not it is
searched.

A configuration packet is a single beat of kind 2 with ``prof_tlast`` = 1. ``prof_tuser[7:2]`` is the
register address, and ``prof_tdata[63:0]`` is the data. Every other bit of a configuration packet is
ignored. A configuration beat sent in the middle of a profile is outside this specification.

Register set
------------

Registers are written by configuration packets and cannot be read back. A write to an unlisted address
is ignored.

=======  ===================  ==========================  =======  ==================================================
Address  Name                 Data bits                   Reset    Meaning
=======  ===================  ==========================  =======  ==================================================
0x00     ``WINDOW_LOG2``      [3:0]                       5        cyclic-shift window of ``2**WINDOW_LOG2`` bins; values below 3 act as 3, above 8 as 8
0x01     ``THRESH_FACTOR``    [7:0]                       0x40     threshold factor, unsigned with four fraction bits (0x40 is 4.0)
0x02     ``TA_WINDOW``        [7:0]                       2        largest timing-advance difference that still matches
0x03     ``TABLE_CTRL``       [2:0]                       2        ``miss_limit``: an entry is freed after this many occasions without a hit; 0 acts as 1
\                             [8]                         0        ``merge_parent``: reserved for the later merge rule; writes are ignored in this revision
0x10     ``CODEBOOK``         [5:0] address, [35:8] word  (kept)   writes one codebook word
=======  ===================  ==========================  =======  ==================================================

The codebook holds the four children of each parent beam. A wide beam ``b`` (0 to 7) has its children,
medium beams, at address ``b``. A medium beam ``b`` (0 to 31) has its children, narrow beams, at address
``32 + b``. Child ``i`` (0 to 3) is word bits ``[7i+6:7i]``. The codebook is not cleared by a
functional reset, and its content is undefined until written and after scan shift.

A configuration packet is held (``prof_tready`` low) until every earlier profile has been searched and
any pending occasion boundary, scheduler pass included, has finished. Its write then takes effect for
every later profile and boundary. A packet that has been accepted is never lost: a core reset after
the transfer leaves a codebook write in place (the registers are cleared by the reset as usual).

Power and accumulation
----------------------

For each bin the engine forms the 25-bit power ``p = I0*I0 + Q0*Q0 + I1*I1 + Q1*Q1`` of the signed fields.
The 32 slots each hold 256 accumulated bins of 32 bits. A profile with ``first_rep`` = 1 writes ``p``
into its slot. A later repetition adds ``p`` to the stored bin, saturating at ``2**32 - 1``.

A slot is started by a profile with ``first_rep`` = 1. A profile with ``first_rep`` = 0 for a slot that
has not been started since the last core reset is accepted and dropped, and counted in the
``dropped_profiles`` field of the last report of its occasion. Its last beat's tags still count. The
count covers the profiles that follow the previous profile carrying ``occasion_end``, in stream order.
The discarded remainder of a profile after a core reset is not counted.

Search
------

A profile with ``last_rep`` = 1 is searched once all its bins are accumulated. Let ``S`` be the sum of
its 256 accumulated bins (40 bits), ``M = S >> 8`` the mean, and ``F`` the ``THRESH_FACTOR``. The
threshold is ``T = min(2**32 - 1, (M * F) >> 4)``.

With a window of ``W = 2**WINDOW_LOG2`` bins, the profile holds ``256 / W`` windows, window ``k`` being
bins ``kW`` to ``kW + W - 1``. In each window the largest bin value greater than ``T`` gives one
detection, the lowest bin index winning a tie. A window with no bin above ``T`` gives none. Detections
of a profile are taken in window order, and profiles in the order in which they were accepted.

A detection carries:

=====================  ==================================================================
Field                  Value
=====================  ==================================================================
preamble               ``(root + k) mod 64``
timing advance (TA)    bin index within the window, ``0`` to ``W - 1``
power                  the bin value
level, beam, parent    the profile's tags
=====================  ==================================================================

Hypothesis table
----------------

Each occasion context has its own table of 16 entries. An entry holds a valid bit, preamble, level,
TA, best beam, parent beam, power, a hit count (0 to 15, saturating) and a miss count. After a core
reset every entry of every context is invalid.

An occasion's detections are applied, one at a time and in order, to the table of its context as the
previous boundary of that context left it. Each detection sees the result of every earlier one.

Entry ``e`` matches detection ``d`` when all of these hold:

- ``e`` is valid, and has the preamble and level of ``d``
- ``|e.TA - d.TA| <= TA_WINDOW``
- if ``e`` has no hit yet at its level (hit count 0), ``e.parent == d.parent``
- if ``e`` has a hit at its level, ``|e.best_beam - d.beam| <= 1``

Of several matching entries the lowest index wins. The winner's hit count rises by one, and if
``d.power > e.power`` the winner takes the detection's power, beam (as best beam) and TA. The parent
is kept.

With no match, the lowest invalid entry is allocated with the detection's preamble, level, TA, beam as
best beam, parent and power, a hit count of 1 and a miss count of 0. With no invalid entry the
detection is dropped and counted in the ``dropped_detections`` field of the occasion's last report.

A detection whose TA differs by more than ``TA_WINDOW`` from every entry with its preamble starts a new
entry. This is how two users on one preamble are told apart.

Occasion boundary
-----------------

The boundary of an occasion runs once the profile that carries ``occasion_end`` has been searched, or
at once in its place when that profile was dropped or discarded. The entries of the table are taken in
index order:

=========================  ==================================================================
Entry                      Outcome
=========================  ==================================================================
hit, level narrow          one detection report, then the entry is freed
hit, level wide or medium  descends: level rises by one, parent becomes the best beam, power and hit count clear, miss count clears; the children of the new parent are listed
no hit                     miss count rises by one; at or above ``miss_limit`` the entry is freed, else it is kept and, at the medium and narrow levels, the children of its parent are listed
invalid                    nothing
=========================  ==================================================================

A beam is listed as the four children of a parent from the codebook, child 0 first. A parent whose
children are already in this boundary's list is not listed again. The list of the boundary is sent as
beam commands in that order. An empty list sends no command.

Every occasion ends with exactly one report with ``rpt_tlast`` = 1. The detection reports of the
boundary go out in entry order, and the last of them has ``rpt_tlast``. With no detection report the
boundary sends one status report with ``rpt_tlast``.

The occasion index counts boundaries since the core reset, from 0, in 16 bits that wrap.

Reports
-------

=========================  ==========  =============================================================
Field                      Bits        Value
=========================  ==========  =============================================================
``type``                   [1:0]       0 detection, 1 status
``preamble``               [7:2]       detection only, else 0
``ta``                     [15:8]      detection only, else 0
``beam``                   [22:16]     best narrow beam, detection only, else 0
``level``                  [24:23]     2 for a detection, else 0
``parent``                 [31:25]     medium parent beam, detection only, else 0
``power``                  [63:32]     detection only, else 0
``occasion``               [79:64]     occasion index
``context``                [84:80]     occasion context
``dropped_detections``     [92:85]     on the ``rpt_tlast`` report: detections dropped on a full table in this occasion, saturating at 255; else 0
``dropped_profiles``       [100:93]    on the ``rpt_tlast`` report: profiles dropped since the previous boundary, saturating at 255; else 0
(reserved)                 [127:101]   0
=========================  ==========  =============================================================

The context of an occasion is the ``context`` tag of its first profile, searched or dropped. An
occasion whose only beats were the discarded remainder of a profile after a core reset has context 0.

Beam commands
-------------

==================  ==========  =================================================================
Field               Bits        Value
==================  ==========  =================================================================
``beam``            [6:0]       child beam index
``level``           [8:7]       level of the child beam, 1 or 2
``parent``          [15:9]      parent beam
``context``         [20:16]     context of the occasion whose boundary made the list
``occasion``        [36:21]     index of that occasion
(reserved)          [61:37]     0
``list_end``        [62]        last command of the list
``list_start``      [63]        first command of the list
==================  ==========  =================================================================

Lists go out in boundary order. A list holds one of the two beam-list buffers until the beam side has
read its last command. By then at most two of the list's commands remain to be taken at the port, and
the core side sees the buffer free a few ``core_clk`` cycles later. A boundary whose list finds both
buffers busy goes on, its reports go out, and its list waits for a buffer. A later boundary with a list
waits until that list has one.

Throughput
----------

With ``N`` power lanes, the engine accepts one profile beat every ``ceil(8 / N)`` cycles, so a profile
takes 32 cycles at eight lanes and 64 cycles at four to seven lanes. This revision is built with four
lanes. With the report and beam-command sinks always ready and occasions of at
least four profiles, the engine never holds ``prof_tready`` low except for configuration packets and a
first beat whose slot is still being searched. At eight lanes this also needs the beam lists to
average at most ten commands a profile, since a command takes 3.2 ns to send and a profile 32 ns to
arrive, and each profile to give at most 31 detections, since the table takes one detection a cycle
and every boundary takes cycles of its own.

Requests that meet
------------------

==========================================  ==============================================================
Case                                        Outcome
==========================================  ==============================================================
Accumulation and search of one slot         the first beat of a profile whose slot is still being searched is held until the search ends
Accumulation and search of different slots  both proceed, with no stall
Two detections in consecutive cycles        the second sees the table as the first left it
Configuration packet and earlier profiles   the packet waits until they are searched and any boundary has finished
Codebook write and a scheduler pass         the write waits until the pass has finished
Consecutive occasions of one context        the second starts from the table as the boundary of the first left it
Boundary with a full report buffer          the boundary waits for room, and the ingress then stalls
Boundary while both beam-list buffers busy  the boundary goes on and its list waits for a buffer; a later boundary with a list waits until then, and one without a list waits only for the boundaries before it
Detection on a table that is still loading  the search waits until the occasion's table is in place
==========================================  ==============================================================

Resets
------

Each reset is asserted asynchronously and released synchronously in every domain that it clears. Both
clocks must run while a reset is asserted, and a reset must last at least 16 cycles of ``beam_clk``
(51.2 ns).

``prof_tready``, ``rpt_tvalid`` and ``bcmd_valid`` fall in the cycle in which their domain's reset is
asserted, and no port accepts a transfer while the logic behind it is in reset.

A core reset alone clears the ingress, accumulation state, started bits, search, every context's
table, the report buffer, the occasion index and the register set (the codebook keeps its content).
After it the ingress accepts and discards beats of kind 0 until the next beat of kind 1, so the rest
of an interrupted profile is dropped. The ``occasion_end`` tag of a discarded last beat still ends an
occasion. Configuration packets are always accepted. On the beam side, the command in flight is
completed, the rest of its list and any waiting list are abandoned, and no new command starts until the
core side has left reset. Because the core reset reaches the beam side through a synchronizer, a command
may still start up to 8 ``beam_clk`` cycles after the core reset is asserted, never later.

A beam reset alone clears the beam side. ``bcmd_valid`` falls at once and the lists waiting or in
flight are abandoned, and the core side treats them as sent. A list may also be abandoned, whole, when
the beat that ended its occasion was accepted before the beam reset ended or up to 16 ``beam_clk``
cycles after it. Every later list goes out whole. A list is never resumed part-way.

With both resets asserted together the whole engine is cleared. After a core reset, alone or with the
beam reset, ``prof_tready`` rises within 32 cycles of ``core_clk`` and the first profile beat is
accepted then.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional operation. With ``test_mode`` = 1 the reset pins act
directly, bypassing the reset synchronizers. While ``scan_en`` is 1 no memory is enabled, so shift
leaves the accumulation banks and records as they were. The codebook must be written again after test.
