Probes H1 and trial G1: why hold misses after routing, a hold repair by flavour, and a layer adjustment
=======================================================================================================

Trial T2 left one reason for the routed repair to route at all: about 30 endpoints that meet hold on
global-route parasitics miss it by up to 3.3 ps on the routed extraction, and the hold buffers that
fix them force the full route of every signal net (85 minutes in R8). This record gives what was
probed on R8's databases to find the cause, the repair that the flow takes from it, and a trial of
the global router's layer adjustment that was lost when the machine was restarted.

All figures here come from scratch sessions on R8's databases (run R8, commit e01cb7b), in build
folders of their own under ``/var/cache``, with the flow's libraries of the commit that this record
lands with. The probe scripts were scratch files and are not in the repository.

Probe H1a: the miscorrelation of one hold path
----------------------------------------------

The worst routed hold endpoint at FF, ``wd_in[63]`` of the bank macro ``g_group[1].g_row[2]``, was
timed on R8's global-route database (``5_1_grt.odb`` with its estimated parasitics) and on its routed
database (``5_route.odb`` with ``5_route.spef``):

=============================================  ====================  ===================
Part of the path                               Global route          Routed
=============================================  ====================  ===================
Slack (FF, functional mode)                    +12.86 ps             -3.34 ps
Capture clock to the macro, less the launch    (reference)           9.4 ps later
Wire into the macro's clock buffer             19.9 ps               26.4 ps
(``macro_clock_buffer_6`` from
``clkbuf_6_40__f``)
Data path                                      (reference)           11.2 ps faster
Load on net ``_057202_``                       8.71 fF               5.53 fF
Clock reconvergence pessimism removed          (reference)           4.4 ps more
=============================================  ====================  ===================

So the 16.2 ps lost from global route to the routed extraction are a later capture clock at the
macro and a lighter data net, each larger than the repair's 15 ps hold margin at global route
allows for, on a handful of paths. The estimate also gives the ``core_clk`` port net 1.0 fF against
14.6 fF routed (the global router's EST-0026: no route for the port net), but that net is common to
launch and capture and cancels.

A wider hold margin at global route for all macro inputs was not tried: 412 of them lie under 25 ps
there (trial T2), so it would cost hundreds of buffers for the few paths that lose most.

Probe H1b: a detailed route of an unchanged routed database
-----------------------------------------------------------

To learn whether DRT-1231 and the thousands of first-iteration markers of T1 and T2 come from the
repair's changes, ``detailed_route`` was run at four threads on R8's ``5_2_route.odb`` with nothing
changed. It stopped on DRT-1231 at ``u_peak_search.g_job[0].entry[20]_reg/SE``, the same pin as in T1
and T2, and in its first iteration it had 10 violations at 40% (T2: 1,631 at 40%) with 24.6 GB in
use. It was stopped at 40%. The database holds 132 nets without wires. So the stop on that pin comes
with reloading a routed database, not with the repair. T2's markers come in jumps of about 800 in a
few workers, and 230 of T2's 884 final violations lie within 10 um of the die's left edge, mostly on
M2 and M3. The cause inside the router was not found.

The repair that follows: hold by flavour
----------------------------------------

A cell's R, L and SL views share footprint and pins (trial T2), so a change of flavour changes no
wire and needs neither a route nor a new extraction: the extraction before the swap stays exact.
``repair_hold_by_flavour`` in ``flow/scripts/route_lib.tcl`` takes each endpoint below zero at SS or
FF, in the functional and in the shift mode, and brings it up to the routed hold margin (5 ps):

- At a macro input, the clock tree buffer that drives that macro's clock pin and nothing else takes a
  faster flavour (R to L to SL), which moves the capture edge earlier for every input of the macro.
  The swap stands only if the macro keeps 10 ps of setup slack at every pin in the functional mode,
  with the loop's reserve, and the hold margin at its outputs in both modes. This is the cause that
  H1a found: the routed clock at the bank arrives later than the estimate said, and the bank's data
  paths hold only R cells (an inverter and a placement buffer on the path of H1a), which no slower
  flavour can delay.
- Then the cells of the endpoint's worst path, endpoint first, take the next slower flavour (SL to L
  to R). Such a swap stands only if every output of the cell keeps 10 ps of setup slack in the
  functional mode.
- Other clock tree cells and macros are left alone. Endpoints between zero and the margin are left
  as they are, since their extraction does not change. After 1,200 s the endpoints not yet reached
  are left to the buffers that follow.

``flow/scripts/5_3_fix.tcl`` calls it after the setup swaps, and inserts hold buffers (and so routes
every signal net again) only if a pin still misses hold after it.

What has been run of it, all in scratch sessions at four threads:

- On a netlist of two flops, two SL buffers between them and four clock buffers in front of the
  capture flop (ASAP7 SS and FF views): both buffers went from SL to R in four swaps, the endpoint
  went from below zero to +0.8 ps (the most that the flavours give there), and an input port path
  with no cell on it was reported as still missing.
- On the same netlist with a hand-written SPEF, an odb swap of both buffers kept the nets' 20 fF of
  wire, as the routed repair needs. With the global placement estimate instead
  (``estimate_parasitics -placement``), an odb swap drops the estimate of the cell's nets, so
  figures of the procedure on estimated parasitics are not valid; the trials below read the design
  with no wire parasitics at all for that reason, and give the procedure's behaviour and time only.
- On run R9's clock-tree database (``4_cts.odb``) with the placement estimate, one bank's clock
  buffer (``macro_clock_buffer_6``, the bank of H1a) swapped and the estimate made again: the
  bank's inputs moved from -16.7 ps of hold to -6.1 ps at L and -1.2 ps at SL, their setup from
  597.5 ps to 578.8 and 567.9 ps, and its outputs' hold from 107.2 ps to 88.5 and 77.6 ps.
- On the same database without wire parasitics and with 6 ps more hold uncertainty on ``core_clk``
  (so that 1,238 endpoints missed hold in the functional mode), the procedure swapped 18 macro
  clock buffers in about 15 minutes before it was stopped. With a time limit of 120 s it swapped 4
  clock buffers and 18 data-path cells, and left 640 of 667 endpoints to the limit as it should;
  52 endpoints were better after it and 7 worse by at most 0.18 ps (scan inputs near the swapped
  banks).
- A first form that took every endpoint under the 5 ps margin was started on R8's routed database
  after the setup swaps, and was stopped after more than 15 minutes without output; the form in the
  flow takes only the endpoints below zero.
- A first form kept OpenSTA path objects across two path searches and stopped with signal 11 in
  ``sta::Properties::getProperty``; the procedure now searches again for each use.

Its first run on the design's routed database is the routed repair of run R9.

Probe H1c: what takes the wires of swapped cells
------------------------------------------------

Run R9's first routed repair (record of run R9) made 594 flavour swaps and no route, and its
sign-off run found 1,461 signal nets open: the wire length fell from 474,495 um to 453,069 um, and
those nets had no wire at all in ``5_3_fix.odb``, every one on a swapped cell. Scratch sessions on
R9's ``5_route.odb`` then showed, by counting signal nets without wires:

- an odb ``swapMaster`` of a cell keeps its nets' wires, alone and after ``set_routing_layers``;
- a swap between ``global_route -start_incremental`` and ``-end_incremental`` keeps them until the
  end of the incremental route, which destroys them;
- ``repair_timing -sequence vt_swap`` inside an incremental route took the wires at once: 132 nets
  without wires before it, 1,588 after it, and no later step of the stage changed that count;
- the same ``repair_timing`` outside an incremental route stopped with signal 11 in the global
  router's callback (``grt::GlobalRouter::addDirtyNet``), in R9's second routed repair.

So "a round of swaps needs no route", which the flow had taken from trial T2, held for the odb but not
for the Resizer: every swap that T2 and R8 made also dropped the swapped cells' wires, and the
detailed route that followed routed those nets too. That is the likeliest reason why T2's route of
"30 nets" met thousands of markers in its first iteration. The routed repair now lets the Resizer
choose the setup swaps in a session of its own and makes them by odb, and it stops with an error if
a round leaves more nets without wires than the routed database had (132).

Trial G1: the global router's layer adjustment
----------------------------------------------

R8's global route used M2 at 27.5%, M3 at 39.7%, M4 at 11.1%, M5 at 14.2%, M6 at 11.2% and M7 at
0.5%, while its detailed route's markers and T2's lay mostly on M2 and M3. G1 set the global router's
capacity reduction per layer to 0.6 on M2, 0.5 on M3 and 0.2 on M4 to M7 in ``5_1_grt.tcl``, to move
wire from M2 and M3 up, in a clone of commit 3f524af with R8's stages up to the clock tree, at ten
threads:

=======================================  ====================  ====================
Figure                                   R8                    G1
=======================================  ====================  ====================
Use of M2 / M3 / M4 / M5 / M6 / M7 (%)   27.5 / 39.7 / 11.1 /  37.6 / 45.6 / 18.6 /
                                         14.2 / 11.2 / 0.5     22.5 / 11.3 / 3.1
Wire length at global route              (reference)           582,262 um, +0.6%
Overflow                                 0                     0
Before its repair: setup / hold          -52.06 / +1.26 ps     -48.43 / -6.42 ps
Hold buffers                             2,317                 2,288
After its repair: setup / hold           -9.13 / +9.84 ps      -11.49 / +6.58 ps
Detailed route, pin access               (not read)            6 min 32 s
Detailed route, first iteration          16,290 violations,    12,844 violations,
                                         27 min 39 s, 26.5 GB  25 min 48 s, 25.6 GB
=======================================  ====================  ====================

The use figures are the global router's congestion report, whose percentages are of the capacity
left after the adjustment, so G1's higher figures on M2 and M3 do not mean more wire there. G1 was
ended by the machine's restart during its detailed route's later iterations, and its build folder
was lost with it, so whether it routes to zero violations faster than R8 is not known. It is not in
the flow: its only measured gain is 21% fewer markers and 2 minutes less in the first iteration,
against 2.4 ps less setup and 3.3 ps less hold at the end of global routing.
