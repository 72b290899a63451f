# Threshold-voltage swaps on the routed ECO database of prach_engine
#
# A swap between the R, L and SL flavours of a cell keeps its footprint and
# pins, so every wire stays as routed and the extraction stays valid. Cells
# that the ECO already added, resized or moved are free; any other swap
# counts against the ECO's cell limit.
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/clock_lib.tcl

set eco_limit $::env(ECO_LIMIT)
set loop_goal_ps 105.0
set max_rounds 40

# Routed ECO database
set ::clock_tree_built 1
read_timing_libraries {slow fast}
read_db $build_dir/7_eco.odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Extracted parasitics
#
# They are read again after each batch of swaps, because replace_cell drops
# the parasitics of the nets on the cell's pins.
set spef $build_dir/7_1_eco_fix.spef
exec env VIEWS_CORNER=SS VIEWS_ODB=$build_dir/7_eco.odb VIEWS_SPEF=$spef \
  VIEWS_RCX_RULES=$platform_dir/rcx_patterns.rules \
  openroad -no_init -exit -threads $::env(THREADS) [file dirname [info script]]/views_spef.tcl >@ stdout 2>@ stderr

proc read_parasitics {} {
  read_spef -corner slow $::spef
  read_spef -corner fast $::spef
}
read_parasitics

# Cells that the ECO changed
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_ODB)
set base_cells [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set changed [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne [list $master {*}[$inst getLocation]]} {
    dict set changed $name 1
  }
}
set budget [expr {$eco_limit - [dict size $changed]}]
puts "ECO cells changed before the swaps: [dict size $changed] (limit $eco_limit)"

# Clock tree cells never change
set clock_cells [dict create]
foreach cell [clock_tree_cells] {
  dict set clock_cells [$cell getName] 1
}

proc flavour_master {inst flavour} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> stem current] || $current eq $flavour} {
    return ""
  }
  set twin [$::db findMaster ${stem}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    return ""
  }
  return [$twin getName]
}

# A swap of a cell that the ECO left alone takes one from the budget
set swaps {}
proc swap_cell {inst master} {
  set name [$inst getName]
  if {![dict exists $::changed $name]} {
    if {$::budget <= 0} {
      return 0
    }
    incr ::budget -1
    dict set ::changed $name 1
  }
  lappend ::swaps [list $name [[$inst getMaster] getName] $master]
  replace_master $name $master
  return 1
}

proc replace_master {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# Cells on a path with the delay of each, clock tree aside
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
    if {$inst ne "NULL" && ![dict exists $::clock_cells [$inst getName]]} {
      set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
      if {[dict exists $cells $inst]} {
        set delay [expr {max($delay, [dict get $cells $inst])}]
      }
      dict set cells $inst $delay
    }
    set previous $arrival
  }
  return $cells
}

proc worst_loop_path {} {
  return [lindex [find_timing_paths -to [hyp_loop_registers] -path_delay max] 0]
}

proc slack_ps {path} {
  return [get_property $path slack]
}

proc worst_hold_ps {} {
  set slacks [list [sta::worst_slack_cmd min]]
  read_sdc $::env(SDC_SHIFT)
  lappend slacks [sta::worst_slack_cmd min]
  read_sdc $::env(SDC_FUNC)
  return [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]
}

# Before
set loop_before [slack_ps [worst_loop_path]]
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [worst_hold_ps]
report_check_types -max_slew -violators > $report_dir/7_1_eco_fix_slew_before.rpt
puts [format "Before the swaps: loop %.1f ps, setup %.1f ps, hold %.1f ps" $loop_before $setup_before $hold_before]

# Loop
#
# The free cells on the worst loop path go to SL together. A path with none
# left gives up its slowest cell that the ECO left alone, one at a time.
for {set round 1} {$round <= $max_rounds} {incr round} {
  set path [worst_loop_path]
  set slack [slack_ps $path]
  if {$slack >= $loop_goal_ps} {
    break
  }
  set free {}
  set held {}
  dict for {inst delay} [path_cells $path] {
    set master [flavour_master $inst SL]
    if {$master eq ""} {
      continue
    }
    if {[dict exists $changed [$inst getName]]} {
      lappend free [list $inst $master]
    } else {
      lappend held [list $delay $inst $master]
    }
  }
  set count 0
  foreach pair $free {
    incr count [swap_cell {*}$pair]
  }
  if {$count == 0 && [llength $held] > 0} {
    lassign [lindex [lsort -real -decreasing -index 0 $held] 0] delay inst master
    incr count [swap_cell $inst $master]
  }
  if {$count == 0} {
    puts [format "Loop round %d: %.1f ps and no cell left to swap (budget %d)" $round $slack $budget]
    break
  }
  read_parasitics
  puts [format "Loop round %d: %.1f ps before, %d cells to SL, budget %d" $round $slack $count $budget]
}

# Slew
#
# Drivers of pins over the slew limit go to SL, which drives harder.
set drivers {}
foreach line [split [read [open $report_dir/7_1_eco_fix_slew_before.rpt]] \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    puts "Slew: $pin_name is driven by a port"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {$inst ni $drivers && ![dict exists $clock_cells [$inst getName]]} {
    lappend drivers $inst
  }
}
set count 0
foreach inst $drivers {
  set master [flavour_master $inst SL]
  if {$master eq ""} {
    puts "Slew: [$inst getName] ([[$inst getMaster] getName]) has no faster flavour"
  } elseif {![swap_cell $inst $master]} {
    puts "Slew: no budget left for [$inst getName]"
  } else {
    incr count
  }
}
read_parasitics
puts "Slew: [llength $drivers] drivers, $count to SL, budget $budget"

# Hold
#
# A swap on a path that now misses hold goes back.
set reverted 0
foreach mode {func shift} {
  read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    foreach inst [dict keys [path_cells $path]] {
      set index [lsearch -index 0 $swaps [$inst getName]]
      if {$index < 0} {
        continue
      }
      lassign [lindex $swaps $index] name old new
      if {[[$inst getMaster] getName] eq $new} {
        replace_master $name $old
        incr reverted
        puts "Hold: $name back to $old ([get_full_name [get_property $path endpoint]])"
      }
    }
  }
}
read_sdc $::env(SDC_FUNC)
read_parasitics

# After
set loop_after [slack_ps [worst_loop_path]]
set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_after [worst_hold_ps]
report_check_types -max_slew -violators > $report_dir/7_1_eco_fix_slew_after.rpt
report_loop_slack 7_1_eco_fix
set kept [expr {[llength $swaps] - $reverted}]
puts [format "After the swaps: loop %.1f ps, setup %.1f ps, hold %.1f ps" $loop_after $setup_after $hold_after]
puts "Swaps: $kept kept, $reverted taken back; ECO cells changed: [expr {$eco_limit - $budget}] (limit $eco_limit)"
set file [open $report_dir/7_1_eco_fix_swaps.rpt w]
foreach swap $swaps {
  puts $file [join $swap " "]
}
close $file

# Outputs
write_db $build_dir/7_1_eco_fix.odb
write_def $build_dir/7_1_eco_fix.def
write_verilog $build_dir/7_1_eco_fix.v

# Layout stream, as the ECO stage writes it
set lyt $build_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}[concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] \
  --reference-dir $build_dir >@ stdout 2>@ stderr
set gds_files [lmap vt {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
file delete $build_dir/7_1_eco_fix.gds
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz -rd design_name=$design \
  -rd in_def=$build_dir/7_1_eco_fix.def -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=$build_dir/7_1_eco_fix.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build_dir/7_1_eco_fix.gds]} {
  utl::error FLW 81 "no layout stream written"
}
