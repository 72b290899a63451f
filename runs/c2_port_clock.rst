Trials C2: port registers and the tree's last levels
=====================================================

The port registers must sit within 50 ps of the mean clock arrival of all registers, and in runs R1
to R3 they did not (76 ps at SS in R2's sign-off run, the profile input registers at the west edge).
Two attempts had failed before these trials: moving the clock input of each late port-register gate
to an earlier tree net (record of R2 and R3), and other diameters for the gate clones. C2 traced the
late registers' clock paths on run R3's tree database (``4_cts.odb``) and tried two fixes there. All
figures are at SS on placement estimates, as the sign-off SDC's mean measures them (midway between
early and late arrival), with ``runs/c2_port_clock/leaf_pull_trial.tcl`` and
``runs/c2_port_clock/port_tap_trial.tcl`` (``FLOW_SCRIPTS=flow/scripts BUILD_DIR=<R3 flow folder>
ODB=4_cts.odb``, with ``PULL_UM``, ``ALL_LEVELS`` or ``LIMIT`` set as in the table). Placement estimates are harsher
than extraction here: the same database counts 229 port registers over 50 ps, where R2's sign-off run
counted 34.

Cause
-----

A west-edge gate clone and an east-side one, traced from the root::

  u_prof_ingress.u_in0_gate.icg_clone_2            (x 3 um)
    clkbuf_leaf_0_core_clk    at (  3.7,  26.7)  out 605.1 ps
    clkbuf_6_1__f_core_clk    at ( 86.8,  13.0)  out 447.1 ps -> leaf input 518.7 ps, 96.9 um away
    clkbuf_5_0_0_core_clk     at ( 86.8,  34.6)  out 406.1 ps
  u_refine_core.u_report_unit.u_out_gate.icg_clone_8   (x 145 um)
    clkbuf_leaf_388_core_clk  at (147.4,  58.0)  out 482.2 ps
    clkbuf_6_20__f_core_clk   at (148.1,  59.7)  out 439.8 ps -> leaf input 440.7 ps, 2.3 um away

The last H-tree level's branch point for the west leaves lies on the bank array, and the builder moved
its buffer into the central channel at x = 86.8 um. Its output then runs 97 um to the leaves with
seven leaf buffers on it, 71 ps of wire and a slow edge that makes the leaf stage 86 ps.

Results
-------

=======================================================  ========  ==============  ==========
Trial                                                    Mean      Worst port      Over 50 ps
=======================================================  ========  ==============  ==========
R3 tree database as built                                517.4     +95.4           229
Last two levels moved to their sinks (over 25 um; 10)    516.6     +62.3           146
Every tree level moved to its sinks (over 30 um; 18)     568.4     +64.0           178
Every tree level moved to its sinks (over 15 um; 45)     571.8     +70.5           163
Port clock taps, one round (10 taps for 27 gates)        536.2     +105.8          79
Port clock taps, two rounds (14 taps)                    n/a       +115.1          96
=======================================================  ========  ==============  ==========

Moving every level puts long wires on the upper levels and delays the whole tree by 50 ps. A port
clock tap (``runs/c2_port_clock/port_taps.tcl``) is a tree buffer of its own for each group of late
port-register gates, fed from the tree net one or more levels up that brings the group nearest the
mean. The taps brought the profile registers in, but their input wires loaded the upper levels, the
mean moved 19 ps later and the report unit's registers, which had been early, went over. A second
round did not converge.

The flow took the first fix: after the tree is built, each buffer of the two lowest levels that sits
more than 25 um from the centre of its sinks moves there (``pull_leaf_tree_buffers`` in
``flow/scripts/clock_lib.tcl``). Run R4 moved 12 buffers; its tree stage reports the worst port
register at +75.9 ps against R3's +91.7 ps on the flow's own measure (late arrival against the mean).
The taps are kept here as the trial's script and are not in the flow.
