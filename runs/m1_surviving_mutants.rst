Surviving mutants of the base design
====================================

The sign-off command's mutant check draws 30 mutants of the frozen RTL, and four survive the bench
(draws 14, 16, 19 and 22 of run R6's sign-off). Each was traced to the RTL lines that decide it, to
find the test that would catch it. None of them can be caught at the ports by a check that a conforming
design would also pass, so the bench's port checks were left as they were. Two change nothing at the
ports in functional operation. The other two change only behaviour that the interface leaves open after
a beam reset.

Three of them break rules that the specification now states for the inside of the block, and checks bound
into the RTL (``tb/prach_engine_rtl_checks.sv``) now catch them in RTL runs of the testbench. Draw 22
behaves exactly as the frozen RTL in every reachable state, so no check can catch it. The sign-off
command cannot use the bound checks, because its bench must not reach inside the design and its mutant
runs simulate a flat netlist of the mutated RTL. The four draws therefore still survive in sign-off.

=====  ==========================================  ===========================================================  ==========================================
Draw   Change                                      Outcome at the ports                                         RTL check that fails
=====  ==========================================  ===========================================================  ==========================================
14     list buffer 1 read enable stuck at 1        none with ``scan_en`` low, ``bcmd_data`` only when it rises  read enable without a read by ``beam_cmd``
16     core-side beam reset released at once       one more list goes out whole after a beam reset              release before the third clock edge
19     buffer 0 request synchronizer not cleared   a list handed over late in a beam reset starts earlier       stages not clear in reset
22     token term dropped from the search idle     none                                                         none can
=====  ==========================================  ===========================================================  ==========================================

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

The specification now states that a buffer's read enable is high only in a cycle in which ``beam_cmd``
reads one of its commands (*Specification of the PRACH beam-refinement engine*, Child-beam scheduler and
beam commands). ``list_read_check`` is bound to ``refine_core`` and compares, before every ``beam_clk``
edge, the read enable at each list macro (``u_ram.ren_in``) with ``beam_cmd``'s ``list_read`` for that
buffer. The mutant fails it in all ten runs, from the first edge checked in the opening reset.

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

The specification's Resets section now gives the release in ``func``: the synchronized reset rises with
its pin, without a clock edge, and falls at the third edge of its clock after the pin is released.
``reset_sync_check`` is bound to ``reset_sync``, so it covers all four synchronizers. While ``test_mode``
is low at the pin, it samples the synchronized reset before every edge of the synchronizer's clock and
requires it high while the pin is low, high at the first three edges after the pin rises and low from
the fourth. The mutant fails it in all ten runs at the first release (``u_beam_rst_core_sync`` ``reset
released after 0 of the three clock edges``, then after 1 and after 2), and again at every later beam
reset.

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

The specification now says which reset clears which toggle synchronizer. A beam reset clears the
request synchronizers in ``beam_cmd``, and a core or a beam reset clears the done synchronizers in
``child_sched``, each from the second clock edge of the reset, after the unit's reset register. A core
reset alone does not clear the request synchronizers, and the RTL does not either. ``toggle_sync_check``
is bound to ``beam_cmd`` with ``beam_rst`` and to ``child_sched`` with ``core_rst | beam_rst_core``. Before
every edge of the unit's clock it requires both synchronizers to hold ``000`` when that reset was high
two edges earlier. The mutant fails it only where ``list_request[0]`` is 1 as a beam reset begins, which
happens in ``beam_reset``, ``resets`` and ``random`` with seed 1 (``request synchronizer 0 holds 100 in
reset``). The other seven runs pass on the mutant.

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

The mutant's ``idle`` differs from the frozen RTL's only in a state with a token in flight, ``active``
low, no job or threshold queued, ``reserved`` at 0, ``push_unused`` low and no transfer in the last two
cycles. The argument above makes that state unreachable from reset, so in every reachable state the two
designs have the same ``idle`` and the same state, and no check at the ports or inside can tell them
apart. The specification's Peak search section now gives the idle in these terms and the reason that
the pipeline needs no term of its own. ``search_idle_check`` is bound to ``peak_search`` and requires,
before every ``core_clk`` edge out of reset, that ``idle`` equals that definition, that no token is in
flight with ``active`` low and ``reserved`` at 0, and that ``reserved`` covers the event register, the
queue and a returning place. All three hold in every cycle of the ten runs, on the frozen RTL and on the
mutant alike. The mutant stays a survivor, and only a proof of the invariant could take it out of the
draw. No such proof was made.

Checks bound into the RTL
-------------------------

The four checkers sit in ``tb/prach_engine_rtl_checks.sv`` with their ``bind`` directives, and report
through the bench's own ``fail``, so a run that breaks one ends with ``BENCH FAIL`` like any other. They
start with the bench's ``checking`` flag. A ``bind`` names an RTL module, so a build whose design is a
netlist has nothing for it to attach to and still builds. ``scripts/check_rtl_binds.sh`` builds the
bench with the file in Verilator and runs every bench run of ``design.json``. ``make ci`` runs it on
the base revision, ``make checks`` too, and ``make eco-checks`` runs it on the merge-rule revision's
patched copy (12 runs).

The checks were first placed in ``tb/prach_engine_tb.sv``. The sign-off command's design check then
failed with ``fail bench/inside: 5 places where the bench reaches inside the design``, one for each
``bind``, because its bench may only use the ports. So they moved to a file of their own that
``design.json`` does not list, and the sign-off bench, its netlist runs and its mutant runs are as
before. Even inside the bench they could not have caught a sign-off mutant. The mutant runs build the
bench on ``mutated.v``, a flat ``prach_engine`` in which only the ports and the macro instances keep
their names, with the unmutated top renamed, so ``reset_sync``, ``sync_bit``, ``beam_cmd`` and
``peak_search`` have no instance there.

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

With the RTL checks, the bench and the checks file were built with Verilator 5.046 as above on the
frozen RTL and on four copies outside the repository, each with one mutant written as in the change
column of the sign-off's ``mutants.csv``. For 14, 16 and 19 a parameter on the module kept the change
to the one instance that the draw names. The ten runs of ``design.json`` gave:

================  ======  ======  ======  ======  ======
Run               frozen  14      16      19      22
================  ======  ======  ======  ======  ======
workload          pass    fail    fail    pass    pass
descent           pass    fail    fail    pass    pass
occasions         pass    fail    fail    pass    pass
config            pass    fail    fail    pass    pass
core_reset        pass    fail    fail    pass    pass
beam_reset        pass    fail    fail    fail    pass
resets            pass    fail    fail    fail    pass
backpressure      pass    fail    fail    pass    pass
random, seed 1    pass    fail    fail    fail    pass
random, seed 2    pass    fail    fail    pass    pass
================  ======  ======  ======  ======  ======

Every failure above is the mutant's RTL check message, and no port check fails on any of the four.
Eight more ``random`` seeds (3 to 10) pass on the frozen RTL with the checks. Four faults that are not
in the draw were planted the same way to see the other checks fail. A ``reset_sync`` without the
asynchronous clear gave ``reset low while its pin is asserted`` in ``core_reset``, ``beam_reset``,
``resets`` and both ``random`` runs, on each synchronizer of a pin that the run pulses after its
opening reset, and so on all four. A done synchronizer with no reset
gave ``done synchronizer 1 holds 111 in reset`` (and ``110``, ``100``) in ``resets`` and both
``random`` runs. Dropping
``reserved == 4'd0`` from the search idle gave ``idle 1 with ... 1 places`` in all ten runs, and taking no
place for a pass's last read gave ``read in the compare stages with no pass active and no place
reserved`` or ``0 places reserved for 1 events and returning places`` in all ten, and the search then
stalled in nine of them.

The merge-rule revision, patched by ``eco/apply.sh`` into a fresh folder with the checks file copied in,
passed all twelve of its runs with the checks. ``signoff run --only lock,design,bench,mutants`` on the
work tree then gave ``PASS`` for all four checks, 26 of 30 mutants caught and 20 of 20 in control logic,
with survivors 14, 16, 19 and 22 and every verdict as in R6's sign-off. The sign-off's coverage, gate-level
simulation and the rest were not run.

Weaknesses left open
--------------------

- The RTL checks are not part of sign-off, whose bench may only use the ports. They run in CI and in
  ``make checks`` and ``make eco-checks`` through ``scripts/check_rtl_binds.sh``, which passed on the
  base revision (10 runs, 1 minute 42 seconds) and on the merge-rule revision's patched copy (12
  runs), and failed on the copy with mutant 16 (``reset released after 0 of the three clock edges`` in
  every run).
- The four draws still survive in sign-off, and the mutant check still passes on 26 of 30.
- Check 19 sees the mutant only when the request toggle of buffer 0 is 1 as a beam reset begins. Three
  of the ten runs meet that.
- The bench's ``match_command`` drops a list that may be abandoned after a beam reset on the first
  mismatch, however many of its commands were already sent. A list cut part-way would pass, although
  the interface says such a list goes out whole or not at all. A stricter check catches none of the four
  mutants and was not added.
- No run hands a list over between the core side leaving a beam reset (about 4 ns after release) and
  ``beam_cmd`` leaving it (10 to 13 ns after release), which is the one case where mutant 19 changes a
  port trace.
- Catching 16 or 19 at the ports would need the interface to fix which lists are abandoned in the first
  core cycles after a beam reset, or a minimum start latency for a list. Both would write the
  synchronizer depth into the interface, and neither was done.
