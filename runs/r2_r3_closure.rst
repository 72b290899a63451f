Runs R2 and R3: closure of R1's misses
======================================

R2 and R3 take the RTL of commit 65e8be5 (RTL-4 and RTL-5 on top of the freeze) through the flow
with the changes below, each class at its cause. R2 ran from an empty build folder at twelve threads
(commit 8e866c8 up to the clock tree, then the global route stage of fdf900a), and its routing and
final stages were started by hand at seven and three threads. R3 is the full flow of commit fdf900a
at eight threads, routed at twelve, in a folder of its own. Both use the outline of RTL freeze
(167.616 x 233.28 um). The sign-off figures below are those of R3 unless a row names R2; R3's sign-off
run is the one recorded in ``runs/signoff.csv``.

Setup: the ingress phase and the report count
---------------------------------------------

R1's worst setup paths were ``in0_phase_reg`` to the lane squarers (-18.4 ps) and ``rpt_tready`` to the
report count (-17.1 ps). The phase flop drove the 48-bit bin selects of all four lanes, so each lane
now has its own copy (RTL-4), which synthesis keeps because the register carries a keep attribute that
``flow/synth.tcl`` passes on to its cell. The count computes both next values from its registers and
``rpt_tready`` only selects one (RTL-5). ``scripts/trace_compare.sh 018b7c4 .`` gave SAME for all ten
bench runs (workload 28,173 cycles to random seed 2 39,702 cycles). At placement R2's WNS was -6.8 ps
against R1's -66.3 ps.

The hypothesis loop was measured wrongly
----------------------------------------

The flow's loop report and the routed check timed entry flop to entry flop. The match and update run
through the table's own registers (the registered comparisons, ``det_follows``, ``took``, the free
entries), so those paths never entered the figure. Run L1 (*Run L1: the plan form of the hypothesis
loop*) found this, and the routed check on R1's database with the new definition gives::

    FAIL loop slack +20.7 ps at SS (u_refine_core.u_hyp_table.det_follows_reg/QN to
         u_refine_core.u_hyp_table.g_entry[2].u_entry.parent[6]_reg/D), at least +100 ps

The loop is now every path into the entries and the table's match and update registers (1,369 flops).
The flow gives those clock pins 120 ps more setup uncertainty than the SDC while it repairs, so that
the repair works on the loop until it has the margin, and leaves the rest of the design at the
clock. The worst loop paths are now the comparison stage (``ta_window`` through the TA bounds to
``det_match_*``) rather than the priority.

Note that R3's stage logs print the loop slack with the margin still on the pins (``read_sdc`` does
not clear a pin's uncertainty), so the true figure is 120 ps above the printed one. The table gives
true figures. The report was corrected after R3 (commit of this record), which changes every stage's
inputs.

Clock structure
---------------

Gates are now cloned by cluster diameter (at most 16 registers within 20 um) as well as by count,
1,004 clones in R3 against 460 in R1, and each ungated register group on a leaf net gets a buffer
sized to the gate stage. Lines from R3's tree stage::

    Before leaf stages:
    Clock arrival at SS, core_clk gated       8336 registers, mean  517.2 ps, from  457.8 to  572.7 ps
    Clock arrival at SS, core_clk ungated     1570 registers, mean  465.8 ps, from  423.6 to  506.2 ps
    Worst register clock slew at SS: 55.8 ps (u_noise_floor.threshold\[1\]_reg)
    Leaf stages: 295 buffers for the ungated registers, gate stage 44.6 ps, mean error 5.0 ps
    After leaf stages:
    Clock arrival at SS, core_clk gated       8336 registers, mean  519.3 ps, from  456.8 to  577.0 ps
    Clock arrival at SS, core_clk ungated     1570 registers, mean  509.6 ps, from  474.3 to  543.3 ps

Trials on R2's placement (scratch folder, stopped after the leaf stages) compared the diameter bound:

=========================  =========  ========  ========
Clone rule                 Clones     Clock     Worst port
                                      slew, SS  register
=========================  =========  ========  ========
16 registers (as R1)       460        148.6 ps  +128.8 ps
16 within 40 um            565        71.9 ps   +93.7 ps
16 within 20 um (R2)       961        56.7 ps   +94.5 ps
=========================  =========  ========  ========

The port registers stay the open item of this class. The SDC's mean counts every clocked pin, the
1,125 gate clock pins among them, which sit one gate stage ahead of the registers, and the tree
arrives late at the west and east edges, where the profile input and report output registers are
(the ingress gate clones came out 85 to 94 ps after the mean in R2). A script that moved the clock
input of each late port-register gate to an earlier tree net within 80 um moved 137 inputs in R2 and
made the worst later (+94.5 to +102.8 ps), and with a reach of 150 um the long wires made it +301 ps.
It was dropped.

Electrical: tie cells
---------------------

Synthesis left one tie cell of each kind, 287 pins on two nets in R1. The floorplan now gives every
load its own (140 TIEHI, 192 TIELO), leaves them unplaced for the global placer, and the netlist keeps
its bus ports, so the port-joining steps in synthesis and the final stage are gone.

Shift-mode reset bound
----------------------

The shift SDC times no path from the reset pins to the outputs, since the tester holds both resets
deasserted while it shifts. The scan shift bench now counts any shift edge with a reset asserted and
fails on it (seen to fail once with ``+reset_pulse``, which drops ``core_rst_n`` for one cycle).

Static drop
-----------

The drop analysis used to add each macro's ``macro_mw`` on top of its own timing view. With the
corrected figures, what-if runs of ``scripts/ir_explore`` on R1's routed database (its grid rebuilt,
signal wires removed, R1's instance power with 0.2 mW added to each 256x64) gave:

===============================================  ========  ========
Grid and feed (R1's database)                    VDD       VSS
===============================================  ========  ========
R1's grid, one point a bump                      4.46%     n/a
R1's grid, M8 and M9 without resistance          1.70%     n/a
R1's grid, M6 to M9 without resistance           0.87%     n/a
R1's grid, M5 to M9 without resistance           0.54%     n/a
New grid, M7 at 10.8 um, one point a bump        1.84%     n/a
New grid, one point a bump                       1.65%     2.30%
New grid, 16 um pads                             1.33%     1.40%
New grid, dense M5 over the macros, points       1.32%     2.10%
===============================================  ========  ========

So the spread from each bump along the thin M8 and M9 straps gave most of R1's drop. The new grid has
1.92 um M8 and M9 straps with a VDD and VSS pair every 6.48 um and M7 every 5.4 um, and each bump feeds
as a 16 um pad. The worst points are then the codebook and the beam lists, which draw 3 to 4 mW
through one or two M5 straps, and the west edge, furthest from a VSS bump. A dense M5 macro grid over
them helped (2.30% to 2.10% on VSS with point feeds) but left a floating-rail check failure when it was
first tried, which was the new tie cells sitting inside macros, not the macro grid. It was not tried
again before R2.

Runs R2 and R3
--------------

===================================  =================  =================  =================
Figure (SS unless named)             R1                 R2                 R3
===================================  =================  =================  =================
Starting utilization                 56.0%              55.9%              55.9%
Setup WNS, placement                 -66.3 ps           -6.8 ps            see note (1)
Loop, placement (new definition)     n/a                +16.7 ps           +121.7 ps
Loop, clock tree                     n/a                n/a                +122.7 ps
Hold WNS, clock tree                 +1.0 ps            +2.9 ps            +3.7 ps
Loop, global route                   n/a                +114.4 ps          +120.2 ps
Hold WNS, global route               +5.0 ps            +10.3 ps           +11.2 ps
Hold buffers at global route         n/a                n/a                2,068
Port registers, global route         +95.4 ps           +102.7 ps          +74.0 ps
Detailed routing                     0 violations       0 violations       see sign-off
===================================  =================  =================  =================

(1) R3's placement WNS includes the loop margin: -42.4 ps printed after legalization.

R2's sign-off run (``build/signoff_r2``, not recorded) ends FAIL. Lines from it::

    ERROR power        0 of 1 items passed
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    fail setup/func/SS: -0.008795 ns (at least 0), u_prof_ingress.g_phase_copy[1].phase_copy_reg/QN to
         g_lane[1].u_power_lane.high_low_q[22]_reg/D; 12 of 22532 endpoints miss, by 0.04774 ns in all
    fail hold/func/FF: -0.001557 ns (at least 0), scan_in[8] to
         u_refine_core.u_report_unit.g_slot[8].slot_word[27]_reg/SI; 2 of 22518 endpoints miss
    fail port_skew/func/SS/core_clk: 0.075944 ns (at most 0.05), u_prof_ingress.in0_data[192]_reg/CLK
         at 0.5024, mean 0.4265; 34 of 559 port registers over
    fail slew/func/SS: 574 pins over; worst u_refine_core.u_hyp_table.g_shadow[5].u_pair_gate.icg/SE 1.925 ns

Clock slew, DRC, LVS, routing, equivalence, gate-level simulation, crossings, mutants and coverage
pass, and the shift-mode reset-to-output paths no longer fail. The SE slew is new: the clones join
the scan_en tree after placement, and the repair after the tree held scan_en constant, so it skipped
those nets. The tree stage now releases scan_en for that repair, as placement does; this was not
rerun. The locked limits give ``macro_mw`` 0.0 for the beam lists and the codebook, which the command
refuses, so neither power nor drop was measured by it. The stand-in is ``scripts/ir_explore`` on R2's
final database with its own grid, the configuration's feed points and R1's instance power (by name,
else the mean of the same cell in R1; 85.3 mW in all): 1.38% on VDD and 1.67% on VSS. The macro power
check on ``power/instances.tsv`` that the limits ask for could not be made, since no table was
written. The project's checks on R2 pass: floorplan (channels 48.9% and 49.3%, hypothesis region
51.3%), routed (loop +120.3 ps, SLVT 2.4%), scan shift (16 chains) and the four-state reset.

East-west signal wire over the bank array on R2 (``scripts/report_bank_wiring.py``): M6 32,370 um
(47.7%), M2 20,230 um (29.8%), M4 15,265 um (22.5%); M2 and M4 run in the channels between the banks.

Not done: R3's detailed routing was killed by the kernel when a second detailed route (the merge-rule
ECO's development run) ran beside it, so R3 has no routed database. No clean-checkout ``make
signoff`` was run.
