Run S1: trial synthesis and the number of lanes
===============================================

The first synthesis of the whole engine was run at eight and at four power lanes, on the RTL of
the first integration, with ``make synth`` (``LANES=8``) and ``make synth LANES=4
SYNTH_DIR=build/synth_lanes4``, side by side at four threads each. The figures come from
``build/synth*/reports/synth_stat.txt`` and from OpenSTA on the netlist at SS with ideal clocks.

======  =======  ==================  =======  =====  =====================  =============
Lanes   Cells    Without buffers     Flops    ICGs   Cell area (um2)        Setup WNS
======  =======  ==================  =======  =====  =====================  =============
8       66,967   60,945              10,426   125    8,535                  -75 ps
4       58,609   52,760              9,711    118    7,422                  -69 ps
======  =======  ==================  =======  =====  =====================  =============

Flops dominate the count. The report buffer (about 1,600 flops), the active and shadow hypothesis
sets and the bank read and write registers do not scale with the lanes, so halving the lanes saves
only 13% of the cells. Scan replacement, repair buffers, taps and the clock tree add roughly 15 to 25%
at placement, so eight lanes would give about 80,000 placed cells and four about 70,000.

We set ``LANES`` to 4, the legal value nearest the planned 50,000 placed cells. A profile then takes
64 cycles, and the workload run of the testbench measured ``FIGURE profile_cycles 64.00`` and
``FIGURE lanes 4``, so the throughput goal (cycles times lanes at most 256) holds at 256.

The synthesis script maps with an ABC script built on ``map`` rather than the default delay script.
On the same RTL at eight lanes it moved the netlist's WNS from -186 ps to -40 ps and its TNS from
-179 ns to -0.4 ns, for 13% more cells (59,522 and 51,393 cells at eight and four lanes with the
default script).

Hypothesis loop
---------------

The match-and-update loop was measured entry flop to entry flop on the synthesized netlist. In the
form of the plan (all compares in the loop, a one-hot priority tree, a hold mux on D) the loop missed
by 25 ps at synthesis. After the first restructuring (the TA and preamble compares moved into the
detection's register stage with a registered correction for the entry that the previous detection
changed, and the next free entry found a cycle ahead) it had +507 ps at synthesis. The placed figures
are in the placement records.

The restructuring steps were also judged on a stand-alone placement of ``hyp_table`` alone (SS,
1.0 ns, 30 ps uncertainty, 5% derate, ideal clock, a 90 x 100 um floorplan of its own, scan flops not
yet in). Those scratch scripts are not kept in the repository, so these figures are indicative only.
The slack is the worst path into the loop registers.

======================================================================  ============
RTL step                                                                Loop slack
======================================================================  ============
form of the plan (compares in the loop, one-hot priority, hold mux)     +13.6 ps
compares in the detection register stage, registered correction,
next free entry a cycle ahead, priority in groups of four               +71.5 ps
registered one-hot match select, per-field muxes in the entry           +52.5 ps
power, beam and TA written a cycle late and read through a bypass       +46.7 ps
reset taken out of the loop's update enable                             +141.1 ps
======================================================================  ============

The trace comparison of these steps against each other was not run, because the steps were not
committed one by one. From the first committed RTL on, every restructuring of the loop is compared
with ``scripts/trace_compare.sh`` over all bench runs.
