Project checks seen to fail
===========================

Each check that the project writes itself was run once on a deliberately damaged input, which was not
committed, and failed as it should.

- ``scripts/check_reset_x.sh`` on a copy of the RTL whose ``beam_cmd`` had lost the reset of
  ``out_valid``: ``XCHECK FAIL 488`` with ``bcmd_valid`` unknown, exit 1. On the committed RTL it
  prints ``XCHECK PASS``.
- ``scripts/check_floorplan.tcl`` on a placed database with bank 5 flipped, one hypothesis entry flop
  moved behind a clock gate and one scan input cut: exit 1 with five failures (macro placement and
  halos, bank array, macro pin sides, scan chains, entry flops behind a gate).
- ``scripts/trace_compare.sh`` against a copy of the RTL with ``scan_out`` tied to ``16'h0001``:
  ``DIFF test=workload: first difference at trace line 1 (core cycle 65)``, exit 1.
- The testbench's own checks, on a stand-in design with one fault at a time: ready high in reset, one
  report bit flipped, a valid withdrawn while waiting, one beam command skipped, ready late after a
  reset, a neighbour match before the first hit, and no mask of listed parents. Each run failed with
  its own message.
