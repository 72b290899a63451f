Run L1: plan form of the hypothesis loop
========================================

The frozen hypothesis loop was restructured from the plan's form before the first commit, so the
port traces of the two forms had never been compared, and the plan form's slack existed only as the
stand-alone figure of *Run S1: trial synthesis and the number of lanes*. L1 brings the plan form back
as ``restructure/plan_form.patch`` (compares in the loop, a flat one-hot priority, a hold mux on D,
power, beam and TA written on the loop's own edge), compares its traces over the whole testbench and
places it once in the full design.

L1 ran on a copy of commit 0cb5302 made by ``restructure/apply.sh``, with ``make synth`` and ``make
.../3_place.odb`` at four threads in a build folder of its own. The RTL of that commit is the RTL of
run R1, and the synthesis, placement scripts and constraints are unchanged since R1, so L1's
placement can be set beside R1's. The copy's floorplan script still sizes the core from 56%
utilization, which for the smaller plan-form netlist would give a 162.432 x 226.8 um core. We ran it
with ``CORE_UTILIZATION=0.5548`` so that it lands on the outline now fixed in the limits (163.296 x
228.96 um core, 167.616 x 233.28 um die), the outline of R1.

Port traces
-----------

``scripts/trace_compare.sh`` was run on the frozen tree against the patched copy. All ten bench runs
agree cycle for cycle, and every run prints ``BENCH PASS`` on both::

    SAME test=workload: 28173 cycles
    SAME test=occasions: 24560 cycles
    SAME test=random,seed=2: 39702 cycles

The other seven runs are ``SAME`` as well. To see that the comparison reaches the loop, the plan form
was run once with its priority reversed (highest matching index wins). Three runs then differ::

    DIFF test=config: first difference at trace line 6450 (core cycle 6514), old 17090 lines, new 17083 lines
    DIFF test=random,seed=1: first difference at trace line 15452 (core cycle 15516), old 35462 lines, new 35221 lines
    DIFF test=random,seed=2: first difference at trace line 36633 (core cycle 36697), old 39702 lines, new 36747 lines

So the restructuring keeps the port behaviour over the testbench. The plan form has no registered
correction, so this also covers the frozen RTL's handling of back-to-back detections on one entry, as
far as the bench exercises them.

Loop slack at placement
-----------------------

Every figure below is setup slack at SS with placement parasitics and ideal clocks, taken with
OpenSTA in OpenROAD on each run's ``3_place.odb``. The first row is the flow's own report
(``report_loop_slack`` in ``flow/scripts/clock_lib.tcl``, entry flops to entry flops). The second
adds the table registers that the frozen loop writes from its winner (``use_plain``,
``use_after_hit``, ``took``, ``allocated_q``) to both ends. The third is every path that ends at an
entry flop, which is how *Run S1: trial synthesis and the number of lanes* measured the loop.

==========================================  ==================  ==================
Figure                                      R1 (frozen RTL)     L1 (plan form)
==========================================  ==================  ==================
Synthesized cells / cell area               61,076 / 7,733 um2  58,623 / 7,514 um2
Flops                                       10,026              9,880
Loop, flow report (entry to entry)          +309.4 ps           +7.3 ps
Loop, entry and table loop registers        +81.4 ps            +7.3 ps
Any start to an entry flop                  +51.4 ps            -2.6 ps
Loop at global placement (flow report)      +305.8 ps           -50.6 ps
Setup WNS / TNS, placement                  -66.3 ps / -1.39 ns  -13.5 ps / -0.047 ns
Hypothesis region density                   48.7%               48.5%
==========================================  ==================  ==================

Run P1 (commit 9697a7d, same loop RTL) gave +306 ps in the flow report at placement, and the routed
check of R1 gave +279.1 ps. Lines from the L1 placement::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    wns max -13.47
    u_refine_core.u_hyp_table.g_entry[12].u_entry.power[4]_reg/D (SDFHx1_ASAP7_75t_R)  927.0  919.8    7.3 (MET)

The plan form's worst path runs from the registered detection (``det_beam_below[1]``) through the
beam-neighbour compare, the 16-way priority and the winner's enable to ``power[27]`` of entry 15.
Measured on the loop itself (the second and third rows), the restructuring as a whole is worth 54 to
74 ps in the full design, against the 127.5 ps (+13.6 to +141.1 ps) of the stand-alone trials in S1.

Finding: the flow's loop report misses the frozen loop
------------------------------------------------------

In the frozen RTL the winner is chosen from registers in ``hyp_table`` (``det_match_plain``,
``det_follows``, ``took`` and the others), not from the entries. Every path from an entry flop to an
entry flop is then off the match-and-update loop. The worst of them, which the flow report gives as
the loop slack in every stage and which the routed check compares with +100 ps, runs from ``hits`` of
an entry through its in-place boundary rule to its own ``miss`` flop::

    Startpoint: u_refine_core.u_hyp_table.g_entry[15].u_entry.hits[0]_reg
    Endpoint: u_refine_core.u_hyp_table.g_entry[15].u_entry.miss[1]_reg
            309.4   slack (MET)

The loop itself, from ``took[5]`` through the priority to ``level[1]`` of entry 2, has +81.4 ps at
placement, and the worst path into an entry flop, from ``det_follows``, has +51.4 ps. Both are below
the +130 ps that the specification keeps at placement. On R1's routed database with the SS SPEF of
its sign-off run (the inputs of the routed check, which this measure reproduces at +279.1 ps), they
are +88.0 ps and +20.7 ps, against +100 ps routed:

===================================  ==================
R1, routed, SS, extracted            Slack
===================================  ==================
Entry to entry (routed check)        +279.1 ps
Entry and table loop registers       +88.0 ps
Any start to an entry flop           +20.7 ps
===================================  ==================

The measure is fixed in the flow and the routed check. The loop's registers should be the entry
flops together with the table registers that the winner writes or reads, or the report should take
every path that ends at an entry flop. Measured so, the frozen loop misses the routed budget by 12 to
79 ps depending on the definition, which leaves no room for the later merge rule inside the loop.
Closing it is work for the RTL or the placement of the table, and until then the miss belongs in the
pending list with its figure.

Not done
--------

L1 stopped after placement. The plan form was not taken through the clock tree or routing, so it has
no routed figure, and its hold, congestion and sign-off were not checked. The trace comparison ran on
the RTL of commit 0cb5302, not on later edits of the work tree. The two extra loop measures were
made with scratch OpenSTA scripts kept outside the repository, using the same libraries, SDC and
parasitics as the flow. Mutants were not run on the plan form.
