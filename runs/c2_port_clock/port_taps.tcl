# Port clock taps of trial C2 (not in the flow)

# Port clock taps
#
# The tree's branch points over the bank array are pushed into the channels,
# so the leaves at the west and east edges hang on long wires and arrive up
# to 90 ps after the mean, while the port budgets count from the mean. The
# leaf drivers (clock gates or leaf buffers) of late port registers are
# grouped by location, and each group gets a tap buffer of its own at its
# centre, fed from the tree net one or more levels up whose arrival brings
# the group nearest the mean.
proc clock_input_iterm {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Tree nets above a net, nearest first
proc tree_ancestors {net} {
  set found {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend found $net
  }
  return $found
}

# Offset of each port register's clock pin from the clock's mean, at one
# corner, as the SDC's mean measures both (midway between early and late)
proc port_register_offsets {clock corner} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set mean [dict get $means $corner]
  set by_name [dict create]
  dict for {pin corners} $latencies {
    dict set by_name [string map {\\ {}} [sta::get_full_name $pin]] [dict get $corners $corner]
  }
  set offsets [dict create]
  foreach iterm [port_register_clock_pins] {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $by_name $name] && [clock_source $iterm] eq $clock} {
      dict set offsets $iterm [expr {([dict get $by_name $name] - $mean) * 1e12}]
    }
  }
  return $offsets
}

proc add_port_clock_taps {clock limit_ps diameter_um} {
  global clock_buffer
  set block [ord::get_db_block]

  # Leaf drivers of late port registers
  set late [dict create]
  dict for {pin offset} [port_register_offsets $clock slow] {
    if {$offset > $limit_ps} {
      set driver [[driver_iterm [$pin getNet]] getInst]
      if {[string match clkbuf_* [$driver getName]] || [string match port_clock_tap_* [$driver getName]]} {
        continue
      }
      set input [clock_input_iterm $driver]
      if {[string match port_clock_tap_* [[[driver_iterm [$input getNet]] getInst] getName]]} {
        continue
      }
      if {![dict exists $late $input] || [dict get $late $input] < $offset} {
        dict set late $input $offset
      }
    }
  }
  if {[dict size $late] == 0} {
    puts "Port clock taps of $clock: none needed"
    return
  }

  # One tap a group, first fed one level above the drivers' own tree net
  set taps {}
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] port_clock_tap_*]]
  foreach group [split_by_location [dict keys $late] 8 $diameter_um] {
    set ancestors [tree_ancestors [[lindex $group 0] getNet]]
    if {[llength $ancestors] == 0} {
      continue
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "port_clock_tap_$index"]
    set net [odb::dbNet_create $block "port_clock_tap_$index"]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    [$tap findITerm A] connect [lindex $ancestors 0]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_centre $group] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    lappend taps [list $tap $ancestors 0 $group]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement

  # Move each tap up or down the tree towards the mean
  for {set pass 0} {$pass < 4} {incr pass} {
    set offsets [port_register_offsets $clock slow]
    set next {}
    set moves 0
    foreach item $taps {
      lassign $item tap ancestors level group
      set worst 0.0
      set best 1e9
      foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        foreach load [[[output_iterm $driver] getNet] getITerms] {
          if {[dict exists $offsets $load]} {
            set worst [expr {max($worst, [dict get $offsets $load])}]
            set best [expr {min($best, [dict get $offsets $load])}]
          }
        }
      }
      if {$worst > $limit_ps && $level < [llength $ancestors] - 1} {
        incr level
      } elseif {$best < -$limit_ps && $level > 0} {
        incr level -1
      } else {
        lappend next [list $tap $ancestors $level $group]
        continue
      }
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect [lindex $ancestors $level]
      incr moves
      lappend next [list $tap $ancestors $level $group]
    }
    set taps $next
    estimate_parasitics -placement
    if {$moves == 0} {
      break
    }
  }
  puts "Port clock taps of $clock: [llength $taps] taps for [dict size $late] leaf drivers, levels [lmap item $taps {expr {[lindex $item 2] + 1}}]"
}
