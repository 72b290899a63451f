# Clock trees and post-tree repair of prach_engine
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/clock_lib.tcl
source [file dirname [info script]]/port_registers.tcl

load_stage 3_place.odb {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25
set_wire_rc -clock -layer $clock_bottom_layer

# Macro clock pins
#
# The tree builder would put the 23 macro clock pins on a macro tree of their
# own, clocked far from the registers around them. They come off now and are
# hung on the register tree once it is built.
set macro_clocks [detach_macro_clocks]
puts "Macro clock pins detached: [llength $macro_clocks]"

# Clock gates
#
# Left to the tree builder, a gate with hundreds of registers gets a subtree
# of its own and its clock pin sits high in the tree, so its enable loses the
# subtree's latency (312 ps at SS in trial CTS-1). Instead each gate is cloned
# down to a leaf cluster and drives it directly as ICGx4, since an ICGx1
# output breaks the clock slew limit, and its clock pin is a sink of the tree.
lassign [split_clock_gates $clock_gate_master $clock_gate_fanout $clock_gate_diameter_um] gates clones
puts "Clock gates: $gates, $clones clones added, at most $clock_gate_fanout registers within $clock_gate_diameter_um um each"
detailed_placement

# Trees
#
# One BUFx12 trunk and leaf buffer for both clocks, RVT like the flops. Only
# the clock ports' nets get a tree, so the gated nets stay as they are. The
# builder would otherwise put the clock gates on a tree of their own, about
# 80 ps ahead of the registers, and delay the registers to match.
clock_tree_synthesis -clk_nets {core_clk beam_clk} -no_insertion_delay -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
pull_leaf_tree_buffers $tree_pull_um
estimate_parasitics -placement
puts "Before leaf stages:"
report_clock_balance

add_leaf_stages {core_clk beam_clk} $clock_gate_fanout $clock_gate_diameter_um
puts "After leaf stages:"
report_clock_balance
report_port_register_skew

# Macro clocks on the register tree
#
# Each macro clock pin joins the tree net whose arrival is nearest to the
# mean clock arrival of the registers that drive the macro's inputs, less the
# early offset. The macro inputs need 50 ps of hold, and an early macro clock
# gives it without delay buffers.
hang_macro_clocks $macro_clocks $macro_clock_early_ps
estimate_parasitics -placement
report_macro_clock_offsets $macro_clocks $report_dir/4_cts_macro_clocks.rpt

# Constraints with the tree built
#
# Port budgets count from the mean arrival at the registers, which the SDC
# measures only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
reserve_loop_margin
detailed_placement
estimate_parasitics -placement
puts "Before repair:"
report_worst_slack -max
report_worst_slack -min

# Repair at SS and FF, functional mode
#
# The clock gate clones take their test enable from the scan_en tree that
# placement built, so scan_en is released again for the electrical repair.
# Held, its nets are constant and are skipped (1.9 ns of slew on the clones'
# SE pins in run R2). test_mode is released with it, as at placement.
hold_clock_tree 1
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -hold -hold_margin $hold_margin_ps -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Hold repair in shift mode
#
# The functional SDC holds scan_en low, so the scan-in paths get their hold
# repair here, against the shift SDC. Setup is repaired in the functional
# mode only, and checked again below.
read_sdc $::env(SDC_SHIFT)
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps
read_sdc $::env(SDC_FUNC)
reserve_loop_margin
detailed_placement
optimize_mirroring
hold_clock_tree 0
check_placement -verbose
global_connect
write_stage 4_cts

# Reports
estimate_parasitics -placement
report_loop_slack 4_cts
report_utilization "clock tree"
report_clock_skew
report_clock_latency -clock core_clk > $report_dir/4_cts_latency.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/4_cts_hold.rpt

exec env QT_QPA_PLATFORM=offscreen IMAGE_DB=[file normalize $build_dir/4_cts.odb] \
  IMAGE_PNG=[file normalize $report_dir/4_cts.png] \
  openroad -no_init -no_splash -gui [file dirname [info script]]/layout_image.tcl >@ stdout 2>@ stderr
