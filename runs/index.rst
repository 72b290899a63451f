Runs
====

Each row is one run of the flow. WNS and TNS are setup at SS (0.63 V, 100 C) with 5% derates and the
clock uncertainty, from the placement estimate of parasitics and ideal clocks; hold is not judged
before the clock tree. Overflow is the global router's estimate at the end of placement. Area is the
standard-cell area without macros.

===  ===========  ========================  ========  ==========  ====  ========  ===  ===============  =============
Run  Commit       Stage reached             WNS (ps)  TNS (ns)    Hold  Overflow  DRC  Cells            Area (um2)
===  ===========  ========================  ========  ==========  ====  ========  ===  ===============  =============
S1   ddce817 (*)  synthesis, 8 and 4 lanes  -75, -69  -0.61, n/a  n/a   n/a       n/a  66,967 / 58,609  8,535 / 7,422
P0   ddce817 (*)  placement, 8 lanes        -512      -342        n/a   0         n/a  about 64,500     9,650
P1   9697a7d      placement, 4 lanes        -22       -0.165      n/a   0         n/a  63,549           9,076
===  ===========  ========================  ========  ==========  ====  ========  ===  ===============  =============

(*) S1 and P0 ran on the RTL of the first integration while it was still being edited, so their
netlists match no single commit.

Records:

- *Run S1: trial synthesis and the number of lanes*
- *Run P0 and P1: first placements*
- *Project checks seen to fail*
