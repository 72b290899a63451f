Run R4: full flow from a clean checkout, with the routed repair
===============================================================

R4 is the recorded run. It started from an empty build folder in a fresh clone at ten threads:
synthesis to detailed placement at commit d2f1712, then ``make signoff`` from commit ebbf982, whose
changes (the tree pull and the routed repair stage) touch only the stages from the clock tree on, so
the content stamps kept the earlier stages. The first sign-off run read a final database that was
still copied from ``5_route.odb`` (``final_db.tcl`` had not followed the new stage); commit 1474a1b
fixed that, the final stage was redone, and the second ``make signoff`` gave the figures here and in
``runs/signoff.csv``. The RTL is that of commit 65e8be5, as in R2 and R3.

What changed from R3
--------------------

- The two lowest tree levels move to the centre of their sinks after the tree is built (trials C2).
  Twelve buffers moved.
- A routed repair stage (``5_3_fix``) extracts the routed database in a session of its own, sizes the
  setup misses (sizing and Vt swap only, 5 ps margin), repairs hold at SS and FF in both modes (5 ps
  margin), and routes the changed cells' nets again before fill.

Stage figures
-------------

=================  ============  ==========  =========  ===========  ========================
Stage              Setup WNS     Hold        Loop       Port worst   Time
=================  ============  ==========  =========  ===========  ========================
Detailed place     -42.4 ps      n/a         n/a        n/a          28 min to here
Clock tree         -1.75 ps      +3.7 ps     +122.7 ps  +75.9 ps     11 min, 2,702 hold buffers
Global route       -7.76 ps      +10.2 ps    +119.4 ps  +81.4 ps     38 min
Detailed route     n/a           n/a         n/a        n/a          63 min, 0 violations, 27.9 GB
Routed, extracted  -33.2 ps      -5.2 ps     +105.4 ps  n/a          before the repair
Routed repair      +5.8 ps       +5.2 ps     n/a        n/a          48 min, 36 resized, 4 buffers,
                                                                     134 nets routed again, 29.6 GB
Sign-off           -19.8 ps      +2.6 ps     +131.4 ps  46.0 ps      47 min with the own checks
=================  ============  ==========  =========  ===========  ========================

The port figure before routing is the flow's own (late arrival against the mean), the sign-off one
is the command's (midway arrival against the mean at SS). The routed repair's figures after the
repair are on its extraction of the wires as routed before it, with the new cells' pin loads.

Sign-off
--------

``signoff run signoff/prach_engine.toml --record`` ended FAIL, 22 checks passed, among them DRC,
LVS, routing, equivalence, gate-level simulation, crossings, coverage (99.5% lines, 98.6% branches)
and mutants (26 of 30, every control mutant). From ``runs/r4_signoff_excerpts.txt``::

  fail   slack        41 of 43 items
         fail setup/func/SS: -0.019834 ns (at least 0), u_prof_ingress.g_phase_copy[0].phase_copy_reg/QN
              to g_lane[0].u_power_lane.high_low_q[10]_reg/D; 21 of 22575 endpoints miss, by 0.1737 ns in all
         fail pending/hold/*: nothing fails under the pending row prach_engine:slack:hold/*: remove the row
  fail   clocks       16 of 17 items
         fail pending/port_skew/func/*/core_clk: nothing fails under the pending row ...: remove the row
  open   electrical   7 of 13 items
         fail slew/func/SS: 218 pins over; worst ...g_shadow[5].u_pair_gate.icg_clone_1/SE 0.4693 ns (at most 0.32)

Hold now passes at every corner (+20.2, +14.3 and +2.6 ps at SS, TT and FF), and so do the port
registers (46.0, 36.4 and 30.7 ps from the mean at SS, TT and FF, 0 of 559 over 50 ps). The two rows
of ``signoff/pending`` that made ``slack`` and ``clocks`` fail are gone from the list now. The clock
slew at TT is 38.6 ps at worst.

Open after R4
-------------

- **Setup**, -19.8 ps on 21 endpoints, the lane squarers again. The routed repair had them at +5.8 ps
  on its own extraction, which matched the command's to the picosecond before the repair (-33.245 ps
  in both). The incremental route of the changed nets gave the difference back. A second round of
  the same stage, or sizing with more margin on these paths, is the next step; it was not run.
- **Electrical**, 218 scan enable pins of clock gates over the slew limit (574 in R2). The tree stage
  releases ``scan_en`` for its repair, but the global route stage's repair still holds it, so the
  nets that grew there are not buffered. The fix is the same release in ``5_1_grt.tcl``; it was not
  made, because it reruns every stage from global routing.
- **Power and ir**, ``tool:`` rows: version 1.6d still refuses a ``macro_mw`` of 0.0. The cause was
  the locked limits, which gave that figure, not the command (record *Runs D1 and D2: power and static drop on the corrected limits*).

The project's checks passed on R4 (``make checks``): floorplan, routed loop +131.4 ps at SS (limit
+100 ps), SLVT 2.5% of 69,908 cells, four-state reset, and the scan shift of all 16 chains.

The ``make signoff`` of this run then called ``make eco-signoff``, which stopped at once because the
ECO patch's specification hunk no longer applied after the specification's edit of this run. The
patch was rewritten; the ECO stage was not run on R4's database.
