# Timing repair on the routed database of prach_engine
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/clock_lib.tcl
source [file dirname [info script]]/port_registers.tcl
set script_dir [file dirname [info script]]

# Extracted parasitics
#
# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own on a written database. ASAP7 has one set of
# extraction rules, which serves both corners.
proc read_extracted {odb spef} {
  exec env VIEWS_CORNER=SS VIEWS_ODB=$odb VIEWS_SPEF=$spef \
    VIEWS_RCX_RULES=$::platform_dir/rcx_patterns.rules \
    openroad -no_init -exit -threads $::env(THREADS) $::script_dir/views_spef.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Worst setup and hold slack in ps, both modes, with the loop held to its
# routed goal of +100 ps
proc routed_slacks {} {
  set margin $::loop_margin_ps
  set ::loop_margin_ps 100.0
  reserve_loop_margin
  set slacks [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
  read_sdc $::env(SDC_SHIFT)
  lappend slacks [sta::worst_slack_cmd min]
  read_sdc $::env(SDC_FUNC)
  set ::loop_margin_ps $margin
  reserve_loop_margin
  return [lmap slack $slacks {expr {$slack * 1e12}}]
}

# Detailed route of the destroyed nets
#
# A pin of a net that kept its wires can lose its last access point to the
# new wires around it (DRT-1231). The router names the pin, so the nets on
# that pin's cell lose their wires too and the route runs again.
proc route_changed_nets {round} {
  set block [ord::get_db_block]
  set log $::build_dir/5_3_fix_drt.log
  set named [dict create]
  set clock_nets [dict create]
  foreach cell [clock_tree_cells] {
    dict set clock_nets [[output_iterm $cell] getNet] 1
  }
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeFileBegin $log
    set failed [catch {
      detailed_route -output_drc $::report_dir/5_3_fix_drc.rpt -output_maze $::build_dir/maze.log -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {[llength $pins] == 0} {
      error $message
    }
    set nets {}
    foreach {line pin} $pins {
      regsub {/[^/]+$} $pin {} name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the database"
      }

      # A pin named again takes its neighbours' signal nets along
      set cells [list $inst]
      if {[dict exists $named $pin]} {
        set box [$inst getBBox]
        set reach [dbu 1.0]
        foreach other [$block getInsts] {
          set near [$other getBBox]
          if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach &&
              [$near yMax] >= [$box yMin] - $reach && [$near yMin] <= [$box yMax] + $reach} {
            lappend cells $other
          }
        }
      }
      dict set named $pin 1
      foreach cell $cells {
        foreach iterm [$cell getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![dict exists $clock_nets $net]} {
            odb::dbWire_destroy [$net getWire]
            lappend nets [$net getName]
          }
        }
      }
    }
    puts "Round $round, route attempt $attempt: [expr {[llength $pins] / 2}] pins without access, [llength [lsort -unique $nets]] more nets routed again"
  }
  error "detailed route of round $round failed four times"
}

set ::clock_tree_built 1
load_stage 5_route.odb {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer

# The repair's setup margin comes on top of the loop's reserve, so the
# reserve is cut to keep the loop's goal at R4's +125 ps.
set loop_margin_ps [expr {125.0 - $routed_setup_margin_ps}]
set block [ord::get_db_block]
read_extracted $build_dir/5_route.odb $build_dir/5_route.spef
reserve_loop_margin
puts "Routed, before repair:"
report_worst_slack -max
report_worst_slack -min
report_loop_slack 5_3_fix_before
reserve_loop_margin

# Rounds of repair
#
# A round sizes and buffers on the last extraction, routes the changed nets
# again and extracts the result. In run R4 the one round gave 25 ps of setup
# back in that route, so a second round follows while setup or hold misses.
hold_clock_tree 1
set max_rounds 2
for {set round 1} {$round <= $max_rounds} {incr round} {

  # Cells as routed
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair
  #
  # Setup by sizing only, since the buffering and cloning moves stop on nets
  # whose routes the database does not hold as global routes (RSZ-0074).
  # Sizing keeps each net as extracted, apart from its pin loads. Then hold at
  # SS and FF in the functional mode and in the shift mode.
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

  # Wires routed again
  #
  # Nets of changed cells get new global routes. In run R5 an incremental
  # detailed route of only those nets stopped with DRT-1231 on pins of
  # unchanged cells, a different pin on each retry and each retry a whole
  # route, so every signal net loses its wires and is routed again along
  # its guides. The clock tree keeps its wires, apart from nets on a changed
  # cell.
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
  set clock_nets [dict create]
  foreach cell [clock_tree_cells] {
    dict set clock_nets [[output_iterm $cell] getNet] 1
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $clock_nets $net] && $net ni $touched} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "Round $round: cells new, resized or moved: $changed; nets with new global routes: [llength $touched]; nets routed again: $destroyed"
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/5_3_fix_congestion_$round.rpt
  route_changed_nets $round

  # Extraction of the result
  write_stage 5_3_fix_route_$round
  read_extracted $build_dir/5_3_fix_route_$round.odb $build_dir/5_3_fix_route_$round.spef
  lassign [routed_slacks] setup hold shift_hold
  puts [format "Round %d, routed again: setup %.1f ps, hold %.1f ps, shift-mode hold %.1f ps (loop at +100 ps)" \
    $round $setup $hold $shift_hold]
  report_worst_slack -max
  report_worst_slack -min
  if {$setup >= 0.0 && $hold >= 0.0 && $shift_hold >= 0.0} {
    break
  }
}
hold_clock_tree 0
report_loop_slack 5_3_fix_after
reserve_loop_margin
check_antennas -report_file $report_dir/5_3_fix_antennas.rpt

# Fill, as after the first detailed route
filler_placement [concat {*}[lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
write_stage 5_3_fix
