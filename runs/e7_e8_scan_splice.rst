Runs E7 and E8: scan splice and slew of the merge-rule ECO
==========================================================

Run E6 missed slew at SS on 13 pins of one base gate, ``_072264_``, because the last four cells of
the ECO's limit had gone to two loop swaps and two scan flops whose outputs the splice had stretched
(their nets spanned 94 and 109 um, against 27 and 2 um in R8). E7 and E8 rebuild the merge-rule
revision on R8's final database in R8's clone and build folder, as ``make eco-signoff THREADS=10``,
with the base untouched (every base stamp matched).

Run E7: splice where the chains pass
------------------------------------

E6's splice kept the 15 core chains within one flop at every step, so each of them had to take one
of the 18 new registers. The chains run as vertical strips of the core, while the new registers sit
together in the hypothesis table near (117, 184) um, so the chains that pass far from it were
spliced 50 to 110 um away. Commit fbb994a changes the splice. Each register now goes where a chain
passes close by, at most two to a chain and the cheapest first, with the wire from a block flop
counted three times. The chains are then balanced again by handing flops over at their ends, next
to the scan ports, where neighbouring chains meet. A probe on E6's edit database (the new registers
taken out of their chains and spliced again) gave these half-perimeters for the nets that a block
flop or a port drives after the splice:

===============================  ============  =============
Net length                       E6 splice     fbb994a
===============================  ============  =============
Longest                          108.8 um      77.3 um
Second                           94.0 um       70.3 um
Over 50 um                       5 nets        6 nets
===============================  ============  =============

The register splices themselves ended 0.4 to 30.2 um from the flop ahead. The longer nets left are
the hand-overs between chains 3 and 4, whose ends lie 69 um apart (20 flops were handed over in
all, four of them across that gap), and the port buffer of chain 6. Commit 3b45707 adds the
missing check that the chains of each clock end within one flop of each other to the scan trace.

E7's ECO stage placed and repaired as before, and then counted 400 cells against the limit before
the route (318 added, 82 resized, 15 moved, against E6's 320, 76 and 13)::

   ECO: 127 resized block gates taken back, 0 of them short on the full estimate
   ECO cells: 3 added by repair, 82 block cells resized
   ECO: 4 scan hold buffers on 36 shift pins
   ECO cells: 318 added in all, 82 block cells resized

The repair kept six more resizes than in E6 on other paths of the loop, so the fix stage would have
had no cell left for the loop or for ``_072264_``. E7 was stopped in the detailed route, and the
ECO stage was changed before E8.

Run E8: free cells first, and the slew guard
--------------------------------------------

Commit 39a8800 changes the ECO stage in three places, each aimed at a count that E7 showed:

- Before the repair, the 51 new cells on loop paths under the 110 ps goal take the SL flavour.
  New cells cost nothing against the limit, while each block gate that the repair speeds up in
  their place counts.
- After the repair and its take-back, a block cell that drives new loads or a spliced scan net goes
  to SL when a pin of its net comes within 40 ps of the libraries' 320 ps slew limit on the
  placement estimate. E6's worst driver read 311 ps there and 331 ps routed. Only ``_072264_``
  qualified (287.9 ps on ``_026548_``).
- The scan hold check covers every SI pin on a spliced or handed-over net (94 pins, against 36 in
  E6 and E7). Six scan hold buffers were needed, two more than before.

A trial of the changed stage up to the placed database (``ECO_PLACE_ONLY``, four threads, in a
scratch folder) counted 397 cells, and E8 then ran ``make eco-signoff THREADS=10`` from the ECO
stage on.

=========================  =====================  ==========================================
Stage                      Time at ten threads    Result
=========================  =====================  ==========================================
``7_eco``                  60 minutes             320 cells added, 77 resized, 48 removed;
                                                  detailed route 38 minutes, 31.0 GB peak,
                                                  no violation left
``7_1_eco_fix``            14 minutes             10 flavour swaps, 400 cells counted
``7_2_eco_hold``           7 minutes              no pin misses hold, routing kept
Sign-off run               31 minutes             FAIL on the stale slew row only
ECO checks                 11 minutes             pass
=========================  =====================  ==========================================

The route cost the loop more than in E6 (+84.3 ps routed before the swaps against +112.6 ps on the
ECO stage's global-route estimate), and the fix stage used all three cells left::

   ECO cells changed before the swaps: 397 (limit 400)
   Before the swaps: loop 84.3 ps, setup 7.2 ps, hold 3.3 ps
   Loop round 1: 84.3 ps before, 1 cells to SL, budget 2
   Loop round 2: 97.0 ps before, 3 cells to SL, budget 2
   Loop round 3: 102.5 ps before, 1 cells to SL, budget 1
   Loop round 4: 103.0 ps before, 2 cells to SL, budget 1
   Loop round 5: 103.2 ps before, 2 cells to SL, budget 1
   Loop round 6: 104.1 ps before, 1 cells to SL, budget 0
   Slew: 0 drivers, 0 to SL, budget 0
   After the swaps: loop 105.4 ps, setup 7.2 ps, hold 3.3 ps

Sign-off and checks
-------------------

The sign-off run ended SIGNOFF FAIL with 26 checks passed. The one failure was the pending row for
slew itself, which the command reports as stale::

   fail pending/slew/*: nothing fails under the pending row prach_engine_eco:electrical:slew/*: remove the row

Every slew and capacitance item passed, with the worst data slew 297.5 ps at SS and 305.6 ps at FF
against 320 ps. Commit 1775ca7 removes the row. ``power`` and ``ir`` stayed open on the refusal of
the limits' zero macro power (a ``tool:`` row then; the cause was the limits, see the
record *Runs D1 and D2: power and static drop on the corrected limits*). The ECO checks of the same target passed:

- ``scripts/eco_count.tcl``: 320 added, 80 resized, 18 moved, 400 distinct cells against the limit
  of 400, and 48 removed
- ``scripts/check_routed.tcl``: loop +105.4 ps at SS on the sign-off run's extraction, SLVT 3.2%
  (2,268 of 70,389 cells)
- the scan shift simulation on all 16 chains, with the new balance check (661 or 662 flops on
  chains 0 to 14)

======================================  ==============  ==============
Merge-rule revision                     E6              E8
======================================  ==============  ==============
Cells counted (limit 400)               400             400
Loop, routed and extracted at SS        +108.3 ps       +105.4 ps
Setup at SS, hold at FF                 +7.1, +3.4 ps   +7.2, +3.4 ps
Pins over the slew limit                13              0
Worst data slew at SS                   330.8 ps        297.5 ps
Clock slew at TT, port registers        44.4, 41.9 ps   44.1, 41.9 ps
Scan hold buffers                       4               6
======================================  ==============  ==============

Not done
--------

- The count still has no margin: 400 of 400. The loop needed three swaps after the route because
  the route took 28 ps more from the loop than the ECO stage's estimate (44 ps in E6).
- The hand-overs add about 20 short scan nets at the chain ends, and the new scan chain order of
  the merge-rule revision has to be taken from its own netlist (``scan_shift/chains.txt`` of the
  ECO checks), as the integration notes say for any revision.
