Runs
====

Each row is one run of the flow. WNS and TNS are setup at SS (0.63 V, 100 C) with 5% derates and the
clock uncertainty, at the last stage reached: placement estimates and ideal clocks at placement,
propagated clocks from the tree on, global-route parasitics at global route, and the sign-off
command's extracted parasitics where the row says so. Hold is the worst of SS and FF in both modes,
and is not judged before the clock tree. Overflow is the global router's. Area is the standard-cell
area without macros.

===  ===========  ========================  ========  ==========  =====  ========  ===  ===============  =============
Run  Commit       Stage reached             WNS (ps)  TNS (ns)    Hold   Overflow  DRC  Cells            Area (um2)
===  ===========  ========================  ========  ==========  =====  ========  ===  ===============  =============
S1   ddce817 (*)  synthesis, 8 and 4 lanes  -75, -69  -0.61, n/a  n/a    n/a       n/a  66,967 / 58,609  8,535 / 7,422
P0   ddce817 (*)  placement, 8 lanes        -512      -342        n/a    0         n/a  about 64,500     9,650
P1   9697a7d      placement, 4 lanes        -22       -0.165      n/a    0         n/a  63,549           9,076
P2   9697a7d      placement                 -2,059    -27.3       n/a    0         n/a  about 63,600     n/a
C1   9697a7d      clock tree trials         -401      n/a         -127   n/a       n/a  n/a              n/a
R0   6891a92      detailed route, no fill   -12       -0.023      +4.7   0         0    n/a              9,581 (tree)
R1   018b7c4      GDS and sign-off (**)     -18.4     -0.195      -7.5   0         0    61,076 (synth)   9,486
R2   65e8be5      GDS and sign-off (**)     -8.8      -0.048      -1.6   0         0    60,955 (synth)   n/a
R3   65e8be5      route stopped (***)       -12.5     -0.202      +11.2  0         n/a  60,955 (synth)   n/a
L1   0cb5302+     placement, plan form      -13.5     -0.047      n/a    n/a       n/a  58,623 (synth)   n/a
C2   ebbf982      clock tree trials on R3   n/a       n/a         n/a    n/a       n/a  n/a              n/a
E2   0baa8fa+     ECO of R2, placed         -751.5    n/a         +6.5   n/a       n/a  397 added        n/a
R4   1474a1b      GDS and sign-off (**)     -19.8     -0.174      +2.6   0         0    60,955 (synth)   9,612
E3   a2e33c7      ECO, R5 global route      -162.6    n/a         +5.8   n/a       n/a  334 counted      n/a
R5   1ef6088      repair, stopped (****)    -33.0     n/a         -5.8   0         0    60,955 (synth)   n/a
R6   a3ea459      GDS and sign-off (**)     +5.5      0           +3.0   0         0    60,955 (synth)   n/a
E4   59fa8f6      ECO of R6, GDS, sign-off  +5.4      0           -4.7   0         0    398 counted      n/a
E5   a39cb62+     ECO hold stage, sign-off  +5.5      0           +3.0   0         0    399 counted      n/a
R7   70f55da      routed repair, stopped    -18.6     n/a         -2.7   0         0    n/a              n/a
R8   e01cb7b      GDS and sign-off (**)     +7.2      0           +3.4   0         0    60,955 (synth)   9,638
E6   2a3572e (+)  ECO of R8, GDS, sign-off  +7.1      0           +3.4   0         0    400 counted      9,671
F1   61228c8      sign-off of R8 and E6     +7.2      0           +3.4   0         0    60,955 (synth)   9,638
E7   fbb994a      ECO of R8, stopped        n/a       n/a         n/a    n/a       n/a  400 counted      n/a
E8   39a8800      ECO of R8, GDS, sign-off  +7.2      0           +3.4   0         0    400 counted      9,671
F2   1775ca7      sign-off of R8 and E8     +7.2      0           +3.4   0         0    60,955 (synth)   9,638
D1   1775ca7+     power and ir of R8        n/a       n/a         n/a    n/a       n/a  n/a              n/a
D2   1775ca7+     power and ir of E8        n/a       n/a         n/a    n/a       n/a  n/a              n/a
T1   4fd75d3+     routed repair, stopped    n/a       n/a         n/a    n/a       n/a  n/a              n/a
T2   4fd75d3+     routed repair on R8       +27.6     n/a         +4.5   n/a       884  n/a              n/a
F3   b6e0a5a      sign-off of R8, PASS      +7.2      0           +3.4   0         0    60,955 (synth)   9,638
E9   4fd75d3+     ECO of R8, sign-off PASS  +7.2      0           +3.4   0         0    399 counted      9,671
H1   3f524af+     probes on R8's databases  n/a       n/a         -3.3   n/a       n/a  n/a              n/a
G1   3f524af+     detailed route, ended     -11.5     n/a         +6.6   0         n/a  n/a              n/a
R9   fb4a752 (#)  GDS and sign-off (**)     +25.6     0           +1.5   0         0    60,955 (synth)   9,633
E10  fb4a752 (#)  ECO of R9, sign-off PASS  +19.9     0           +1.5   0         0    400 counted      9,665
E11  ca69149      ECO of R9, sign-off PASS  +19.9     0           +1.5   0         0    393 counted      n/a
R10  ca69149      release run, PASS (**)    +29.0     0           +1.6   0         0    60,955 (synth)   9,633
E12  ca69149      ECO of R10, PASS          +17.8     0           +1.5   0         0    373 counted      9,667
R11  ba6f808 (%)  GDS and sign-off, PASS    +25.6     0           +1.5   0         0    60,955 (synth)   9,633
E13  65af010 (%)  ECO of R11, PASS          +19.9     0           +1.5   0         0    393 counted      9,667
===  ===========  ========================  ========  ==========  =====  ========  ===  ===============  =============

(*) S1 and P0 ran on the RTL of the first integration while it was still being edited, so their
netlists match no single commit.

(***) R3's global-route figures include the flow's 120 ps loop margin; the loop itself had +120.2 ps. R3's
detailed routing was killed when memory ran out.

(**) R1's, R2's, R4's, R6's and R8's WNS, TNS and hold are the sign-off command's, on extracted parasitics, and its DRC of 0
counts the markers outside the 16 rules that stock blocks break too (43,821 markers lie in those,
on the 82 windows that the command checked).

E2's WNS is the hypothesis loop's slack at global route before the ECO's repair, on R2's database.
R4's sign-off run counted 116,657 markers in the stock rules.

E4's figures are the sign-off command's recorded run on the ECO revision's database after the
flavour swaps (``7_1_eco_fix.odb``); its routed loop is +105.7 ps. E5's are the sign-off command's
recorded run on the hold stage's database (``7_2_eco_hold.odb``), at a39cb62 with the stale
pending hold row removed (the commit that adds E5's record). R7 ran on branch ``r7``; its
figures are the flow's own extraction of the routed database before its routed repair, which was
stopped. R8 ran from an empty build folder in a fresh clone of commit e01cb7b.

(+) E6 built the merge-rule revision on R8's database in R8's build folder, with the flow stages of
e01cb7b (5354ca5 and 2a3572e change none of their inputs); its figures are the sign-off command's
run at 2a3572e, which failed only on the slew rows that 61228c8 lists as pending. F1 reran both
sign-off configurations and the checks at 61228c8 on R8's and E6's databases and rebuilt nothing;
its row gives the base revision, and its merge-rule figures equal E6's.

E7 and E8 built the merge-rule revision again on R8's database in the same folder, with the ECO
stage of commits fbb994a and 39a8800. E7 was stopped in the ECO stage's detailed route, after its
placement counted 400 cells before the fix stage. E8's figures are its sign-off run's, which failed
only on the stale pending slew row that 1775ca7 removes.
F2 reran both sign-off configurations and the checks at 1775ca7 on R8's and E8's databases and
rebuilt nothing; its row gives the base revision, and its merge-rule figures equal E8's.
D1 and D2 ran ``signoff run --only power,ir`` at commit 1775ca7 with the limits corrected after
release 1.1 (no ``macro_mw`` entry for the beam lists and the codebook) on R8's and E8's databases.
F3 is a recorded sign-off run at b6e0a5a on R8's final database. E9 rebuilt the merge-rule revision
on it with the ECO scripts of 8e840b0, and its figures are its recorded sign-off run's.
T1 and T2 reran the routed repair on R8's routed database with an incremental route of the changed
nets (T2 with flavour swaps first); T2's figures are its own extraction, and its DRC column is the
router's count of violations left.

E3's WNS is the loop's slack at the end of trial F, the one E3 trial that ran to its end (see its
record). (****) R5's row gives the routed, extracted figures before its routed repair.

P2 is a rebuild whose placement left ``scan_en`` on one net of 10,000 loads (see the record of R0
and R1). C1's figures are before timing repair. R0 shows global-route figures; R0 stopped in
filler placement after detailed routing.

Records:

- *Run S1: trial synthesis and the number of lanes*
- *Run P0 and P1: first placements*
- *Run C1: clock tree trials*
- *Runs R0 and R1: first passes through the clock tree and routing*
- *Project checks seen to fail*
- *Run L1: the plan form of the hypothesis loop*
- *Runs R2 and R3: closure of R1's misses*
- *Trials C2: port registers and the tree's last levels*
- *Run E2: merge-rule ECO with proved cone ends*
- *Run R4: full flow from a clean checkout, with the routed repair*
- *Run E3: merge-rule ECO within the cell limit*
- *Run R5: routed repair in rounds, scan enable repair at global route*
- *Run R6: routed repair with every signal net routed again*
- *Surviving mutants of the base design*
- *Run E4: merge-rule ECO on run R6's final database*
- *Run E5: hold stage on the routed ECO database*
- *Run R7: test_mode buffered before placement (trial, stopped)*
- *Run R8: full run with test_mode buffered and the loop registers' hold uncertainty kept*
- *Run E6: merge-rule ECO on run R8's final database*
- *Run F1: release sign-off of both revisions*
- *Runs E7 and E8: scan splice and slew of the merge-rule ECO*
- *Run F2: release sign-off with the merge-rule revision of run E8*
- *Runs D1 and D2: power and static drop on the corrected limits*
- *Trials T1 to T3: a routed repair that routes only what it changes, and sign-off beside the ECO*
- *Runs F3 and E9: the first SIGNOFF PASS, on R8's database with the corrected limits*
- *Probes H1 and trial G1: why hold misses after routing, a hold repair by flavour, and a layer adjustment*
- *Run R9: full run from an empty build folder with a routed repair that routes nothing*
- *Run E11: the merge-rule ECO on R9's base with the count kept for the routed loop*
- *Run R10: the release run of release 1.2, with its merge-rule revision E12*
- *Runs R11 and E13: every check of both revisions, on a rebuild of the release stages*

H1 are scratch sessions on R8's routed and global-route databases and on R9's databases; the hold
figure is R8's routed hold before its repair. G1 is a global-router layer adjustment on R8's stages
up to the clock tree; its figures are at the end of global routing, and the machine's restart ended
it in detailed routing. (#) R9 started from an empty build folder at commit 29390b4; its routed
repair was run again after each of four fixes, the last at fb4a752, and the earlier stages read no
file that those fixes change (record of run R9). E10 is the merge-rule revision built in the same
run; it passes sign-off but its routed loop is +98.9 ps, under the +100 ps goal. E11 is the ECO again
on R9's base at commit ca69149, which keeps the cell limit for the routed loop swaps (+105.6 ps
routed, 393 cells counted; record *Run E11: the merge-rule ECO on R9's base with the count kept
for the routed loop*). R10 and E12 are the release run of release 1.2: one ``make signoff`` from an
empty build folder at commit ca69149, both revisions signed off (record *Run R10: the release run of
release 1.2, with its merge-rule revision E12*). (%) R11 built the base stages from an empty build
folder at commit ba6f808, and its sign-off run, its merge-rule revision E13 and every check of both
revisions ran at 65af010, which changes no input of a base stage. Both repeat R9 and E11 (record
*Runs R11 and E13: every check of both revisions, on a rebuild of the release stages*).
