# Repair and detailed placement of prach_engine
source [file dirname [info script]]/lib.tcl

load_stage 3_1_global_place.odb slow
reserve_loop_margin
set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25

# Electrical repair at SS
#
# The SDC holds scan_en low, and with it held the port buffers and the
# electrical repair leave its 10,000 scan enable pins on one net, whose slew
# then reaches the data paths through the gates that it meets (2.4 ns on a
# bank chip enable in run P2). It is released for the electrical repair so
# that it gets a buffer tree. test_mode is released with it: buffer_ports
# skips an input under case analysis, and held, the test_mode port net kept
# its 189 um from the south pin unbuffered to the end (0.328 ns of slew at SS
# against 0.32 ns in run R6).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Timing repair at SS
repair_timing -setup
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage 3_place

# Reports
estimate_parasitics -placement
report_loop_slack 3_place
report_utilization placement
report_band_density placement
report_tns
report_wns
report_worst_slack -max

# Layout picture
exec env QT_QPA_PLATFORM=offscreen IMAGE_DB=[file normalize $build_dir/3_place.odb] \
  IMAGE_PNG=[file normalize $report_dir/3_place.png] \
  openroad -no_init -no_splash -gui [file dirname [info script]]/layout_image.tcl >@ stdout 2>@ stderr

# Congestion estimate, not kept in the database
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt
