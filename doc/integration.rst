Integration notes for the PRACH beam-refinement engine
======================================================

``prach_engine`` is a hard block of about 152 by 213 um of core in ASAP7. The SoC places it twice, one
instance for each antenna panel, and both instances use the same views. Each instance takes profiles
from its panel's correlators on the west edge, sends detection reports to the L1 processor on the east
edge, and sends beam commands to its panel's front-end controller on the north edge. Clock, reset and
scan pins are on the south edge, except the beam clock and beam reset, which are on the north edge with
the beam commands.

Two revisions are handed over. The base revision joins a detection that matches several hypotheses to
the lowest index. The later revision adds a parent-preferring merge rule, enabled by ``TABLE_CTRL[8]``
(``merge_parent``), and behaves exactly like the base revision while that bit is 0. Both have the same
footprint, pins and power grid, so the SoC can swap one for the other without touching its floorplan.

The formats, registers and ordering rules at the ports are in *Interface of the PRACH beam-refinement
engine*. How the block is built is in *Specification of the PRACH beam-refinement engine*.

Ports and budgets
-----------------

An input budget is the time that the SoC may use from the clock edge to the data at the block's pin.
An output budget is the time that the SoC needs from the block's pin to the receiving register. Both are
measured from the mean clock arrival at the block's port registers. Every port on a functional
interface has a register at the pin inside the block.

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
   * - ``core_rst_n``
     - south
     - asynchronous
     - none, synchronized inside
   * - ``beam_rst_n``
     - north
     - asynchronous
     - none, synchronized inside
   * - ``scan_en``, ``test_mode``
     - south
     - static in each mode
     - 3.0 ns of 10 ns in ``shift``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - ``core_clk`` (chains 0 to 14), ``beam_clk`` (chain 15)
     - 3.0 ns of 10 ns in ``shift``

Hold is met inside the block with no delay outside, so the SoC need not add any. The block is timed
with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output. A larger load or a weaker
driver must be buffered at the SoC.

Clocks
------

Each instance needs two clocks, and they are asynchronous to each other:

- ``core_clk`` at 1.0 GHz, on the pin at the south centre
- ``beam_clk`` at 312.5 MHz from the panel's front-end controller, on the north edge

The beam commands are timed against ``beam_clk`` at the block's pin. The front-end controller must
therefore capture ``bcmd_data`` and ``bcmd_valid`` and drive ``bcmd_ready`` on the same clock that it
sends to the block, balanced to the block's clock pin with the insertion delay given in the Liberty
view. In the shift mode both clocks run at 100 MHz.

Resets and start-up
-------------------

Both clocks must run while a reset is asserted, and each reset must last at least the minimum length
given in the interface (section Resets). A power-up or a return from test needs this sequence:

#. hold ``scan_en`` and ``test_mode`` at 0
#. assert ``core_rst_n`` and ``beam_rst_n`` together for at least the minimum length
#. release them, in either order
#. wait for ``prof_tready``, then send the configuration packets for every register that should differ
   from its reset value
#. write the codebook, one configuration packet per word at addresses 0 to 7 (wide parents) and 32 to 63
   (medium parents), 40 packets in all
#. start the profile stream

The codebook is not cleared by a functional reset, so a later core reset needs only the register
packets again. Its content is undefined at power-up and after scan shift, so step 5 is needed after
every test session. Either reset may also be asserted alone during operation. A core reset alone drops
the profile in progress and the hypotheses, and a beam reset alone abandons the beam lists that have
not been sent.

Scan
----

The block has 16 scan chains. Chains 0 to 14 shift on ``core_clk`` and are balanced within one flop.
Chain 15 shifts on ``beam_clk`` and is shorter. No chain crosses between the two clocks inside the
block, so a lockup element is needed only where the SoC joins chains of different clocks. Shift mode
holds ``scan_en`` and ``test_mode`` at 1. With ``test_mode`` at 1 the reset pins act directly on the
block's logic.

The scan flops have only an inverted output, so each flop inverts the chain. The length and polarity
of every chain must be read from the final netlist of the revision in use. No memory is written
during shift.

Power
-----

The supply pins are ``VDD`` and ``VSS``, as M8 and M9 straps over the whole block. The SoC grid lands
on the M9 straps. Signals inside the block use M1 to M7 only.

The block's IR figures assume feed points on M9 no more than 50 um apart, as the SoC's bumps over the
block give. A sparser connection increases the block's drop. The block's own static drop, at its
sign-off workload with those feed points, and its current per supply pin are the figures of the last
sign-off run, recorded in ``runs/``. The SoC's drop from its bumps to those points adds to the block's,
so the SoC must hold its own share to the supply tolerance less the block's recorded drop.

Views
-----

``make handoff`` builds the views of both revisions from the routed databases and writes them to
``build/handoff/prach_engine/`` (base revision) and ``build/handoff/prach_engine_eco/`` (merge-rule
revision).

==============  ==========================================================================
View            Content
==============  ==========================================================================
GDS             layout of the block
LEF             abstract with pins, blockages and the M8 and M9 supply straps
Liberty         timing model of the block at SS, TT and FF, one file per corner
Netlist         final Verilog netlist with the scan chains
SPEF            parasitics extracted from the final layout
SDC             constraints of the ``func`` and ``shift`` modes
==============  ==========================================================================

The timing of the macros inside the block rests on typical-only SRAM views, so the Liberty figures of
the block are estimates until real SRAM views replace them.
