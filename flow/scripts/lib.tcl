# Shared settings and procedures of the prach_engine flow

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Routing layers
#
# Signals may use M1 to M7, but M1 is left to pin access in global routing.
set signal_top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
set signal_bottom_layer M2
set clock_bottom_layer M4

# Registers of the 16 active hypothesis entries
set hyp_entry_pattern {*hyp_table.g_entry*.u_entry.*}

# Registers of the hypothesis loop: the sixteen entries and the table's
# registers of the match and update (the registered comparisons and the
# detection, the per-entry history, the free entries and the stored fields).
# Every path into one of them belongs to the loop.
set hyp_loop_patterns {*hyp_table.g_entry*.u_entry.*_reg *hyp_table.det_*_reg *hyp_table.use_*_reg
  *hyp_table.took*_reg *hyp_table.first_free_q*_reg *hyp_table.second_free_q*_reg
  *hyp_table.allocated_q_reg *hyp_table.store_*_reg}

set macro_masters {fakeram_256x64 fakeram7_64x28 fakeregfile_64x64}
set macro_halo 2.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc read_physical_libraries {} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Liberty by corner, from the lists that the Makefile exports
proc read_timing_libraries {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  set variables [dict create slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([dict get $variables $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they get the extraction rules' values.
proc load_stage {odb corners} {
  global build_dir dont_use_cells platform_dir
  read_timing_libraries $corners
  read_db $build_dir/$odb
  read_sdc $::env(SDC_FUNC)
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_dont_use $dont_use_cells
}

proc um {value} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$value / double($units)}]
}

proc dbu {value} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($value * $units)}]
}

# Macros by role
#
# Bank n of the plan is row r of bank group g in bank_ctrl, n = 4g + r, so it
# sits in column g and row r of the array. The other two 256x64 macros hold
# the hypothesis records.
proc macro_roles {} {
  set roles [dict create banks {} records {} lists {} codebook {}]
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
      fakeram_256x64 {
        if {[regexp {bank.*g_group\\?\[([0-9]+)\\?\].*g_row\\?\[([0-9]+)\\?\]} $name -> group row]} {
          lappend banks [list [expr {4 * $group + $row}] $inst]
        } elseif {[string match *bank* $name]} {
          utl::error FLW 1 "cannot find the group and row of bank $name"
        } else {
          dict lappend roles records $inst
        }
      }
      fakeregfile_64x64 { dict lappend roles lists $inst }
      fakeram7_64x28 { dict lappend roles codebook $inst }
    }
  }
  dict set roles banks [lmap item [lsort -integer -index 0 $banks] {lindex $item 1}]
  dict set roles records [lsort -command compare_inst_names [dict get $roles records]]
  dict set roles lists [lsort -command compare_inst_names [dict get $roles lists]]
  foreach {role count} {banks 16 records 2 lists 2 codebook 1} {
    if {[llength [dict get $roles $role]] != $count} {
      utl::error FLW 2 "expected $count $role macros, found [llength [dict get $roles $role]]"
    }
  }
  return $roles
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Band rectangles in um, derived from the placed macros
proc floorplan_bands {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_xl [um [$core xMin]]
  set core_yl [um [$core yMin]]
  set core_xh [um [$core xMax]]
  set core_yh [um [$core yMax]]
  set roles [macro_roles]

  set columns {}
  foreach column {0 1 2 3} {
    set xl 1e9
    set xh -1e9
    set yl 1e9
    set yh -1e9
    foreach row {0 1 2 3} {
      set box [[lindex [dict get $roles banks] [expr {4 * $column + $row}]] getBBox]
      set xl [expr {min($xl, [um [$box xMin]])}]
      set xh [expr {max($xh, [um [$box xMax]])}]
      set yl [expr {min($yl, [um [$box yMin]])}]
      set yh [expr {max($yh, [um [$box yMax]])}]
    }
    lappend columns [list $xl $yl $xh $yh]
  }
  lassign [lindex $columns 0] array_xl array_yl
  lassign [lindex $columns 3] - - array_xh array_yh
  set records_xl 1e9
  set records_yl 1e9
  foreach inst [dict get $roles records] {
    set records_xl [expr {min($records_xl, [um [[$inst getBBox] xMin]])}]
    set records_yl [expr {min($records_yl, [um [[$inst getBBox] yMin]])}]
  }

  return [list \
    west      [list $core_xl $array_yl $array_xl $array_yh] \
    channel_a [list [lindex $columns 0 2] $array_yl [lindex $columns 1 0] $array_yh] \
    centre    [list [lindex $columns 1 2] $array_yl [lindex $columns 2 0] $array_yh] \
    channel_b [list [lindex $columns 2 2] $array_yl [lindex $columns 3 0] $array_yh] \
    north     [list $core_xl $array_yh $array_xh $core_yh] \
    south     [list $core_xl $core_yl $array_xh $array_yl] \
    hyp       [list $array_xh $records_yl $records_xl $core_yh] \
    east      [list $array_xh $core_yl $core_xh $records_yl]]
}

# Placeable area of a rectangle, from the rows left after cutting around macros
proc row_area_in {rect} {
  lassign $rect xl yl xh yh
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set overlap_x [expr {min($xh, [um [$box xMax]]) - max($xl, [um [$box xMin]])}]
    set overlap_y [expr {min($yh, [um [$box yMax]]) - max($yl, [um [$box yMin]])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set area [expr {$area + $overlap_x * $overlap_y}]
    }
  }
  return $area
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Units expected in each band, by words of their instance paths
set band_units {
  west      {lane ingress}
  channel_a {bank}
  centre    {}
  channel_b {bank}
  north     {sched beam_cmd cfg}
  south     {}
  hyp       {hyp descent}
  east      {noise peak search report}
}

# Band densities: by placement once cells are placed, else by the units
# planned for each band, with the bank logic shared between the channels.
# Before placement only cells whose names keep their unit count, which in a
# flat netlist is mostly the registers.
proc report_band_density {title} {
  global band_units
  set bands [floorplan_bands]
  set placed [dict create]
  set planned [dict create]
  set any_placed 0
  set unassigned 0.0
  foreach band [dict keys $bands] {
    dict set placed $band 0.0
    dict set planned $band 0.0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set area [inst_area $inst]
    if {[$inst isPlaced]} {
      if {[[$inst getMaster] getType] eq "CORE"} {
        set any_placed 1
      }
      set box [$inst getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict for {band rect} $bands {
        lassign $rect xl yl xh yh
        if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} {
          dict set placed $band [expr {[dict get $placed $band] + $area}]
          break
        }
      }
    }
    set name [string tolower [$inst getName]]
    set owners {}
    dict for {band words} $band_units {
      foreach word $words {
        if {[string first $word $name] >= 0} {
          lappend owners $band
          break
        }
      }
    }
    foreach band $owners {
      dict set planned $band [expr {[dict get $planned $band] + $area / [llength $owners]}]
    }
    if {[llength $owners] == 0} {
      set unassigned [expr {$unassigned + $area}]
    }
  }
  set source [expr {$any_placed ? "placed" : "planned"}]
  puts "Band density ($title, $source cells)"
  puts [format "  %-10s %9s %9s %9s %8s" band x_um y_um free_um2 density]
  set result {}
  dict for {band rect} $bands {
    lassign $rect xl yl xh yh
    set free [row_area_in $rect]
    set cells [dict get [expr {$any_placed ? $placed : $planned}] $band]
    set density [expr {$free > 0 ? 100.0 * $cells / $free : 0.0}]
    puts [format "  %-10s %9s %9s %9.0f %7.1f%%" $band [format %.1f-%.1f $xl $xh] [format %.1f-%.1f $yl $yh] $free $density]
    lappend result $band $density
  }
  if {!$any_placed} {
    puts [format "  %.0f um2 of cells carry no unit name and are not in the figures above" $unassigned]
  }
  return $result
}

# Utilization as the plan defines it: cells and macros over the core
proc report_utilization {title} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [inst_area $inst]}]
    } else {
      set cell_area [expr {$cell_area + [inst_area $inst]}]
    }
  }
  set free [row_area_in [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]]
  puts [format "Utilization (%s): %.1f%% of %.0f um2 core (cells %.0f um2, macros %.0f um2), cells fill %.1f%% of the %.0f um2 of rows" \
    $title [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area $cell_area $macro_area \
    [expr {100.0 * $cell_area / $free}] $free]
}

# Pins spread evenly over an edge segment, alternating between two layers
proc place_pin_row {pins side from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  set length 0.4
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      west  { set location [list [um [$die xMin]] $position]; set size [list $length $width] }
      east  { set location [list [um [$die xMax]] $position]; set size [list $length $width] }
      south { set location [list $position [um [$die yMin]]]; set size [list $width $length] }
      north { set location [list $position [um [$die yMax]]]; set size [list $width $length] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Bus bits in index order
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# A port bit, whether the netlist keeps the bus or splits it into escaped names
proc find_port {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$port eq "NULL"} {
    utl::error FLW 4 "no port $name"
  }
  return $port
}

proc hyp_loop_registers {} {
  global hyp_loop_patterns
  set registers [get_cells -quiet $hyp_loop_patterns]
  if {[llength $registers] == 0} {
    utl::error FLW 5 "no hypothesis loop registers match $hyp_loop_patterns"
  }
  return $registers
}

# Loop margin for repair
#
# The loop has no exception and must keep 100 ps after routing, while the
# rest of the design only has to meet the clock. The repair therefore sees
# the loop registers with more setup uncertainty than the SDC's 30 ps, in
# the flow only. It replaces the SDC's value on those pins and stays through
# a read_sdc, and it is set again after every read_sdc all the same.
# A pin's uncertainty replaces the clock's for hold as well, so the SDC's
# hold value is set on the same pins each time. Left out, the loop registers
# lost their 8 ps of hold uncertainty in every later hold repair and check
# of a session (a scan hold miss of 4.7 ps read as +3.3 ps in run E5).
set loop_margin_ps 120.0
set core_setup_uncertainty_ps 30.0
set core_hold_uncertainty_ps 8.0

proc reserve_loop_margin {} {
  global loop_margin_ps core_setup_uncertainty_ps core_hold_uncertainty_ps
  set pins {}
  foreach register [hyp_loop_registers] {
    lappend pins [get_pins [get_full_name $register]/CLK]
  }
  set_clock_uncertainty -setup [expr {$core_setup_uncertainty_ps + $loop_margin_ps}] $pins
  set_clock_uncertainty -hold $core_hold_uncertainty_ps $pins
}

# Worst setup slack of the hypothesis loop, against the SDC alone. read_sdc
# leaves a pin's uncertainty in place, so the margin is taken off by hand.
proc report_loop_slack {stage} {
  global report_dir core_setup_uncertainty_ps core_hold_uncertainty_ps
  set registers [hyp_loop_registers]
  set pins {}
  foreach register $registers {
    lappend pins [get_pins [get_full_name $register]/CLK]
  }
  set_clock_uncertainty -setup $core_setup_uncertainty_ps $pins
  set_clock_uncertainty -hold $core_hold_uncertainty_ps $pins
  report_checks -path_delay max -to $registers -format full_clock_expanded -digits 1 > $report_dir/${stage}_loop.rpt
  set path [lindex [find_timing_paths -to $registers -path_delay max] 0]
  puts [format "Hypothesis loop slack (%s, %d registers): %.1f ps, %s to %s" $stage [llength $registers] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
      continue
    }
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Flops that take data from the other clock domain through logic alone,
# found by marking every net that each domain's flops reach.
proc crossing_receivers {flops domain_of} {
  set reached [dict create]
  foreach flop $flops {
    set domain [dict get $domain_of [$flop getName]]
    set queue {}
    foreach iterm [$flop getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    while {[llength $queue] > 0} {
      set net [lindex $queue end]
      set queue [lreplace $queue end end]
      set key "[$net getName]/$domain"
      if {[dict exists $reached $key]} {
        continue
      }
      dict set reached $key 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set receivers {}
  foreach flop $flops {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set domain [dict get $domain_of [$flop getName]]
    foreach other [lsort -unique [dict values $domain_of]] {
      if {$other ne $domain && [dict exists $reached "[$net getName]/$other"]} {
        lappend receivers [$flop getName]
      }
    }
  }
  return $receivers
}
