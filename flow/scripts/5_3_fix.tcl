# Timing repair on the routed database of prach_engine
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/clock_lib.tcl
source [file dirname [info script]]/port_registers.tcl
source [file dirname [info script]]/route_lib.tcl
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

# Time for the hold repair by flavour, after which the endpoints left get
# buffers. R8's routed database had 30 endpoints under zero; a trial on run
# R9's clock tree database with 6 ps more hold uncertainty (1,238 endpoints)
# took about 40 s for each macro clock buffer swap and reached 45 endpoints
# in 15 minutes.
set routed_hold_flavour_seconds 1200

# Setup swaps are chosen by the Resizer in a session of its own (see the
# rounds below), which runs this script with ROUTED_SWAP_ODB,
# ROUTED_SWAP_SPEF and ROUTED_SWAP_LIST set.
set swap_session [info exists ::env(ROUTED_SWAP_LIST)]

set ::clock_tree_built 1
load_stage [expr {$swap_session ? $::env(ROUTED_SWAP_ODB) : "5_route.odb"}] {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer

# The repair's setup margin comes on top of the loop's reserve, so the
# reserve is cut to keep the loop's goal at R4's +125 ps.
set loop_margin_ps [expr {125.0 - $routed_setup_margin_ps}]
set block [ord::get_db_block]

# The swap session: setup by flavour swaps alone, with the Resizer, and the
# list of the swapped cells with their new masters
if {$swap_session} {
  read_spef -corner slow $::env(ROUTED_SWAP_SPEF)
  read_spef -corner fast $::env(ROUTED_SWAP_SPEF)
  reserve_loop_margin
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $routed_setup_margin_ps -sequence vt_swap -skip_last_gasp -repair_tns 100
  set list [open $::env(ROUTED_SWAP_LIST) w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne $master} {
      puts $list [list [$inst getName] $master]
    }
  }
  close $list
  exit
}

# Signal nets without wires (nets joined by abutment or with one pin)
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unwired_routed [unwired_nets]
read_extracted $build_dir/5_route.odb $build_dir/5_route.spef
reserve_loop_margin
puts "Routed, before repair:"
report_worst_slack -max
report_worst_slack -min
report_loop_slack 5_3_fix_before
reserve_loop_margin

# Rounds of repair
#
# A round repairs on the last extraction, routes the nets of new and resized
# cells again and extracts the result. A second round follows while setup or
# hold misses there.
hold_clock_tree 1
set current_spef $build_dir/5_route.spef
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
  # Flavour swaps first, for setup and then for hold, which keep every wire
  # as routed. The Resizer destroys the detailed wires of every net on a
  # cell that it swaps on a routed database: run R9's first routed repair
  # swapped 594 cells and left 1,461 nets without wires, which its sign-off
  # run found open, and a scratch session on R9's routed database counted
  # 132 nets without wires before repair_timing -sequence vt_swap and 1,588
  # after it. An odb swap keeps them. So the Resizer chooses the setup swaps
  # in a session of its own on this round's database, and this session makes
  # them by odb, outside an incremental global route, whose end destroys the
  # wires of nets on changed cells too. Hold by flavour (route_lib.tcl) swaps
  # by odb as well. A pin left between zero and the margin by flavours alone
  # keeps its slack, since its wires and their extraction stay as they are:
  # R8's routed extraction here read +3.40 ps of hold, and sign-off read
  # +3.4 ps.
  write_db $build_dir/5_3_fix_swap_$round.odb
  set swap_list $build_dir/5_3_fix_swap_$round.txt
  exec env ROUTED_SWAP_ODB=5_3_fix_swap_$round.odb ROUTED_SWAP_SPEF=$current_spef ROUTED_SWAP_LIST=$swap_list \
    openroad -no_init -exit -threads $::env(THREADS) $::script_dir/5_3_fix.tcl > $build_dir/5_3_fix_swap_$round.log 2>@ stderr
  set swaps 0
  set list [open $swap_list]
  while {[gets $list line] >= 0} {
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr swaps
  }
  close $list
  file delete $build_dir/5_3_fix_swap_$round.odb
  set swapped_setup [lindex [routed_slacks] 0]
  puts [format "Round %d, %d flavour swaps for setup: setup %.1f ps (loop at +100 ps)" $round $swaps $swapped_setup]
  repair_hold_by_flavour $routed_hold_margin_ps $routed_hold_setup_floor_ps $routed_hold_flavour_seconds
  set hold_missed 0
  foreach mode {func shift} {
    hold_sdc $mode
    if {[sta::worst_slack_cmd min] < 0.0} {
      set hold_missed 1
    }
  }
  hold_sdc func
  reserve_loop_margin

  # Sizing where the swaps leave setup missed, and hold buffers where a pin
  # still misses hold, with the margin for the route that they bring. Their
  # nets, and then every signal net, are routed again below. The buffering
  # and cloning moves stop on nets whose routes the database does not hold
  # as global routes (RSZ-0074), hence the incremental global route.
  set incremental [expr {$swapped_setup < 0.0 || $hold_missed}]
  if {$incremental} {
    global_route -start_incremental
    if {$swapped_setup < 0.0} {
      repair_timing -setup -setup_margin $routed_setup_margin_ps -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns 100
    }
    foreach mode {func shift} {
      hold_sdc $mode
      if {$mode eq "func"} {
        reserve_loop_margin
      }
      if {[sta::worst_slack_cmd min] < 0.0} {
        repair_timing -hold -hold_margin $routed_hold_margin_ps
      }
    }
    hold_sdc func
    reserve_loop_margin
  }

  # Only new and resized cells move
  #
  # A flavour swap keeps its place too. Left free, the legalizer moved 15 of
  # 524 swapped cells by up to 1.2 um on R8's database, and their nets then
  # had to be routed again.
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $before [$inst getName]] master
      if {[flavour_base $master] eq [flavour_base [[$inst getMaster] getName]]} {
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
  # A cell that changed only its threshold flavour keeps its nets' wires,
  # since the flavours of a cell share one footprint and pin layout, so a
  # round of swaps alone needs no route. Once any cell is new, moved or
  # resized, every signal net outside the clock tree loses its wires and is
  # routed again along its guides, and the tree keeps its wires apart from
  # nets on a changed cell. An incremental route of only the changed nets on
  # R8's routed database stopped twice with DRT-1231 on unchanged pins, and
  # its third attempt ended with 884 violations (trials T1 and T2).
  set touched {}
  set changed 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master x y
      if {[list $old_master $x $y] eq [list $master {*}[$inst getLocation]]} {
        continue
      }
      if {[list $x $y] eq [$inst getLocation] && [flavour_base $old_master] eq [flavour_base $master]} {
        incr swapped
        continue
      }
    }
    incr changed
    if {$changed <= 20} {
      set was [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}]
      puts "  changed: $name, $was -> $master [$inst getLocation] [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  set destroyed 0
  if {$changed > 0} {
    set clock_nets [dict create]
    foreach cell [clock_tree_cells] {
      dict set clock_nets [[output_iterm $cell] getNet] 1
    }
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
  }
  puts "Round $round: cells new, resized or moved: $changed; flavour swaps in place: $swapped; nets on changed cells: [llength $touched]; nets routed again: $destroyed"
  global_connect
  if {$incremental} {
    global_route -end_incremental -congestion_report_file $report_dir/5_3_fix_congestion_$round.rpt
  }
  if {$destroyed > 0} {
    route_unrouted_nets $report_dir/5_3_fix_drc.rpt $build_dir/5_3_fix_drt.log "Round $round"
  }

  # No signal net may have fewer wires than the routed database had
  set unwired [unwired_nets]
  puts "Round $round: signal nets without wires: $unwired (routed database: $unwired_routed)"
  if {$unwired > $unwired_routed} {
    error "Round $round left [expr {$unwired - $unwired_routed}] more signal nets without wires than the routed database"
  }

  # Extraction of the result
  #
  # With no wire routed again, the extraction read before the round still
  # holds, and the flavour swaps are timed on it already.
  if {$destroyed > 0} {
    write_stage 5_3_fix_route_$round
    read_extracted $build_dir/5_3_fix_route_$round.odb $build_dir/5_3_fix_route_$round.spef
    set current_spef $build_dir/5_3_fix_route_$round.spef
  }
  lassign [routed_slacks] setup hold shift_hold
  puts [format "Round %d, at its end: setup %.1f ps, hold %.1f ps, shift-mode hold %.1f ps (loop at +100 ps)" \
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
