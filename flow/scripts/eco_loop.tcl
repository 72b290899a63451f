# Hypothesis loop slack and the slack through ECO cells, on a routed database
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/clock_lib.tcl

set ::clock_tree_built 1
read_timing_libraries {slow fast}
read_db $::env(LOOP_ODB)
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer

# Parasitics from the database's global-route guides, as the final stage reports them
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_loop_slack $::env(LOOP_STAGE)
set entries [get_cells $hyp_entry_pattern]
set path [lindex [find_timing_paths -from $entries -to $entries -path_delay max] 0]
puts [format "Entry-to-entry loop slack (%s, %d entry flops): %.1f ps" $::env(LOOP_STAGE) [llength $entries] [get_property $path slack]]

# Paths through the cells that the ECO added
set eco_cells [get_cells -quiet eco_cell_*]
if {[llength $eco_cells] > 0} {
  set pins [get_pins -of_objects $eco_cells -filter "direction == output"]
  foreach {kind label} {max setup min hold} {
    set path [lindex [find_timing_paths -through $pins -path_delay $kind] 0]
    puts [format "ECO cells (%d): worst %s slack %.1f ps" [llength $eco_cells] $label [get_property $path slack]]
  }
  report_checks -through $pins -path_delay max -format full_clock_expanded -digits 1 > $report_dir/$::env(LOOP_STAGE)_eco_setup.rpt
  report_checks -through $pins -path_delay min -format full_clock_expanded -digits 1 > $report_dir/$::env(LOOP_STAGE)_eco_hold.rpt
}
