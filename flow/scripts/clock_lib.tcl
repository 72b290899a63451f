# Clock tree settings and procedures of prach_engine

set clock_bottom_layer M5
set clock_top_layer M6
set clock_buffer BUFx12_ASAP7_75t_R
set macro_clock_early_ps 40.0
set macro_clock_reach_um 80.0
set hold_margin_ps 5
# Run R1 lost up to 12.5 ps of hold on the profile inputs between the global
# route estimate and extraction, so the last repair keeps that much in hand.
set route_hold_margin_ps 15
# Run R4's routed repair sized the squarer paths to +5.8 ps on its
# extraction, and routing the changed nets again took 25 ps of it back
# (-19.8 ps at sign-off), so the routed repair keeps that much in hand and
# 10 ps more for the spread between runs.
set routed_setup_margin_ps 35
set routed_hold_margin_ps 5
# A hold repair by slower flavours keeps this much setup slack at each cell
# that it swaps. No wire changes, so the extraction stays exact.
set routed_hold_setup_floor_ps 10
set clock_gate_master ICGx4_ASAP7_75t_R
set clock_gate_fanout 16
set clock_gate_diameter_um 20.0
set tree_pull_um 25.0
set leaf_buffer_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc macro_clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}}]
}

# {instance pin net} of every macro clock pin, each disconnected
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[macro_clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm side} {
  set pin [sta_pin $iterm]
  set rise [get_property $pin arrival_${side}_rise]
  return $rise
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of the tree below a net, through buffers only
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Clock pins of the registers that drive a macro's inputs, up to four
# levels of logic back
proc launching_clock_pins {macro} {
  set pins {}
  set seen [dict create]
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && ![macro_clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 5 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        lappend pins [$inst findITerm CLK]
        continue
      }
      if {[is_macro $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $pins]
}

proc mean_arrival {iterms side} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm $side]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc iterm_location {iterm} {
  set box [expr {[is_macro [$iterm getInst]] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Launching registers on the same clock port as a macro clock pin
proc launchers_on {macro source} {
  set pins {}
  foreach pin [launching_clock_pins $macro] {
    if {[clock_source $pin] eq $source} {
      lappend pins $pin
    }
  }
  return $pins
}

# Hang each detached macro clock pin on the register tree
#
# Each pin gets a buffer of its own beside it, so that its wire loads no tree
# net, and the buffer's input joins the tree net within reach whose arrival,
# plus the buffer, comes nearest to the target: the mean clock arrival of the
# registers that launch into the macro, less the early offset. A second pass
# corrects the buffer and wire delay by the measured arrival.
proc hang_macro_clocks {detached early_ps} {
  global clock_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_buffer]
  set hung {}
  set index 0
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $net_name]
    set launchers [launchers_on $inst [clock_source_of_net $root]]
    if {[llength $launchers] == 0} {
      utl::error FLW 20 "no launching register found for $inst_name/$pin_name"
    }
    set target [expr {[mean_arrival $launchers max] - $early_ps}]
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [iterm_location $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend hung [list $iterm $buffer $root $target 25.0]
    incr index
  }
  detailed_placement

  foreach pass {1 2} {
    set next {}
    foreach item $hung {
      lassign $item iterm buffer root target delay
      set input [$buffer findITerm A]
      if {$pass == 2} {
        set delay [expr {[arrival $iterm max] - [arrival [driver_iterm [$input getNet]] max]}]
      }
      set choice [nearest_tree_net $root $buffer [expr {$target - $delay}]]
      if {$choice eq ""} {
        utl::error FLW 21 "no tree net within reach of [$buffer getName]"
      }
      if {[$input getNet] ne $choice} {
        $input disconnect
        $input connect $choice
      }
      lappend next [list $iterm $buffer $root $target $delay]
    }
    set hung $next
    estimate_parasitics -placement
  }
  foreach item $hung {
    lassign $item iterm buffer root target
    puts [format "Macro clock %s/%s: buffer on %s, arrival %.1f ps for a target of %.1f ps" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$buffer findITerm A] getNet] getName] \
      [arrival $iterm max] $target]
  }
}

# Tree net within reach whose driver's arrival is nearest the wanted time,
# with 0.1 ps for each micron of new wire
proc nearest_tree_net {root buffer wanted} {
  global macro_clock_reach_um
  set reach [dbu $macro_clock_reach_um]
  set box [$buffer getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_cost 1e12
  foreach net [tree_nets $root] {
    if {[string match macro_clock_* [$net getName]] || [string match leaf_clock_* [$net getName]]} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    lassign [iterm_location $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs([arrival $driver max] - $wanted) + 0.1 * [um $distance]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

proc clock_source_of_net {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return ""
  }
  return [clock_source [[$driver getInst] findITerm A]]
}

# Macro clock arrival against its launching registers, late at SS and early at FF
proc report_macro_clock_offsets {detached file} {
  set block [ord::get_db_block]
  set stream [open $file w]
  set line [format "%-60s %10s %10s" "macro clock pin" "SS_ps" "FF_ps"]
  puts $line
  puts $stream $line
  set slow_sum 0.0
  set fast_sum 0.0
  set count 0
  foreach entry $detached {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set launchers [launchers_on $inst [clock_source $iterm]]
    if {[llength $launchers] == 0} {
      continue
    }
    set slow [expr {[mean_arrival $launchers max] - [arrival $iterm max]}]
    set fast [expr {[mean_arrival $launchers min] - [arrival $iterm min]}]
    set line [format "%-60s %10.1f %10.1f" "$inst_name/$pin_name" $slow $fast]
    puts $line
    puts $stream $line
    set slow_sum [expr {$slow_sum + $slow}]
    set fast_sum [expr {$fast_sum + $fast}]
    incr count
  }
  set line [format "%-60s %10.1f %10.1f" "mean, macro clock ahead of its launching registers" \
    [expr {$slow_sum / max($count, 1)}] [expr {$fast_sum / max($count, 1)}]]
  puts $line
  puts $stream $line
  close $stream
}

# Clock gate cloning
#
# Each clock gate keeps at most max_fanout registers within max_diameter
# (half the perimeter of their bounding box), split by halving the bounding
# box along its longer side, and every gate becomes the given master. A clone
# takes the same clock, enable and test enable, and sits at the centre of its
# registers.
proc split_clock_gates {master_name max_fanout max_diameter} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    $gate swapMaster $master
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set groups [split_by_location $sinks $max_fanout $max_diameter]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$gate getName]_clone_$index"
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [group_centre $group] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    lassign [group_centre [lindex $groups 0]] x y
    $gate setLocation $x $y
  }
  return [list [llength $gates] $clones]
}

proc group_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc split_by_location {iterms max_count max_diameter} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set located {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend located [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $max_count && $width + $height <= [dbu $max_diameter]} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap item [lsort -integer -index $axis $located] {lindex $item 0}]
  set groups [expr {max(2, int(ceil([llength $iterms] / double($max_count))))}]
  set half [expr {($groups / 2) * [llength $iterms] / $groups}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_diameter] \
    [split_by_location [lrange $sorted $half end] $max_count $max_diameter]]
}

# Last tree levels at their sinks
#
# The tree builder's branch points that fall on the bank array are pushed
# into the channels, so a west-edge leaf hung on a 97 um wire from a buffer in
# the central channel and arrived 70 ps late (run R3). Each buffer of the two
# lowest levels that sits more than max_um from the centre of its sinks moves
# there, which puts the long wire on its input, where the load is one pin.
proc pull_leaf_tree_buffers {max_um} {
  set moved 0
  foreach pass {1 2} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^clkbuf_} [$inst getName]]} {
        continue
      }
      set sinks {}
      set leaf_level 1
      foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lappend sinks $iterm
        set name [[$iterm getInst] getName]
        if {[regexp {^clkbuf_} $name] && ![regexp {^clkbuf_leaf_} $name]} {
          set leaf_level 0
        }
      }
      if {!$leaf_level || [llength $sinks] == 0} {
        continue
      }
      lassign [group_centre $sinks] x y
      lassign [$inst getLocation] old_x old_y
      if {[um [expr {abs($x - $old_x) + abs($y - $old_y)}]] > $max_um} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
    detailed_placement
  }
  puts "Tree buffers moved to their sinks: $moved"
}

# Leaf stage for ungated registers
#
# A gated register's clock comes through its gate, about one cell delay after
# the tree's leaf net, while an ungated register hangs on the leaf net itself.
# The tree builder balances the leaf nets' sinks, so without this stage the
# gated registers arrive one gate delay late. Each group of ungated registers
# on a leaf net gets a buffer at its centre, sized so that the buffer and its
# wire take about as long as the mean gate stage.
proc clock_gate_stage_delay {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set sum [expr {$sum + [arrival $iterm max] - [arrival [$inst findITerm CLK] max]}]
        incr count
      }
    }
  }
  return [expr {$sum / max($count, 1)}]
}

proc leaf_stage_delay {buffer} {
  set output [[$buffer findITerm Y] getNet]
  set sum 0.0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set sum [expr {$sum + [arrival $iterm max]}]
      incr count
    }
  }
  return [expr {$sum / max($count, 1) - [arrival [$buffer findITerm A] max]}]
}

proc add_leaf_stages {roots max_fanout max_diameter} {
  global leaf_buffer_masters
  set block [ord::get_db_block]
  set target [clock_gate_stage_delay]
  set start [lsearch $leaf_buffer_masters BUFx4_ASAP7_75t_R]
  set buffers {}
  set index 0
  foreach root $roots {
    foreach net [tree_nets [$block findNet $root]] {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] == 0} {
        continue
      }
      foreach group [split_by_location $sinks $max_fanout $max_diameter] {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $leaf_buffer_masters $start]] "leaf_clock_buffer_$index"]
        set leaf [odb::dbNet_create $block "leaf_clock_$index"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $leaf
        }
        lassign [group_centre $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers [list $buffer $start]
        incr index
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # Two sizing passes, one drive step each, towards the gate stage delay
  foreach pass {1 2} {
    set next {}
    foreach item $buffers {
      lassign $item buffer size
      set delay [leaf_stage_delay $buffer]
      if {$delay < $target - 3.0 && $size > 0} {
        incr size -1
      } elseif {$delay > $target + 3.0 && $size < [llength $leaf_buffer_masters] - 1} {
        incr size
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $leaf_buffer_masters $size]]
      lappend next [list $buffer $size]
    }
    set buffers $next
    estimate_parasitics -placement
  }
  set error 0.0
  foreach item $buffers {
    set error [expr {$error + abs([leaf_stage_delay [lindex $item 0]] - $target)}]
  }
  puts [format "Leaf stages: %d buffers for the ungated registers, gate stage %.1f ps, mean error %.1f ps" \
    [llength $buffers] $target [expr {$error / max([llength $buffers], 1)}]]
}


# Clock arrival of gated and ungated registers, and the worst clock slew
proc report_clock_balance {} {
  set block [ord::get_db_block]
  set stats [dict create]
  set worst_slew 0.0
  set worst_pin ""
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_iterm $net]
    set kind [expr {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]] ? "gated" : "ungated"}]
    set source [clock_source $clock]
    set time [arrival $clock max]
    set key "$source $kind"
    if {![dict exists $stats $key]} {
      dict set stats $key [list 0 0.0 1e9 -1e9]
    }
    lassign [dict get $stats $key] count sum low high
    dict set stats $key [list [incr count] [expr {$sum + $time}] [expr {min($low, $time)}] [expr {max($high, $time)}]]
    set slew [get_property [sta_pin $clock] slew_max_rise]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [$inst getName]
    }
  }
  foreach key [lsort [dict keys $stats]] {
    lassign [dict get $stats $key] count sum low high
    puts [format "Clock arrival at SS, %-18s %6d registers, mean %6.1f ps, from %6.1f to %6.1f ps" \
      $key $count [expr {$sum / $count}] $low $high]
  }
  puts [format "Worst register clock slew at SS: %.1f ps (%s)" $worst_slew $worst_pin]
}

# Cells of the clock trees, from the clock ports through buffers, inverters
# and clock gates
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set queue {}
  foreach port {core_clk beam_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set output [output_iterm $inst]
      if {$output ne "" && [$output getNet] ne "NULL" && $inst ni $cells} {
        lappend cells $inst
        lappend queue [$output getNet]
      }
    }
  }
  return $cells
}

# The repairs after the tree leave it as built. Left free, the global route
# stage's setup repair swapped tree buffers to SLVT (first attempt of run
# R5), which moved one half of the tree 18 ps against the other.
#
# The clock gates stay free. Every ICG master is dont_use, so no repair can
# swap one, and a held gate would stop the buffering of its enable net
# (RSZ-3006).
proc hold_clock_tree {held} {
  set count 0
  foreach inst [clock_tree_cells] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $held
      incr count
    }
  }
  return $count
}
