Project checks seen to fail
===========================

Each check that the project writes itself was run once on a deliberately damaged input, which was not
committed, and failed as it should.

- ``scripts/check_reset_x.sh`` on a copy of the RTL whose ``beam_cmd`` had lost the reset of
  ``out_valid``: ``XCHECK FAIL 488`` with ``bcmd_valid`` unknown, exit 1. On the committed RTL it
  prints ``XCHECK PASS``.
- ``scripts/check_reset_x.sh`` on a patched copy of the merge-rule revision (``eco/apply.sh``) whose
  ``hyp_table`` had lost the reset of ``det_valid``: ``XCHECK FAIL 488`` with ``rpt_tvalid`` unknown
  from 73 ns, exit 1. On the patched copy as applied it prints ``XCHECK PASS``. A patched copy whose
  ``merge_parent`` flop had lost its reset passes the four-state check, because the bit only chooses
  among several matching entries and its unknown value never reaches a control output in the
  check's single occasion. The same copy fails the bench's ``merge`` run (``BENCH FAIL merge: report
  mismatch``, ``RTL BINDS FAIL`` from ``scripts/check_rtl_binds.sh``), which clears the bit by a core
  reset and checks the winner.
- ``scripts/check_floorplan.tcl`` on a placed database with bank 5 flipped, one hypothesis entry flop
  moved behind a clock gate and one scan input cut: exit 1 with five failures (macro placement and
  halos, bank array, macro pin sides, scan chains, entry flops behind a gate).
- ``scripts/check_floorplan.tcl`` as the merge-rule revision's checks run it, on a copy of run E13's
  final database with 988 ``BUFx24_ASAP7_75t_R`` cells added at the centre of the hypothesis region:
  ``FAIL hyp density 69.3% of 2632 um2, limit 60.0%`` and ``check_floorplan: FAIL (1)``, exit 1. On
  E13's database as built the region holds 52.9% and the check passes.
- ``scripts/trace_compare.sh`` against a copy of the RTL with ``scan_out`` tied to ``16'h0001``:
  ``DIFF test=workload: first difference at trace line 1 (core cycle 65)``, exit 1.
- The testbench's own checks, on a stand-in design with one fault at a time: ready high in reset, one
  report bit flipped, a valid withdrawn while waiting, one beam command skipped, ready late after a
  reset, a neighbour match before the first hit, and no mask of listed parents. Each run failed with
  its own message.
- ``scripts/check_scan_shift.sh`` on the global placement database, with ``SCAN_NETLIST`` naming a
  copy of its netlist that had three faults: the SI pin of flop 300 of chain 3 left open, flops 100
  and 101 of chain 5 swapped, and the chip enable of record macro A tied to ``scan_en``. Each fault
  gave its own line, and the script ended with ``SCAN SHIFT FAIL (3)`` and exit 1::

     FAIL chain 3 core_clk 653 flops, 653 inversions, 66 bits out: 66 wrong (66 unknown), 23364 wrong flop samples
     FAIL chain 5 core_clk 653 flops, 653 inversions, 66 bits out: 0 wrong (0 unknown), 54 wrong flop samples
     FAIL macro u_refine_core.u_hyp_table.rec_a.u_ram.ce_in active or unknown in 1437 of 1437 checks, first at 2.0 ns

  The swap leaves ``scan_out`` unchanged, so only the comparison of every flop with its listed
  position finds it. A copy of the database with the SI pin of flop 200 of chain 9 disconnected stops
  in the trace with ``SCAN TRACE FAIL: chain 9 has 0 successors after 199 flops``, exit 1. On the
  database as placed all 16 chains and the 23 enable pins pass.
- ``scripts/check_routed.tcl`` on two damaged inputs of run R1. A copy of the final database with
  every cell swapped to its SLVT twin gave ``FAIL SLVT share 100.0% (70172 of 70172 cells), limit
  32%``; the final database with a copy of the functional SDC whose core clock period was cut to
  700 ps gave ``FAIL loop slack -20.9 ps at SS``. Each run ended with ``check_routed: FAIL (1)`` and
  exit 1. On the database and SDC as built both items pass (2.3% SLVT, +279.1 ps).
- ``scripts/check_floorplan.tcl`` on the final database of R1 first counted the fillers as cells and
  gave channel densities of 100.1%, which it rightly failed; fillers and decaps are now left out of
  the band densities.
- The chain balance in ``tests/scan_shift/scan_chains.tcl`` (the trace of
  ``scripts/check_scan_shift.sh``) on a copy of run E6's hold stage database in which the last two
  flops of chain 0 had been handed to the head of chain 1: ``SCAN TRACE FAIL: the chains on core_clk
  differ by 4 flops (660 664 661 ...)``, exit 1. On E6's database as built the trace passes, with
  661 or 662 flops on chains 0 to 14.
- ``scripts/check_grid_unchanged.tcl`` with run R8's final database as the base and a copy of run
  E8's hold stage database in which one ``VDD`` M5 strap had been moved 0.216 um east. The table
  showed one shape missing and one added on ``VDD`` M5 and no other difference, and the script
  named the strap at both places::

     missing VDD M5  STRIPE     wire (164.592 2.407) (164.712 230.001)
     added   VDD M5  STRIPE     wire (164.808 2.407) (164.928 230.001)
     GRID FAIL: 1 missing and 1 added against 82350 shapes in the base

  A copy with one ``VSS`` V4 via (``VIA45_1_2_58_58``) moved 54 nm north failed in the same way on
  ``VSS`` V4. A copy with every ``VSS`` special wire removed gave ``GRID FAIL: VSS has no special
  wires``, and an ``ECO_ODB`` that names no file gave ``GRID FAIL: cannot read``. Each run ended
  with exit 1. On E8's database as built all 82,350 special shapes of ``VDD`` and ``VSS`` match
  R8's on the 16 layers that carry them (M1 to M9 but M4) with ``GRID PASS``, in 12 seconds and
  1.0 GB.
- ``scripts/check_rtl_binds.sh`` on a copy of the sources with draw 16 of the sign-off's mutants
  written into ``reset_sync`` for ``u_beam_rst_core_sync`` only (``test_mode`` held at 1 there). Every
  one of the ten runs failed on the bound check, for example ``FAIL  test=backpressure  BENCH FAIL
  backpressure: prach_engine_tb.dut.u_beam_rst_core_sync.u_check: reset released after 0 of the three
  clock edges (core cycle 65, 65.500 ns)``, and the script ended with ``RTL BINDS FAIL``, exit 1. On
  the sources as committed it gives ``RTL BINDS PASS: 10 runs``, and on the merge-rule revision's
  patched copy ``RTL BINDS PASS: 12 runs``. Before the file was in the repository's index,
  ``eco/apply.sh`` left it out of the patched copy and the script failed on the build, as a missing
  file should.
