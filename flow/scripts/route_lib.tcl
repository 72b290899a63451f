# Incremental detailed route on a routed database

# Detailed route of the nets without wires
#
# A pin of a net that kept its wires can lose its last access point to the
# new wires around it (DRT-1231), on cells that were not changed. The router
# names the pin, so the signal nets on that pin's cell lose their wires too
# and the route runs again. A pin named a second time takes the nets of its
# neighbours within 1 um along. Clock nets keep their wires.
proc route_unrouted_nets {drc_report log label} {
  set block [ord::get_db_block]
  set named [dict create]
  set clock_nets [dict create]
  foreach cell [clock_tree_cells] {
    dict set clock_nets [[output_iterm $cell] getNet] 1
  }
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeFileBegin $log
    set failed [catch {
      detailed_route -output_drc $drc_report -output_maze $::build_dir/maze.log -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      puts "$label detailed route: attempt $attempt completed"
      return $attempt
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
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" &&
              ![dict exists $clock_nets $net]} {
            odb::dbWire_destroy [$net getWire]
            lappend nets [$net getName]
          }
        }
      }
    }
    if {[llength $nets] == 0} {
      error "DRT-1231 on pins whose nets hold no wires: $message"
    }
    puts "$label detailed route, attempt $attempt: [expr {[llength $pins] / 2}] pins without access, [llength [lsort -unique $nets]] more nets routed again"
  }
  error "$label detailed route failed four times"
}

# Master name without its threshold flavour
proc flavour_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

# Hold repair by threshold flavour
#
# A cell on a path that misses hold takes the next slower flavour (SL to L,
# L to R), which keeps its footprint, pins and wires, so the repair needs no
# route and the extraction stays valid. At a macro input, the buffer that
# clocks that macro alone first takes a faster flavour (R to L to SL), which
# moves the capture edge earlier, if the macro keeps setup_floor_ps of setup
# slack at every pin and margin_ps of hold at its outputs. Only endpoints that
# miss hold are repaired, each up to margin_ps; an endpoint between zero and
# the margin is left as it is, since its wires and their extraction do not
# change. A data path swap stands only if every output of the cell keeps
# setup_floor_ps of setup slack in the functional mode; cells nearer the
# endpoint are tried first, and other clock tree cells, macros and cells
# marked dont_touch are left.
# Endpoints not reached within max_seconds are left to the buffers that
# follow. Returns the number of cells swapped.
proc flavour_slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt] || $vt eq "R"} {
    return ""
  }
  return $base[dict get {SL L L R} $vt]
}

proc hold_sdc {mode} {
  read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
  set_propagated_clock [all_clocks]
}

# Worst hold slack in ps of a pin over both corners in the SDC read last
proc pin_hold_slack_ps {pin} {
  set worst 1e9
  foreach corner {slow fast} {
    set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
    if {[llength $paths] > 0} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# Worst setup slack in ps through the outputs of an instance (an STA cell)
proc inst_setup_slack_ps {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc flavour_faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt] || $vt eq "SL"} {
    return ""
  }
  return $base[dict get {R L L SL} $vt]
}

# Swaps the master of an instance that may be marked dont_touch, as the
# routed repair marks the clock tree (hold_clock_tree), and keeps the mark
proc swap_flavour {inst master} {
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $dont_touch
}

# The clock tree buffer that drives a macro's clock pin and nothing else, or
# an empty string
proc macro_clock_buffer {inst clock_cells} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [dict exists $clock_cells [$driver getName]]
          && [regexp {^BUF} [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  return ""
}

# Whether a macro (an STA cell) keeps setup_floor_ps of setup slack at every
# pin in the functional mode with the loop's reserve, and margin_ps of hold
# slack at every output in both modes; the SDC of mode is read again after.
proc macro_clock_swap_ok {cell mode margin_ps setup_floor_ps} {
  set ok 1
  set other [expr {$mode eq "func" ? "shift" : "func"}]
  foreach check_mode [list $mode $other] {
    if {$check_mode ne $mode} {
      hold_sdc $check_mode
      if {$check_mode eq "func"} {
        reserve_loop_margin
      }
    }
    foreach pin [get_pins -of_objects $cell] {
      if {$check_mode eq "func"} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $setup_floor_ps} {
          set ok 0
        }
      }
      if {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $margin_ps} {
          set ok 0
        }
      }
    }
  }
  hold_sdc $mode
  if {$mode eq "func"} {
    reserve_loop_margin
  }
  return $ok
}

proc repair_hold_by_flavour {margin_ps setup_floor_ps max_seconds} {
  set deadline [expr {[clock seconds] + $max_seconds}]
  set db [ord::get_db]
  set clock_cells [dict create]
  foreach cell [clock_tree_cells] {
    dict set clock_cells [$cell getName] 1
  }
  set swaps 0
  set clock_swaps 0
  foreach mode {func shift} {
    hold_sdc $mode
    if {$mode eq "func"} {
      reserve_loop_margin
    }
    set endpoints {}
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
                      -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
      }
    }
    set endpoints [lsort -unique $endpoints]
    set fixed 0
    set left 0
    foreach name $endpoints {
      if {[clock seconds] > $deadline} {
        incr left
        continue
      }
      set pin [get_pins $name]
      set slack [pin_hold_slack_ps $pin]
      if {$slack >= $margin_ps} {
        incr fixed
        continue
      }
      # A macro input: the buffer that clocks that macro alone takes a
      # faster flavour first, which moves the capture edge earlier for every
      # input of the macro. Probe H1a found the routed hold misses at bank
      # inputs to come mostly from a later clock at the macro than the
      # global-route estimate gave, on data paths whose cells are all R.
      set end_cell [get_cells -of_objects $pin]
      set end_inst [sta::sta_to_db_inst $end_cell]
      if {[[$end_inst getMaster] isBlock]} {
        set buffer [macro_clock_buffer $end_inst $clock_cells]
        while {$buffer ne "" && $slack < $margin_ps} {
          set old [[$buffer getMaster] getName]
          set new [flavour_faster $old]
          if {$new eq ""} {
            break
          }
          swap_flavour $buffer $new
          if {![macro_clock_swap_ok $end_cell $mode $margin_ps $setup_floor_ps]} {
            swap_flavour $buffer $old
            break
          }
          puts "Hold by flavour: [$buffer getName] $old -> $new for [$end_inst getName]"
          incr clock_swaps
          set slack [pin_hold_slack_ps $pin]
        }
        if {$slack >= $margin_ps} {
          incr fixed
          continue
        }
      }

      # Cells of the worst path, endpoint first. A path object lives only
      # until the next path search (OpenSTA stopped with signal 11 on one
      # kept across two), so the worst corner is found first.
      set worst_corner ""
      set worst 1e9
      foreach corner {slow fast} {
        set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
        if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < $worst} {
          set worst [get_property [lindex $paths 0] slack]
          set worst_corner $corner
        }
      }
      set cells {}
      foreach point [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $worst_corner] 0] points] {
        set point_pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $point_pin]
        if {$cell ne "" && [get_property $point_pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst $cell]
          if {![dict exists $clock_cells [$inst getName]] && ![[$inst getMaster] isBlock]
              && ![$inst isDoNotTouch]} {
            set cells [linsert $cells 0 [list $cell $inst]]
          }
        }
      }
      foreach cell_inst $cells {
        lassign $cell_inst cell inst
        while {$slack < $margin_ps} {
          set old [[$inst getMaster] getName]
          set new [flavour_slower $old]
          if {$new eq ""} {
            break
          }
          $inst swapMaster [$db findMaster $new]
          if {$mode ne "func"} {
            hold_sdc func
            reserve_loop_margin
          }
          set setup [inst_setup_slack_ps $cell]
          if {$mode ne "func"} {
            hold_sdc $mode
          }
          if {$setup < $setup_floor_ps} {
            $inst swapMaster [$db findMaster $old]
            break
          }
          incr swaps
          set slack [pin_hold_slack_ps $pin]
        }
        if {$slack >= $margin_ps} {
          break
        }
      }
      if {$slack >= $margin_ps} {
        incr fixed
      } else {
        puts [format "Hold by flavour: %s (%s) still at %.1f ps" $name $mode $slack]
      }
    }
    puts "Hold by flavour, $mode mode: [llength $endpoints] endpoints under 0 ps, $fixed brought to $margin_ps ps, $left left at the time limit of $max_seconds s"
  }
  hold_sdc func
  reserve_loop_margin
  puts "Hold by flavour: $swaps data path swaps, $clock_swaps macro clock buffer swaps"
  return [expr {$swaps + $clock_swaps}]
}
