Runs R11 and E13: every check of both revisions, on a rebuild of the release stages
===================================================================================

The merge-rule revision's checks in ``make signoff`` ran the cell count, the grid comparison, the
loop slack, the scan shift simulation, the bench with the RTL checks bound in and the routed check,
but not the floorplan and scan-target check or the four-state reset simulation that ``make checks``
runs on the base revision. Commit 65af010 adds both to the ECO checks: ``scripts/check_floorplan.tcl``
on the ECO's final database (with the base floorplan database for the starting utilization, since
the outline and macros are frozen), and ``scripts/check_reset_x.sh`` on the patched copy's RTL.

E12's database did not outlive the session that built it, because the build folder was emptied, so
both revisions were built again. R11 is ``make final THREADS=10`` in a fresh clone of commit
ba6f808 (release 1.2) with an empty build folder under ``/var/cache``, from 14:11:35 to 15:36:07.
The clone was then moved to commit 65af010, which changes documents, the ECO patch's documents and
the ECO check recipe but no input of a base stage, and ``make signoff THREADS=10`` ran from 15:47
to 16:53 with status 0. Every base stamp matched, so it began with the base sign-off run. The
machine ran nothing else.

Results
-------

=====================================  ======================  ======================  ======================
Figure                                 R11                     R10                     R9
=====================================  ======================  ======================  ======================
Setup, SS / TT / FF (func)             +25.6 / +137.0 /        +29.0 / +138.6 /        +25.6 / +137.0 /
                                       +193.3 ps               +195.5 ps               +193.3 ps
Hold, SS / TT / FF (both modes)        +14.8 / +7.6 / +1.5 ps  +14.5 / +6.8 / +1.6 ps  +14.8 / +7.6 / +1.5 ps
Clock slew at TT, port registers       37.9 ps, 42.4 ps        39.9 ps, 41.7 ps        37.9 ps, 42.4 ps
Placed cells, wire length              70,098, 474,371 um      70,100, 474,309 um      70,098, 474,371 um
Power (TT), drop VDD / VSS             84.91 mW, 1.356% /      84.90 mW, 1.356% /      84.91 mW, 1.356% /
                                       1.404%                  1.404%                  1.404%
=====================================  ======================  ======================  ======================

=====================================  ======================  ======================  ======================
Figure                                 E13 (on R11)            E12 (on R10)            E11 (on R9)
=====================================  ======================  ======================  ======================
Cells counted (added, resized, moved)  393 (319, 74, 21)       373 (319, 54, 13)       393
Loop, sign-off run's SS extraction     +105.6 ps               +105.1 ps               +105.6 ps
Setup, SS / TT / FF (func)             +19.9 / +136.7 /        +17.8 / +137.9 /        +19.9 / +136.7 /
                                       +192.6 ps               +194.7 ps               +192.6 ps
Hold, SS / TT / FF (both modes)        +15.5 / +8.1 / +1.5 ps  +14.5 / +6.9 / +1.5 ps  +15.5 / +8.1 / +1.5 ps
Clock slew at TT, port registers       46.2 ps, 42.0 ps        47.4 ps, 41.2 ps        46.2 ps, 42.0 ps
Worst data slew, limit 320 ps          297.1 ps (SS)           316.7 ps (FF)           see run E11
=====================================  ======================  ======================  ======================

Both sign-off runs pass::

  SIGNOFF PASS prach_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS prach_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs were recorded, so ``runs/signoff.csv`` now holds R11's and E13's figures. R11 repeats R9,
and E13 repeats E11. Every figure in the excerpts of the two sign-off runs
(``runs/r11_signoff_excerpts.txt`` and ``runs/e13_signoff_excerpts.txt``) equals R9's and E11's,
except the RTL simulation time. R9 and R11 ran alone on the machine. R10 ran beside E11's sign-off
run for its first hour and differs from R9 from the clock tree stage's legalisation on. Why a load
beside the run should change the result was not found. The ECO route took one attempt this time,
with no DRT-1231 (E12 needed three).

The merge-rule revision's new checks
-------------------------------------

The floorplan and scan-target check on E13's final database passes. The hypothesis region's
density rose from 51.8% in R11 to 52.9% after the ECO::

  PASS macro placement and halos    21 macros fixed on the grid, 2 um clear
  PASS bank array                   4 x 4, columns 0 and 2 mirrored, 14 um channels
  PASS macro pin sides              every macro faces placeable rows
  PASS channel_a density            49.0% of 1705 um2, limit 55.0%
  PASS channel_b density            49.2% of 1705 um2, limit 55.0%
  PASS hyp density                  52.9% of 2632 um2, limit 60.0%
  PASS pin sides and layers         654 ports
  PASS scan chains                  10035 flops, core chains 661 to 662, beam chain 117
  PASS entry flops ungated          1120 entry flops on the free clock
  PASS routing layers               flow M1-M7, limit M7
  check_floorplan: PASS

The base revision's chains hold 10,017 flops, 660 on each core chain. The ECO adds 18 registers,
and its chains differ by one flop. The four-state reset simulation of the patched RTL prints
``XCHECK PASS``. The other ECO checks pass as before: ``ECO COUNT PASS: 393 cells added, resized or
moved (limit 400), 48 removed``, ``GRID PASS: 82350 special shapes of VDD and VSS unchanged on every
layer``, ``SCAN SHIFT PASS: 16 chains``, ``RTL BINDS PASS: 12 runs``, and the routed check (SLVT 3.3%,
loop +105.6 ps). The base revision's ``make checks`` passes with R9's figures.

Each new check was seen to fail on a damaged input of this revision. A copy of E13's final
database with 988 ``BUFx24_ASAP7_75t_R`` cells added at the hypothesis region's centre failed the
floorplan check with exit 1 and ``FAIL hyp density 69.3% of 2632 um2, limit 60.0%``. The reset
simulation's damaged copies are described in *Project checks seen to fail*.

Clock tolerance
---------------

The interface allows each clock 1% from its rated frequency. At SS the worst setup slack of
``core_clk`` is +25.6 ps in R11 and +19.9 ps in E13, and that of ``beam_clk`` is +1.224 ns in R11
(``func`` SS setup report). A 1% shorter period takes 10 ps and 32 ps.

Not run
-------

The hand-off views were not built again, so the views of release 1.2 remain R10's and E12's. The
memory sampler read a peak of 31.7 GB during the ECO route. CI still runs neither check on the
merge-rule revision, because the ECO needs the routed base.
