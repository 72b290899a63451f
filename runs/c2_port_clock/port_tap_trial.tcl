# Trial C2: port clock taps, port registers against the mean
source $::env(FLOW_SCRIPTS)/lib.tcl
source $::env(FLOW_SCRIPTS)/clock_lib.tcl
source $::env(FLOW_SCRIPTS)/port_registers.tcl
source [file dirname [info script]]/port_taps.tcl
set ::clock_tree_built 1
load_stage $::env(ODB) {slow fast}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc summary {} {
  set offs [port_register_offsets core_clk slow]
  set worst 0; set over 0
  dict for {p o} $offs { if {abs($o) > abs($worst)} {set worst $o}; if {abs($o) > 50} {incr over} }
  puts [format "port registers %d: worst %+.1f, %d over 50" [dict size $offs] $worst $over]
}
summary; puts "offsets: [dict size [port_register_offsets core_clk slow]]"
report_port_register_skew
add_port_clock_taps core_clk $::env(LIMIT) 30
summary
add_port_clock_taps core_clk $::env(LIMIT) 30
summary; puts "offsets: [dict size [port_register_offsets core_clk slow]]"
report_port_register_skew
report_clock_balance
