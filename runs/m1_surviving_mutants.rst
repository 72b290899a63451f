Surviving mutants of the base design
====================================

The sign-off command's mutant check draws 30 mutants of the frozen RTL, and four survive the bench
(draws 14, 16, 19 and 22 of run R6's sign-off). Each was traced to the RTL lines that decide it, to
find the test that would catch it. None of them can be caught by a check that a conforming design would
also pass, so no test was added, and the four stay listed here. Two change nothing at the ports in
functional operation. The other two change only behaviour that the interface leaves open after a beam
reset.

=====  ==========================================  ===========================================================
Draw   Change                                      Outcome at the ports
=====  ==========================================  ===========================================================
14     list buffer 1 read enable stuck at 1        none with ``scan_en`` low, ``bcmd_data`` only when it rises
16     core-side beam reset released at once       one more list goes out whole after a beam reset
19     buffer 0 request synchronizer not cleared   a list handed over late in a beam reset starts earlier
22     token term dropped from the search idle     none
=====  ==========================================  ===========================================================

Read enable of list buffer 1 (14)
---------------------------------

The mutant reads buffer 1 at every ``beam_clk`` edge instead of only when ``beam_cmd`` issues a read
(``sram_64x64_2clk.sv:22``). The read data reaches the port only through ``landing_word``
(``beam_cmd.sv:159``), and that is loaded into ``out_word`` or ``skid_word`` behind clock gates enabled by
``load_from_landing`` or ``skid_fill`` (``beam_cmd.sv:187`` and ``198``). Both need ``landing``, that is
``inflight`` (``beam_cmd.sv:139``, ``158``), which is set only in the cycle after an issue. With
``inflight_buffer`` high that issue had ``list_read[1]`` high (``beam_cmd.sv:102``, ``141``) at the address
``index`` (``beam_cmd.sv:103``), so the mutant's extra reads are never the ones captured. With ``scan_en``
high the clock gates' test pins open them every cycle, and ``bcmd_data`` then shows the word at ``index``
instead of the last word read, with ``bcmd_valid`` low. The interface sets ``scan_en`` to 0 in functional
operation and the configuration holds it at 0, and in the netlist those flops are on a scan chain during
shift, so no bench check can use that difference.

Core-side beam reset release (16)
---------------------------------

With ``test_mode`` stuck at 1 in ``u_beam_rst_core_sync`` (``reset_sync.sv:20``) the beam reset reaches
``beam_off`` in ``child_sched`` (``child_sched.sv:39``) unchanged at assertion and three ``core_clk`` edges
earlier at release. Everything that uses ``beam_off`` is also held by the core reset (``child_sched.sv:145``,
``227``, ``234``, ``243``), so a core reset or both resets behave as before. After a beam reset alone, a
scheduler pass that runs in those three cycles is no longer marked abandoned (``child_sched.sv:147``,
``239``), and its list goes out whole. In the ``beam_reset`` run this sends two lists that the frozen RTL
abandons, 30 and 32 core cycles after the reset ends (84 lists cut against 82). The interface allows either
outcome for a list made up to 16 ``beam_clk`` cycles after a beam reset ends.

Request synchronizer of buffer 0 (19)
-------------------------------------

With the reset of ``u_request_sync_0`` stuck at 0 (``sync_bit.sv:13``) the synchronizer keeps shifting
``list_request[0]`` during a beam reset. The core side clears ``list_request`` two ``core_clk`` cycles into
the reset (``child_sched.sv:243``), and the reset lasts at least 16 ``beam_clk`` cycles, so the stages hold
zero again long before it ends. While the reset holds ``beam_cmd``, ``request_seen`` and ``pending`` stay
cleared (``beam_cmd.sv:106``), so nothing the synchronizer shows is taken. The only case left is a list that
the core side hands over after it has left the beam reset and before ``beam_cmd`` has (about 4 ns against
10 to 13 ns after release). The mutant then shows the toggle up to three ``beam_clk`` cycles sooner and the
list starts that much earlier. The interface gives no latency for a list, so both timings conform. No bench
run reaches this case, since all ten port traces match the frozen RTL's.

Token term of the search idle (22)
----------------------------------

The term is redundant. Every beat issue that can produce an event takes a credit (``peak_search.sv:620``,
``626``), and the last beat of every job does, because ``issue_pusher`` holds at beat 31 for every window size
and for an end-only job (``peak_search.sv:223``, ``224``). A credit is returned once, by ``push_unused`` after
its token leaves the last stage (``peak_search.sv:502``) or by ``out_done`` when its event is taken
(``peak_search.sv:535``), and only a pusher token can push an event (``peak_search.sv:455``, ``456``).
Tokens leave in issue order, so while any token is in flight either the job is still ``active`` or its last
token holds a credit, and ``reserved == 4'd0`` with ``~active`` already implies ``tokens_idle``. The window
size cannot change under a token, because a configuration packet waits for this idle. The mutant check's
proof step leaves it undecided, since the proof needs the credit count as an invariant.

What was run
------------

The bench was built with Verilator on the frozen RTL and on each mutant applied by hand to a copy of the
RTL outside the repository (not committed), and all ten runs were made with ``+trace``. Every run passed
on all five builds. Mutants 14, 19 and 22 give port traces identical to the frozen RTL's in every run.
Mutant 16 differs in ``test=beam_reset`` only, by the two lists above. For 22, a monitor added to a copy of
``peak_search`` checked in every cycle of the ten runs that no token was in flight with no job active and
no credit held (about 115,000 cycles with tokens in flight, no hit). The same monitor fires in
``test=descent`` when the last beat's credit is removed. For 14, a probe run raised ``scan_en`` with
buffer 1 next to read. ``bcmd_data`` read ``...3c068f`` on the frozen RTL and ``...3c068c`` on the mutant,
with ``bcmd_valid`` low, and the two traces matched before ``scan_en`` rose. A run of
``signoff run --only lock,design,bench,mutants`` on an unchanged copy drew the same 30 mutants with the
same verdicts as R6's sign-off.

Weaknesses left open
--------------------

- The bench's ``match_command`` drops a list that may be abandoned after a beam reset on the first
  mismatch, however many of its commands were already sent. A list cut part-way would pass, although
  the interface says such a list goes out whole or not at all. A stricter check catches none of the four
  mutants and was not added.
- No run hands a list over between the core side leaving a beam reset (about 4 ns after release) and
  ``beam_cmd`` leaving it (10 to 13 ns after release), which is the one case where mutant 19 changes a
  port trace.
- Catching 16 or 19 would need the interface to fix which lists are abandoned in the first core cycles
  after a beam reset, or a minimum start latency for a list. Both would write the synchronizer depth into
  the interface, and neither was done.
