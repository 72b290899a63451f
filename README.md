# PRACH beam-refinement engine

`prach_engine` turns delay-domain correlation profiles into power, accumulates the preamble
repetitions in 16 SRAM banks, finds peaks above a noise-derived threshold, and follows each detected
user as a hypothesis while its beam is refined from 8 wide to 32 medium to 128 narrow beams over
successive PRACH occasions. Detections go out on a 128-bit AXI4-Stream and next-occasion beam lists on
a 64-bit valid/ready port in the 312.5 MHz beam-control clock domain. The block is built flat in ASAP7
at 1.0 GHz, with 21 fakeram macros, and is placed twice in the SoC (one engine per antenna panel).

**Status: not signed off.** The design is placed; clock tree, routing, GDS and the full sign-off run
are still open (see "Closed and open" below). The layout figures come from run P1 (the RTL of commit
9697a7d, placed with the flow as committed with this README, whose only later change is a comment in
the functional SDC); the bench figures from the sign-off command on the RTL of the same commit.

![Placed design](doc/images/placed.png)

The picture shows the placed design of run P1: the 4 x 4 bank array with its two channels, the lanes
in the west band, the record macros in the north-east, the scheduler and beam-list macros in the north
band, and search and reports in the east band.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, setup | WNS -22 ps, TNS -0.165 ns after placement (ideal clocks, no hold yet) | run P1 |
| Hypothesis loop slack | +130 ps at placement, +100 ps routed | +306 ps at placement; routed not yet measured | run P1 |
| Throughput | profile cycles x lanes at most 256, 4 to 8 lanes | 64 cycles x 4 lanes = 256 | bench workload run |
| Placed cells | about 50,000 (ceiling 100,000) | 63,549 (60,000 synthesized) | runs S1 and P1 |
| Starting utilization | 56% | 56.4% | run P1 floorplan |
| Aspect ratio | near 1.4:1 | 1.41 (162.9 x 229.0 um core) | run P1 |
| Channel density after repair | under 55% | 47.1% and 46.9% | run P1, floorplan check |
| SLVT share | at most 32% of cells | 4.1% (LVT 15.1%) | run P1 |
| Scan chains | 15 core chains within one flop, one beam chain | 653 to 654 flops, beam chain 117 | run P1, floorplan check |
| Bench | every run passes | 10 of 10 | `signoff run --only design,bench` |
| Coverage | 90% of lines and branches | passes | `signoff run --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 20 of 20 | `signoff run --only mutants` |
| Hold at SS, TT, FF, both modes | no violation | not measured (no clock tree) | open |
| Static IR drop | 2% per rail | not measured | open |
| DRC, LVS, antennas | no error beyond a stock block's | not run (no routed design) | open |

## Closed and open

Closed:

- Specification, interface, design review table (review findings DR1 to DR15 and six cases of a second
  review) and integration notes, in `doc/`.
- The full RTL at four lanes with its 21 macros behind wrappers, the reference model and the
  ten-run self-checking testbench, which passes on the RTL.
- Mutants and coverage pass in the sign-off command, and the four-state reset simulation passes.
- Mode SDCs, synthesis, floorplan, power grid, scan replacement and stitching, and placement, with the
  placed design within 5% of the period and the hypothesis loop above its placement budget.
- CI (`make ci`): the RTL checks, the flow through global placement, the early sign-off run and the
  floorplan and scan check.

Open (each check of the sign-off command that cannot pass yet is listed in `signoff/pending`):

- Clock trees, routing, antenna repair, fill and GDS are not written; so the full sign-off run,
  gate-level simulation, equivalence, crossings, timing with parasitics, power, IR drop, DRC and LVS
  have not been run.
- Six setup endpoints still fail by up to 22 ps at placement.
- The scan shift simulation through every chain and the SLVT, utilization and loop-slack scripts on
  the routed design are not written yet; the floorplan check covers utilization, pins, macros and
  chains on the placed design.
- The power grid has not been analysed for IR drop, and the M7 strap pitch over the banks is still
  the starting value.
- The later merge rule (the functional ECO) is not started.
- The design is not signed off.

## Building and testing

The tools are expected on `PATH`: `signoff` (the project's sign-off command, which judges every
result), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout; the ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`. Nothing else is installed.

| Command | What it does |
|---|---|
| `make ci` | the test command: synthesis, floorplan, power grid and global placement, then `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database, the floorplan and scan check and the four-state reset simulation |
| `make synth` | Yosys synthesis into `build/synth/` (`LANES=4` by default) |
| `make place` | floorplan, power grid, global placement with scan stitching, repair and detailed placement into `build/flow/` |
| `make signoff` | every stage to the final database and the full sign-off run (stages after placement are not written yet) |
| `scripts/trace_compare.sh A B` | port traces of every bench run for two RTL revisions, cycle by cycle |
| `scripts/check_reset_x.sh` | four-state reset simulation of the RTL in Icarus |

`.ci/run` calls `make ci`. Each stage is redone when the content of its inputs changes, not their
dates, and every stage runs with a fixed thread count (`THREADS`, 4 by default, 8 in CI).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the three fakeram macros |
| `tb/` | reference model and the self-checking testbench (ten runs) |
| `tests/` | the four-state reset bench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys script, settings and the OpenROAD stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and the records of the runs that decided something |
