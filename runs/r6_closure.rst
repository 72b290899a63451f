Run R6: routed repair with every signal net routed again
========================================================

R6 finishes what R5 started. R5 stopped in its routed repair, because the incremental detailed route
of the changed nets failed with DRT-1231 on pins of cells that the repair had not touched. R6 keeps
R5's stages up to detailed routing: their inputs are unchanged, so the content stamps of the make
flow matched and only the routed repair and the final stage ran again, in ``/work`` at ten threads.
The RTL is still that of commit 65e8be5.

What changed from R5
--------------------

- After each repair round every signal net outside the clock tree loses its wires and is routed
  again along its guides, while only the changed cells' nets get new global routes (commit 8cd6d48).
  The clock tree keeps its wires unless a net touches a changed cell.
- Two slew repairs of the test inputs were tried and dropped again (commits c9c01e9, da74f63,
  a3ea459). The first pass showed the miss: ``test_mode`` is held by every stage, so its port net
  was never buffered, and 188 um of wire from the south pin gave its five loads 327.6 ps against
  320. The last ``scan_en`` leaves into the hypothesis table's shadow gates were up to 5.9 ps over
  as well.

Two passes
----------

=====================================  ===========================================================
Pass                                   What happened
=====================================  ===========================================================
1: full reroute (commit 8cd6d48)       Repair on the extraction: setup -33.0 to +35.0 ps (809
                                       cells resized, 677 of them Vt swaps), 6 hold buffers. 786
                                       cells changed, 67,117 nets routed again in 58 minutes with
                                       no violation left (17,199 after the first iteration).
                                       Extracted again: setup +5.5 ps, hold +3.0 ps, shift-mode
                                       hold +4.0 ps, loop +135.4 ps. The sign-off run (not
                                       recorded) passed setup and hold and failed slew on 12 pins,
                                       2 to 8 ps over.
2: slew repair inside the round        he same slew repair (10 buffers on 7 nets) ran first in the
   (commit c9c01e9)                    round, then setup and hold (621 cells resized, 25 hold
                                       buffers). 611 cells changed and 69,113 nets were routed
                                       again in 78 minutes, clean, but extraction gave setup -14.7
                                       ps and hold -8.3 ps. The second round was stopped, the
                                       repair was taken out of the round again and moved to a
                                       stage of its own.
3: slew stage on pass 1 (commit        Pass 1's routed repair database was put back (the final
   da74f63)                            stage reads and writes it unchanged, and its content stamp
                                       under commit da74f63's script is that of pass 1). The slew
                                       stage inserted 10 buffers on 7 nets (``test_mode`` and six
                                       ``scan_en`` leaves) and routed the 17 nets that changed.
                                       The incremental route cleared 302 router violations by
                                       moving neighbouring wires, and sign-off read setup -40.0 ps
                                       (28 endpoints, bank channel 0 write registers), hold -15.8
                                       ps at FF on one scan input and 18 slew pins over. Dropped;
                                       the final stage reads pass 1's database again (commit
                                       a3ea459).
=====================================  ===========================================================

The full reroute cost more than the 35 ps that the repair keeps in hand was meant for: the repair's
+35.0 ps came out at +5.5 ps. It still meets the clock, so the margin stays as it is.

Stage figures
-------------

=================  ============  ==========  =========  ========================
Stage              Setup WNS     Hold        Loop       Note
=================  ============  ==========  =========  ========================
Routed, extracted  -33.0 ps      -5.75 ps    +107.6 ps  R5's routed database
Repair, estimate   +35.0 ps      +5.2 ps     n/a        809 resized, 6 buffers
Rerouted, pass 1   +5.5 ps       +3.0 ps     +135.4 ps  flow's extraction
Sign-off, pass 1   +5.5 ps       +3.0 ps     n/a        FF hold; setup at SS
=================  ============  ==========  =========  ========================

Sign-off
--------

The recorded sign-off run (``runs/signoff.csv``, excerpts in ``runs/r6_signoff_excerpts.txt``) ran
on the final database of pass 1, written again by the final stage under commit a3ea459. It ended
``SIGNOFF OPEN prach_engine (not signed off): 25 passed; open: power, ir, electrical``, with every
open item under a pending row, and ``make checks`` passed (loop +135.4 ps, SLVT 3.1%, scan shift
of 16 chains). Its first, unrecorded run on the same database gave
setup +5.5 ps at SS, +141.6 ps at TT and +194.5 ps at FF, hold +15.1, +9.8 and +3.0 ps, clock slew
37.8 ps, port-register skew 46.2 ps and 0 DRC markers outside the stock rules. It failed only the
slew of 12 pins (2 to 8 ps over), a pending row that setup no longer needed, and the record
against R4's figures, while power and ir stopped on the locked ``macro_mw`` of 0.0::

    fail slew/func/SS: 12 pins over; worst _107751_/A2 0.3276 ns (at most 0.32)
    fail slew/func/FF: 12 pins over; worst ...g_shadow[6].u_pair_gate.icg_clone_10/SE 0.3353 ns
    error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

Not done
--------

The full reroute is not repeatable to within the repair's 35 ps: pass 1 lost 30 ps of setup and
pass 2 lost 50 ps for nearly the same repair. The slew miss needs a buffer at the ``test_mode`` port
before placement, and with it a full run. R6 is not a clean-checkout run. Its first stages are
R5's, reused by their content stamps, and pass 1's routed repair database was put back from the
final stage's copy. The ECO on R6's final database was started at the end of the session and is not
part of this record.
