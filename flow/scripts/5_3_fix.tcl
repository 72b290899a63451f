# Timing repair on the routed database of prach_engine
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/clock_lib.tcl
source [file dirname [info script]]/port_registers.tcl

# Extracted parasitics
#
# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own on the routed database. ASAP7 has one set of
# extraction rules, which serves both corners.
set spef $build_dir/5_route.spef
exec env VIEWS_CORNER=SS VIEWS_ODB=$build_dir/5_route.odb VIEWS_SPEF=$spef \
  VIEWS_RCX_RULES=$platform_dir/rcx_patterns.rules \
  openroad -no_init -exit -threads $::env(THREADS) [file dirname [info script]]/views_spef.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
load_stage 5_route.odb {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer
read_spef -corner slow $spef
read_spef -corner fast $spef
reserve_loop_margin
puts "Routed, before repair:"
report_worst_slack -max
report_worst_slack -min
report_loop_slack 5_3_fix_before
reserve_loop_margin

# Cells as routed
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
#
# Setup by sizing only, since the buffering and cloning moves stop on nets
# whose routes the database does not hold as global routes (RSZ-0074). Sizing
# keeps each net as extracted, apart from its pin loads. Then hold at SS and
# FF in the functional mode and in the shift mode. Extraction differs a
# little from the sign-off command's, so both keep a few picoseconds in hand.
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin_ps -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns 100
repair_timing -hold -hold_margin $routed_hold_margin_ps
read_sdc $::env(SDC_SHIFT)
repair_timing -hold -hold_margin $routed_hold_margin_ps
read_sdc $::env(SDC_FUNC)
reserve_loop_margin

# Only new and changed cells move
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] master
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![is_macro $inst]} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the changed cells
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Cells new, resized or moved: $changed; nets routed again: [llength $touched]"
global_connect
global_route -end_incremental -congestion_report_file $report_dir/5_3_fix_congestion.rpt
detailed_route -output_drc $report_dir/5_3_fix_drc.rpt -output_maze $build_dir/maze.log -verbose 1
check_antennas -report_file $report_dir/5_3_fix_antennas.rpt

# Fill, as after the first detailed route
filler_placement [concat {*}[lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
write_stage 5_3_fix
