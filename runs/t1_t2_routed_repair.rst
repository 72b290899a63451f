Trials T1 to T3: a routed repair that routes only what it changes, and sign-off beside the ECO
===============================================================================================

Up to run R8 the routed repair (``5_3_fix``) sized cells on the routed database and then routed every
signal net outside the clock tree again along its guides. In R8 that was 676 changed cells, 67,699
nets routed again in 85 minutes at 30.2 GB, and the route gave back 28 ps of the 35 ps of setup
that the repair had kept in hand (+35.0 ps before it, +7.2 ps at sign-off). The full route had been
brought in because R5's incremental route stopped with DRT-1231 on pins of unchanged cells.

Two changes were tried on R8's routed database (``5_route.odb``, with R8's stamps up to that stage),
each in a fresh clone with its own build folder, and judged on the stage's own extraction, which
matched the sign-off command's setup to the picosecond in run R4.

- The DRT-1231 recovery, which ``5_3_fix`` and the ECO stage each had a copy of, is one procedure
  (``route_unrouted_nets`` in ``flow/scripts/route_lib.tcl``) that both call. The routed repair
  destroys only the wires of nets on new, moved or resized cells. A cell that only changed its
  threshold flavour keeps its nets' wires, because the R, L and SL views of every one of the 212
  cell families in the kit's LEFs have the same size and pins (they differ only in the threshold
  implant layer of the obstructions, compared by script).
- T2 adds a repair order. Setup is repaired by flavour swaps alone first (``repair_timing -sequence
  vt_swap``), which keep every wire, and sizing follows only if setup still misses with the loop at
  +100 ps. Swapped cells stay locked through the legalizer, which otherwise moved 15 of them by up
  to 1.2 um in a first try of T2 (stopped), so that their nets had to be routed again.

Both trials ran at ten threads, T1 at commit 4fd75d3 with the first change and T2 in a clone of the
same commit with both.

Results
-------

=======================================  ================================  ================================
Figure                                   T1 (sizing, changed nets)         T2 (flavour swaps first)
=======================================  ================================  ================================
Routed, before the repair                setup -13.6 ps, hold -3.3 ps      the same
Setup repair                             698 cells resized (110 sized up,  524 flavour swaps, setup +28.0
                                         588 flavour swaps)                ps with the loop at +100 ps, no
                                                                           sizing
Hold repair                              30 endpoints under the 5 ps       15 hold buffers (28 endpoints
                                         margin                            under the 5 ps margin at FF)
Cells whose nets lose their wires        130 (546 swaps kept in place)     15 (524 swaps kept in place)
Nets routed again                        286                               30
Attempt 1 of the route                   DRT-1231 after 10 min on          DRT-1231 after 10 min on the
                                         ``u_peak_search.g_job[0].entry    same pin
                                         [20]_reg/SE``
Attempt 2                                DRT-1231 in its third iteration   DRT-1231 in its third iteration
                                         after 48 min on ``u_child_sched.  after 46 min on the same pin
                                         codebook_word[22]_reg/D``
Attempt 3                                stopped, to free the machine      see below
Peak memory of the route                 29.8 GB                           30.2 GB
=======================================  ================================  ================================

Neither pin is on a cell that the repair changed, and both cells are unchanged R-flavour scan flops
in the north region (62.6, 213.3 um and 88.6, 208.2 um), so the same two pins stop the incremental
route whatever it is given to route. Every attempt is a whole detailed route with its pin access (5
minutes) and its first iterations over the whole die (17 to 21 minutes each). The first iteration
reported 2,840 to 4,751 violations spread over the whole die, mostly shorts and end-of-line spacing
on M2 and M3, although only 30 to 290 nets had lost their wires. The ECO stage's incremental route
showed the same in run E8 (2,254 after its first iteration). What the router sees on the unchanged
wiring that makes those markers was not found.

The flavour swaps alone close setup on the extraction with 28 ps to spare, and they need no route.
The hold misses are what still forces one. They lie on the write data of two banks
(``g_group[0].g_row[2]`` and ``g_group[1].g_row[2]``, ``wd_in``) and on four ``u_prof_ingress`` input
flops. A probe of R8's databases at FF read those paths 13 to 18 ps worse on the routed extraction
than on global-route estimates, against a mean of 4.6 ps worse for all macro inputs. The global-route
stage repairs hold to 15 ps, and 412 of the macro inputs lie under 25 ps there, so a wider margin
for all of them would cost hundreds of buffers for the few that lose most. It was not tried.

T2's third attempt completed its route, but with 884 violations left after 64 iterations (shorts
and spacing on M2 and M3, between nets that the repair did not touch, all over the die; for example
8 nm of spacing between ``_009258_`` and ``_009259_`` on M2 at 3.66, 19.85 um). The stage took 1
hour 51 minutes and 30.9 GB, against R8's 107 minutes with no violation. Its extraction read setup
+27.6 ps, hold +4.5 ps and shift-mode hold +5.1 ps with the loop at +100 ps, so the route of the 30
nets cost setup nothing, but the database is not usable.

What the flow does now
----------------------

The record above shows that an incremental route on the routed database is neither faster nor
clean here, so the routed repair keeps R8's full route where it must route at all, and avoids the
route where it can:

- setup by flavour swaps first and by sizing only if they leave setup missed (T2's order), with the
  swapped cells locked through the legalizer
- no route when a round changes flavours only, because their wires stay valid
- otherwise every signal net outside the clock tree routed again, as in R8, through the shared
  ``route_unrouted_nets``
- a second round when setup or hold misses on the extraction, which can win back what the full
  route takes from setup with flavour swaps that need no further route

On R8's routed database that still means a full route, because of the 15 hold buffers. The stage
in this form (commit of this record) has not run yet. Its time in the release run depends on
whether the hold misses after routing can be closed before it, which is the open item that T2
points to.

- The causes of the violations that the incremental route reports on unchanged wiring, and of the
  two DRT-1231 pins, were not found.
- Neither trial's database was signed off.

Trial T3: the base sign-off run beside the ECO stages
-----------------------------------------------------

T3 tried the other half of a shorter ``make signoff`` on R8's final database, in the clone of runs R8,
E8 and F2 with the sources of commit 8e840b0 and the corrected limits: the
base revision's sign-off run at four threads (``signoff run signoff/prach_engine.toml -j 4``, not
recorded) and then ``make checks`` at four threads, side by side with ``make eco`` at ten threads,
which rebuilt the merge-rule revision from its synthesis on, because the ECO stage's scripts and the
bench files in its stamp had changed.

The sign-off run took 61 minutes (R8's own at ten threads, alone: 33) and used at most 11.2 GB. The
machine reached 45.2 GB of 47 in use, with the ECO stage's detailed route at 28.9 GB and a sign-off
step at 8.5 GB, and stayed above 40 GB for several minutes. The sign-off processes had their OOM
score raised so that the route would survive. The first iteration of the ECO route took about 23
minutes against 17 in E8. A sign-off run beside the ECO route is therefore not safe, and ``make
signoff`` now lets the ECO stage's route wait for a marker that the base sign-off run leaves when it
ends (commit d28af7e). That order has not been run.

The run is also the first full sign-off run with the corrected limits. It passed 28 checks, among
them ``power`` (84.95 mW) and ``ir`` (1.404%), DRC (3,607 s of its time), LVS, electrical and clocks,
with setup +7.2 ps and hold +3.4 ps as in F2. It failed only ``record``::

  FAIL  record       17 of 18 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

because it ran without ``--record``, so the new figure ``power_mw`` was never written to
``runs/signoff.csv``. The recorded run is F3.
