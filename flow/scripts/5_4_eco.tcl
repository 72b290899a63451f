# Slew repair of the test inputs on the routed database of prach_engine
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/clock_lib.tcl
source [file dirname [info script]]/eco_lib.tcl

set ::clock_tree_built 1
load_stage 5_3_fix.odb {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer
set block [ord::get_db_block]

# Extracted parasitics, in a session of their own as in the routed repair
exec env VIEWS_CORNER=SS VIEWS_ODB=$build_dir/5_3_fix.odb VIEWS_SPEF=$build_dir/5_4_eco.spef \
  VIEWS_RCX_RULES=$platform_dir/rcx_patterns.rules \
  openroad -no_init -exit -threads $::env(THREADS) [file dirname [info script]]/views_spef.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/5_4_eco.spef
read_spef -corner fast $build_dir/5_4_eco.spef

# Slew
#
# Every stage holds test_mode, and the routed repair holds scan_en, so the
# test_mode port net was never buffered and the last scan_en leaves were
# sized on estimates. On run R6's routed database 12 pins on those nets were
# 2 to 8 ps over the slew limit. They are repaired here with both inputs
# released, and only the nets that change are routed again.
unset_case_analysis [get_ports {scan_en test_mode}]
puts "Before the repair:"
report_check_types -max_slew -max_capacitance -violators
hold_clock_tree 1
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin 10
puts "After the repair, on the changed nets' estimates:"
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  lappend changed $name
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
puts "Cells new, resized or moved: [llength $changed] ([join $changed {, }]); nets routed again: [llength $touched]"
global_connect
global_route -end_incremental -congestion_report_file $report_dir/5_4_eco_congestion.rpt
eco_detailed_route $report_dir/5_4_eco_drc.rpt $build_dir/5_4_eco_drt.log
hold_clock_tree 0
check_antennas -report_file $report_dir/5_4_eco_antennas.rpt

# Fill
filler_placement [concat {*}[lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
write_stage 5_4_eco
