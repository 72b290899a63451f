Run P0 and P1: first placements
===============================

P0 placed an early netlist at eight lanes (59,522 cells, taken from the synthesis folder at the first
integration, before the last hypothesis-loop restructuring) with the floorplan, power grid and
placement scripts, at four threads. It ended at a WNS of -512 ps and a TNS of -342 ns over 2,264
endpoints, and the hypothesis loop had -266 ps (``g_entry[10].ta[2]``). Reading the paths gave two
causes. First, the flow SDC left ``test_mode`` free, so the reset bypass joined ``beam_rst_n`` to
``bcmd_valid`` under the 1 ns reset bound against a 1.4 ns output budget, which no placement can meet,
and repair sat on it. Second, the loop in that netlist was the form before the last restructuring.
Placement took 1,318 s, most of it in timing-driven global placement and repair.

For P1 the flow SDC holds ``test_mode`` low in every stage, and the netlist is ``make synth`` of commit
9697a7d at four lanes (60,000 cells, 7,625 um2 of cells). The run was ``make place THREADS=8``. Its
first repair pass still had ``scan_en`` free, and the worst paths (-1,514 ps) ran from ``scan_en``
through its unbuffered fanout of 9,914 scan enables, so we stopped it after global placement, held
``scan_en`` low in the placement stages as well, and ran the repair and detailed placement stage
again from the same global placement. The global placement of P1 therefore ran with ``scan_en``
free, and a clean rebuild, which holds it low from the start, can differ a little.

================================  ==================  ==================
Figure                            P0                  P1
================================  ==================  ==================
Core                              164.6 x 231.1 um    162.9 x 229.0 um
Starting utilization              56.4%               56.4%
Utilization after placement       60.1%               59.7%
Setup WNS at SS                   -512 ps             -22 ps
Setup TNS at SS                   -342 ns             -0.165 ns
Hypothesis loop slack             -266 ps             +306 ps
Channel A / B density             47.3% / 46.6%       47.1% / 46.9%
Hypothesis region density         42.0%               49.0%
Global route overflow (estimate)  0                   0
Placed cells                      about 64,500        63,549
SLVT / LVT share of cells         1.9% / 18.8%        4.1% / 15.1%
================================  ==================  ==================

Lines from the P1 log (``build/flow/logs/3_place.log``)::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    tns max -164.74
    wns max -22.11
    u_refine_core.u_hyp_table.g_entry[7].u_entry.miss[1]_reg/D (SDFHx1_ASAP7_75t_R)  927.0  621.3  305.7 (MET)

Before repair the worst path was ``u_noise_floor.half_sum_q[33]`` at -209 ps with 960 failing
endpoints, and after it six endpoints still fail, the worst at ``g_lane[3].u_power_lane.high_low_q[46]``.
The hypothesis loop had +310 ps at global placement and +306 ps after repair, so it keeps the
+130 ps that the plan asks for at placement. Placement is within 5% of the period (the limit for this
stage is a WNS no worse than -50 ps).

The floorplan and scan check (``scripts/check_floorplan.tcl`` on ``3_place.odb``) passed: 15 core
chains of 653 to 654 flops and a beam chain of 117, 1,120 entry flops on the free clock, channels under
55% and the hypothesis region under 60%. ``signoff run --early`` on ``3_place.odb`` gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing.

Not checked in P1: hold (no clock tree), the shift mode's timing, routing, IR drop and the eastward
M6 search routes, which need the later stages. The remaining six setup misses are left to the stages
after the clock tree.

A clean rebuild in CI of the flow as committed with this record (``bash .ci/run`` on a fresh clone, 34 minutes
at eight threads) held ``scan_en`` low from the start and gave the hypothesis loop +285 ps at global
placement, against +310 ps in P1. Its global placement WNS of -2,371 ps comes before any repair and is
not comparable with the repaired figure above.
