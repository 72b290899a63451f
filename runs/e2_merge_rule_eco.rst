Run E2: merge-rule ECO with proved cone ends
============================================

E2 reworked the ECO stage after run E1, whose database had one register that was not equivalent to
its netlist, because a block net had stood in for an ECO net on the strength of random simulation
alone. The base is run R2's final database and the patched sources are those of ``eco/apply.sh``,
synthesised with ``flow/synth.tcl``. The work ran at four threads in a scratch folder, up to the
placed ECO database, with no detailed route.

How the stage pairs nets now
----------------------------

Simulation words now only rule pairs out, since a pair that differs on one word is known to differ. A
block net stands in for an ECO net only when both have the same structure or a proof says they are
equal. The proof writes the two cones of a batch of pairs over the shared register, port and macro
outputs as one Verilog module with an XOR output per pair, and ABC's ``fraig`` (20,000 conflicts a
call) turns each proved output into the constant 0. A failure or a time-out of 900 s counts as not
proved, and a batch that times out is split and tried again. A rectification (all loads of one block
net moved to one ECO net) is proved at every pin that it reaches before it is made, and after the edit
every changed pin is proved once more; the stage stops if one fails. The prover was seen to fail: a
net paired with the wrong ECO net, or with the complement of the right one, stayed unproved.

Results on R2
-------------

==============================================  ==========================================
Item                                            E2 (ECO of R2)
==============================================  ==========================================
Cone ends                                       8,894 by structure, 3,977 proved (3,460
                                                distinct pairs, about 55 s), 112 changed
Rectified nets                                  16, every changed pin proved after the edit
Cells (``scripts/eco_count.tcl``)               397 added, 117 removed, 0 moved: PASS (400)
Equivalence (``signoff --only equiv``)          PASS, 6 of 6 items
Scan shift simulation                           PASS, 16 chains (core chains 661 or 662)
Loop slack before repair (global route)         -751.5 ps (base +114.4 ps)
Worst hold before repair                        +6.5 ps
After repair of the new cells                   -363.7 ps with the flow's 120 ps loop margin,
                                                88 buffers added (over the cell limit)
Hold repair                                     stopped with RSZ-3009 on ``det_own[2]_reg/QN``
==============================================  ==========================================

The 397 cells are the 18 new registers, 118 cells of the shared new priority logic, and the winner and
``hits`` logic of the entries that no proved rectification reached. Rectifying every pin before any
copy gave 421 cells, so the search and the copy still alternate pin by pin.

The worst loop path runs from ``allocated_q_reg`` to ``g_entry[13].hits[2]`` through about 16 copied
cells at their synthesis sizes, and one block ``INVx1`` that now drives new loads takes 325 ps. The
repair held every old cell and every net without a new cell (``dont_touch``), which left it sizing and
buffering the new cells only. That does not recover the loop within the cell limit.

Repair of the touched region
----------------------------

A second round on the same base split setup and hold repair and held, before the hold repair, every
net that also feeds a held cell (each new register's ``QN`` drives the next flop's ``SI``), which
removed RSZ-3009. The ``SI`` pins of the new registers and of the flops after them then get a check
in both modes with a ``BUFx2`` where one is short. Two settings were tried: ``ECO_RESIZE_NEIGHBOURS=1``
frees the block gates that drive or load new cells (clock, scan enable and scan input pins excluded),
and ``ECO_SIZE_FIRST=1`` sizes before any buffering. Figures at global route after the repair, loop
slack against the SDC alone:

==========================================  =====================  ==============================
Item                                        New cells only         Neighbours, sizing first
==========================================  =====================  ==============================
Loop slack before repair                    -754.6 ps              -751.8 ps
Loop slack after the sizing pass            n/a                    +42.4 ps (placement estimates)
Repair buffers (setup, hold, scan hold)     93, 0, 0               28, 0, 0
``scripts/eco_count.tcl``                   FAIL, 490 added        FAIL, 425 added and 98 resized
Loop slack after repair                     -277.4 ps              +100.4 ps (base +114.4 ps)
Setup, SS and FF                            -277.4, +156.9 ps      -2.2 (``u_noise_floor``), +156.9 ps
Hold, functional mode, SS and FF            +12.0, -5.3 ps         +8.7, -7.7 ps (new ``SI`` pins)
Hold, shift mode, SS and FF                 +44.1, +15.0 ps        +44.1, +15.0 ps
Equivalence (``signoff --only equiv``)      PASS, 6 of 6           PASS, 6 of 6
==========================================  =====================  ==============================

With the neighbours free the loop comes back to +100.4 ps, but the cell count goes over the limit
(a resized block cell counts, each cell once). The new registers land at different chain positions
from run to run, so the figures before repair vary by a few picoseconds. The stage as committed
adds a reconnect of one pin of each touched net inside the incremental global route (nets that the
repair split had kept stale guides) and names the scan hold buffers explicitly. Its one run before
the names were added stopped with signal 11 inside ``insert_buffer``, and the stage has not run to its
end since.

Not done
--------

The ECO revision is not closed. No configuration meets both the loop and the cell limit, the stage has
not run to its end since its last change, no detailed route was run on an ECO database, and neither
``make eco`` nor the ECO configuration's sign-off has completed. It was not run on run R4's database.
