# Trial C2: tree buffers moved to the centre of their sinks, port registers against the mean
source $::env(FLOW_SCRIPTS)/lib.tcl
source $::env(FLOW_SCRIPTS)/clock_lib.tcl
source $::env(FLOW_SCRIPTS)/port_registers.tcl
set ::clock_tree_built 1
load_stage $::env(ODB) {slow}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc port_dev {} {
  set mean [mean_clock_arrival core_clk]
  set worst 0; set over 0; set n 0
  foreach pin [port_register_clock_pins] {
    if {[clock_source $pin] ne "core_clk"} continue
    incr n
    set a [expr {([arrival $pin max]+[arrival $pin min])/2.0 - $mean}]
    if {abs($a) > abs($worst)} {set worst $a}
    if {abs($a) > 50} {incr over}
  }
  puts [format "port registers %d: worst %+.1f ps, %d over 50, mean %.1f" $n $worst $over $mean]
}
report_clock_balance
port_dev
set block [ord::get_db_block]
# Last two levels, or every level with ALL_LEVELS=1
set pattern [expr {[info exists ::env(ALL_LEVELS)] && $::env(ALL_LEVELS) ? {^clkbuf_} : {^clkbuf_(6_|leaf_)}}]
set moved 0
# bottom-up: leaf-most first (process until stable, two passes)
foreach pass {1 2} {
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]]} continue
  set out [output_iterm $inst]
  set net [$out getNet]
  set sinks {}
  foreach it [$net getITerms] { if {[$it isInputSignal]} { lappend sinks $it } }
  if {![llength $sinks]} continue
  lassign [group_centre $sinks] cx cy
  lassign [$inst getLocation] x y
  set d [um [expr {abs($cx-$x)+abs($cy-$y)}]]
  if {$d > $::env(PULL_UM)} {
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
  }
}
detailed_placement
}
puts "moved $moved buffers"
estimate_parasitics -placement
report_clock_balance
port_dev
