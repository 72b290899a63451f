# Global routing and repair of prach_engine
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/clock_lib.tcl
source [file dirname [info script]]/port_registers.tcl

set ::clock_tree_built 1
load_stage 4_cts.odb {slow fast}
reserve_loop_margin
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25

# Global routing
pin_access
global_route -congestion_report_file $report_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Global routing, before repair:"
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics
#
# scan_en is released for the electrical repair, as in the tree stage: held
# constant, its nets are skipped, and the clock gates' SE pins that the tree
# stage left within the limit on placement estimates went over it on the
# routed wires (218 pins at 0.469 ns against 0.32 ns in run R4). The slew
# margin is for the detailed route, which no later design repair sees: with
# 10% six scan enable leaves of 58 to 63 clock gate SE pins each, whose slew
# is the wire's own (0.014 ns at the driver, 0.335 ns at the far gate at FF),
# still read up to 0.335 ns at sign-off in run R6, so it is 20%. test_mode is
# released with scan_en, as at placement.
hold_clock_tree 1
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $route_hold_margin_ps -repair_tns 100

# Shift-mode hold, as in the tree stage
read_sdc $::env(SDC_SHIFT)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin_ps
read_sdc $::env(SDC_FUNC)
reserve_loop_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_timing.rpt
hold_clock_tree 0
check_placement -verbose
global_connect
write_stage 5_1_grt

estimate_parasitics -global_routing
report_loop_slack 5_1_grt
puts "Global routing, after repair:"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report_dir/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/5_1_grt_hold.rpt
report_port_register_skew
