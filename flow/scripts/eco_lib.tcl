# Netlist matching of the prach_engine ECO
#
# Nets of the routed block and of the ECO's synthesis netlist are compared in
# two ways, both starting from ports, registers, macros and ties, which keep
# their names in both netlists. A structural number is built from the cell
# family that drives a net and the numbers of that cell's inputs; buffers pass
# their input's number through and inverter pairs cancel, so the block's
# repair buffers, resized cells and Vt swaps do not count as changes. A
# simulation value is the net's response to random words on those start
# points, which also pairs nets that a new synthesis built another way.

set eco_signatures [dict create]
set eco_inverse [dict create]

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc cell_family {master} {
  set name [$master getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} name
  regsub {x[0-9p]+f?$} $name {} name
  return $name
}

proc is_register_master {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc is_transparent_master {master} {
  return [regexp {^(BUF|HB[0-9])} [$master getName]]
}

proc signature_number {text} {
  global eco_signatures
  if {![dict exists $eco_signatures $text]} {
    dict set eco_signatures $text [dict size $eco_signatures]
  }
  return [dict get $eco_signatures $text]
}

# Inputs of a cell as pin=number pairs. Pins of a symmetric gate, and pins of
# one letter group in an AND-OR gate (A1 A2, B1 B2), may have been swapped
# by timing repair, so their numbers are sorted.
proc input_signature {inst cache_name} {
  set family [cell_family [$inst getMaster]]
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set number [net_number [$iterm getNet] $cache_name]
    if {[regexp {^(N?AND|N?OR|XN?OR|MAJI?)[0-9]*$} $family]} {
      dict lappend groups all $number
    } elseif {[regexp {^[AOI0-9]+$} $family] && [regexp {^([A-Z])[0-9]$} $pin -> letter]} {
      dict lappend groups $letter $number
    } else {
      dict lappend groups $pin $number
    }
  }
  set parts {}
  foreach group [lsort [dict keys $groups]] {
    lappend parts "$group=[join [lsort -integer [dict get $groups $group]] ,]"
  }
  return [join $parts " "]
}

# Number of a net, kept in the array named by cache_name
proc net_number {net cache_name} {
  upvar #0 $cache_name cache
  global eco_inverse
  if {$net eq "NULL"} {
    return [signature_number open]
  }
  set id [$net getId]
  if {[info exists cache($id)]} {
    return $cache($id)
  }
  set number ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set number [signature_number "port [plain_name [$bterm getName]]"]
    }
  }
  if {$number eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set number [signature_number "undriven [plain_name [$net getName]]"]
    } else {
      set inst [$driver getInst]
      set master [$inst getMaster]
      set family [cell_family $master]
      set pin [[$driver getMTerm] getName]
      if {[$master isBlock] || [is_register_master $master]} {
        set number [signature_number "cell [plain_name [$inst getName]]/$pin"]
      } elseif {$family eq "TIEHI"} {
        set number [signature_number one]
      } elseif {$family eq "TIELO"} {
        set number [signature_number zero]
      } elseif {[is_transparent_master $master]} {
        set input [lindex [inputs_of $inst] 0]
        set number [net_number [$input getNet] $cache_name]
      } elseif {$family eq "INV"} {
        set input [net_number [[lindex [inputs_of $inst] 0] getNet] $cache_name]
        if {[dict exists $eco_inverse $input]} {
          set number [dict get $eco_inverse $input]
        } else {
          set number [signature_number "INV A=$input"]
          dict set eco_inverse $input $number
          dict set eco_inverse $number $input
        }
      } else {
        set number [signature_number "$family $pin [input_signature $inst $cache_name]"]
      }
    }
  }
  set cache($id) $number
  return $number
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Pins that end a cone: register, clock gate and macro inputs other than
# clocks and scan, and output ports other than the scan outputs, which the
# synthesis netlist ties low. Each is named as in both netlists.
proc cone_ends {block} {
  set ends {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_register_master $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SI SE} || [[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {clk rclk wclk}} {
        continue
      }
      lappend ends [list "[plain_name [$inst getName]]/$pin" $iterm]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
      lappend ends [list "port [plain_name [$bterm getName]]" $bterm]
    }
  }
  return $ends
}

# Clock gate clones carry the name of their gate with a suffix.
proc end_base_name {name} {
  regsub {_clone_[0-9]+(/[A-Za-z]+)$} $name {\1} name
  return $name
}

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan chains of the block as lists of SDFH instances, from scan_in[c] to
# scan_out[c] through SI pins, with the repeaters of hold repair in between
proc scan_chains {block} {
  set chains [dict create]
  for {set chain 0} {1} {incr chain} {
    set port [find_port_quiet "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      break
    }
    set flops {}
    set net [$port getNet]
    while {$net ne "NULL"} {
      set next ""
      set queue [list $net]
      while {[llength $queue] > 0 && $next eq ""} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
          } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend queue [[output_of $inst] getNet]
          }
        }
      }
      if {$next eq ""} {
        break
      }
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    dict set chains $chain $flops
  }
  return $chains
}

# Scan splice
#
# Each new register is spliced into a chain of its clock where the chain
# passes close by, and the chains are then balanced again by handing flops
# over at their ends, next to the scan ports. With the balance kept during
# the splice, as in run E6, every chain had to take a register, and the
# chains that pass far from the new logic were spliced 50 to 110 um away,
# so that two block flops, held at their size, missed slew on their QN.
# The wire from a block flop to the new register counts three times, since
# that flop keeps its size and the wire hangs on its functional output. A
# neighbour on another leaf net of the clock costs 50 um more, since the
# skew to it would need hold buffers on the shift path.
proc splice_cost {chain flops register new_ids} {
  set leaf_penalty [dbu 50]
  set held_weight 3
  set leaf [[$register findITerm CLK] getNet]
  set here [inst_centre $register]
  set points [list [list [bterm_centre [find_port "scan_in\[$chain\]"]] "" 1]]
  foreach flop $flops {
    set held [expr {![dict exists $new_ids [$flop getId]]}]
    lappend points [list [inst_centre $flop] [[$flop findITerm CLK] getNet] $held]
  }
  lappend points [list [bterm_centre [find_port "scan_out\[$chain\]"]] "" 0]
  set best ""
  for {set position 0} {$position <= [llength $flops]} {incr position} {
    lassign [lindex $points $position] before before_leaf held
    lassign [lindex $points [expr {$position + 1}]] after after_leaf
    set ahead [distance $before $here]
    if {$held} {
      set ahead [expr {$ahead * $held_weight}]
    }
    set cost [expr {$ahead + [distance $here $after] - [distance $before $after]}]
    foreach neighbour [list $before_leaf $after_leaf] {
      if {$neighbour ne "" && $neighbour ne $leaf} {
        set cost [expr {$cost + $leaf_penalty}]
      }
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $position]
    }
  }
  return $best
}

# Pin that ends a chain. The scan output has a port buffer, and may have hold
# buffers ahead of it, which stay with the port when its chain changes.
proc port_sink {chain} {
  set sink [find_port "scan_out\[$chain\]"]
  while {1} {
    set driver [driver_inst [$sink getNet]]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $sink
    }
    set sink [lindex [inputs_of $driver] 0]
  }
}

# Pin that takes the shift data at a place in a chain
proc chain_sink {chain flops position} {
  if {$position < [llength $flops]} {
    return [[lindex $flops $position] findITerm SI]
  }
  return [port_sink $chain]
}

# Moves each pin to its net, in two passes, since two pins may trade nets.
proc reconnect {pairs} {
  foreach {sink net} $pairs {
    $sink disconnect
  }
  foreach {sink net} $pairs {
    $sink connect $net
  }
  return [lmap {sink net} $pairs {set net}]
}

# The last flop of a chain becomes the first of the next one.
proc pass_last_flop {chains from to} {
  set flops [dict get $chains $from]
  set next [dict get $chains $to]
  set flop_sink [chain_sink $from $flops [expr {[llength $flops] - 1}]]
  set port [port_sink $from]
  set next_sink [chain_sink $to $next 0]
  set nets [reconnect [list $port [$flop_sink getNet] $flop_sink [$next_sink getNet] $next_sink [$port getNet]]]
  dict set chains $to [linsert $next 0 [lindex $flops end]]
  dict set chains $from [lrange $flops 0 end-1]
  return [list $chains $nets]
}

# The first flop of a chain becomes the last of the one before.
proc take_first_flop {chains to from} {
  set flops [dict get $chains $to]
  set next [dict get $chains $from]
  if {[llength $next] < 2} {
    utl::error FLW 80 "scan chain $from is too short to give a flop to chain $to"
  }
  set port [port_sink $to]
  set flop_sink [chain_sink $from $next 0]
  set after_sink [chain_sink $from $next 1]
  set nets [reconnect [list $flop_sink [$port getNet] $port [$after_sink getNet] $after_sink [$flop_sink getNet]]]
  dict set chains $to [concat $flops [list [lindex $next 0]]]
  dict set chains $from [lrange $next 1 end]
  return [list $chains $nets]
}

# Returns the nets whose pins changed
proc join_scan_chains {block registers} {
  set most_per_chain 2
  set chains [scan_chains $block]
  set chain_clock [dict create]
  set new_ids [dict create]
  set joined [dict create]
  dict for {chain flops} $chains {
    if {[llength $flops] > 0} {
      dict set chain_clock $chain [clock_source [[lindex $flops 0] findITerm CLK]]
      dict set joined $chain 0
    }
  }
  set register_clock [dict create]
  foreach register $registers {
    dict set new_ids [$register getId] 1
    set clock [clock_source [$register findITerm CLK]]
    if {$clock ni [dict values $chain_clock]} {
      utl::error FLW 78 "no scan chain on clock $clock"
    }
    dict set register_clock [$register getId] $clock
  }

  # Splices, cheapest first
  set touched {}
  set costs [dict create]
  set waiting $registers
  while {[llength $waiting] > 0} {
    set best ""
    foreach register $waiting {
      set clock [dict get $register_clock [$register getId]]
      dict for {chain flops} $chains {
        if {![dict exists $chain_clock $chain] || [dict get $chain_clock $chain] ne $clock
            || [dict get $joined $chain] >= $most_per_chain} {
          continue
        }
        set key "[$register getId] $chain"
        if {![dict exists $costs $key]} {
          dict set costs $key [splice_cost $chain $flops $register $new_ids]
        }
        lassign [dict get $costs $key] cost position
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $register $chain $position]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 79 "no scan chain can take [llength $waiting] more new registers"
    }
    lassign $best cost register chain position
    set flops [dict get $chains $chain]
    set successor [chain_sink $chain $flops $position]
    lappend touched {*}[reconnect [list $successor [[$register findITerm QN] getNet] [$register findITerm SI] [$successor getNet]]]
    dict set chains $chain [linsert $flops $position $register]
    dict incr joined $chain
    set waiting [lsearch -all -inline -exact -not $waiting $register]
    foreach key [dict keys $costs "* $chain"] {
      dict unset costs $key
    }
    if {$position == 0} {
      set ahead [bterm_centre [find_port "scan_in\[$chain\]"]]
    } else {
      set ahead [inst_centre [lindex $flops [expr {$position - 1}]]]
    }
    puts [format "ECO register %s joins scan chain %d at position %d of %d, %.1f um after the flop ahead" \
      [$register getName] $chain [expr {$position + 1}] [expr {[llength $flops] + 1}] \
      [expr {[distance $ahead [inst_centre $register]] / double([$block getDbUnitsPerMicron])}]]
  }

  # Balance
  #
  # The chains of a clock are taken in the order of their ports, and each
  # end passes its surplus to the next chain or takes its shortage from it.
  # The ports of neighbouring chains sit side by side, and so do the flops at
  # their ends. A chain ends at the mean length rounded down, or up where its
  # own surplus or the one handed down asks for it.
  foreach clock [lsort -unique [dict values $chain_clock]] {
    set order {}
    set total 0
    dict for {chain flops} $chains {
      if {[dict exists $chain_clock $chain] && [dict get $chain_clock $chain] eq $clock} {
        lappend order [list $chain [lindex [bterm_centre [find_port "scan_in\[$chain\]"]] 0] [lindex [bterm_centre [find_port "scan_in\[$chain\]"]] 1]]
        incr total [llength $flops]
      }
    }
    set order [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $order]] {lindex $item 0}]
    set floor [expr {$total / [llength $order]}]
    set longer [expr {$total % [llength $order]}]
    set carry 0
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set chain [lindex $order $index]
      set next [lindex $order [expr {$index + 1}]]
      set have [llength [dict get $chains $chain]]
      set left [expr {[llength $order] - $index}]
      set target $floor
      if {$longer > 0 && ($have > $floor || $longer >= $left)} {
        set target [expr {$floor + 1}]
        incr longer -1
      }
      while {[llength [dict get $chains $chain]] > $target} {
        lassign [pass_last_flop $chains $chain $next] chains nets
        lappend touched {*}$nets
        puts "Scan chain $chain passes its last flop to chain $next"
      }
      while {[llength [dict get $chains $chain]] < $target} {
        lassign [take_first_flop $chains $chain $next] chains nets
        lappend touched {*}$nets
        puts "Scan chain $chain takes the first flop of chain $next"
      }
    }
  }
  puts "Scan chain lengths: [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]"
  return [lsort -unique $touched]
}

proc find_port_quiet {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return "NULL"
}

# Simulation
#
# Words of 62 bits keep Tcl in machine integers. The cell functions come from
# the Liberty files of one Vt, since every flavour has the same function.
set sim_words 48
set sim_mask [expr {(1 << 62) - 1}]
set cell_functions [dict create]
set cell_function_text [dict create]

proc read_cell_functions {libs} {
  global cell_functions cell_function_text
  foreach lib $libs {
    set channel [open $lib rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $lib]} {
      set data [zlib gunzip $data]
    }
    set cell ""
    set pin ""
    foreach line [split $data \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        regsub {_ASAP7_75t_(R|L|SL)$} $cell {} cell
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        dict set cell_functions $cell $pin [function_lambda $function]
        dict set cell_function_text $cell $pin $function
      }
    }
  }
}

# A Liberty function of !, * and + as a lambda over the sorted input pins
proc function_lambda {function} {
  if {[string first "!(" $function] >= 0 || [regexp {[\^']} $function]} {
    utl::error FLW 79 "unsupported Liberty function $function"
  }
  set pins [lsort -unique [regexp -all -inline {[A-Za-z][A-Za-z0-9]*} $function]]
  set body [string map {* & + |} $function]
  regsub -all {!([A-Za-z][A-Za-z0-9]*)} $body {(M ^ \1)} body
  regsub -all {\m([A-Za-z][A-Za-z0-9]*)\M} $body {$\1} body
  set body [string map {"\$M" "\$::sim_mask"} $body]
  if {$body eq "1"} {
    set body {$::sim_mask}
  }
  set pins [lsearch -all -inline -not -exact $pins M]
  return [list $pins [list $pins [list expr $body]]]
}

# Start words. A sixth of them are uniform. In half, every start bit follows
# one common bit and flips with a chance of 1/4, 1/8 or 1/32, so that wide
# compares between registers come out true often enough to tell nets apart.
# In the last third each bus follows a common bit of its own, exactly or with
# flips of 1/16, so that compares come out true in every mix, as a priority
# select needs.
# CRC is linear, so the name's CRC only seeds a multiplying mixer: with CRC
# alone, the XOR of two start points would be the same for every pair of
# names that differ alike (parent[6] against out_q[46], parent[5] against
# out_q[45]).
proc mix {seed} {
  set z [expr {($seed + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF}]
  set z [expr {(($z ^ ($z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
  set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF}]
  return [expr {$z ^ ($z >> 31)}]
}

proc start_words {name} {
  global sim_words sim_mask
  set seed [expr {([zlib crc32 $name] << 32) | [zlib crc32 [string reverse $name]]}]
  regsub {^(.*)\[[0-9]+\]} $name {\1} bus
  set words {}
  for {set word 0} {$word < $sim_words} {incr word} {
    set draws {}
    foreach draw {0 1 2 3 4} {
      set seed [mix $seed]
      lappend draws [expr {$seed & $sim_mask}]
    }
    lassign $draws first second third fourth fifth
    set common [expr {[mix [expr {$word + 1}]] & $sim_mask}]
    set bus_common [expr {[mix [expr {[zlib crc32 $bus] + ($word << 32)}]] & $sim_mask}]
    switch [expr {$word % 6}] {
      1 { set value [expr {$common ^ ($first & $second & $third)}] }
      2 { set value [expr {$common ^ ($first & $second & $third & $fourth & $fifth)}] }
      3 { set value [expr {$bus_common ^ ($first & $second & $third & $fourth)}] }
      4 { set value $bus_common }
      5 { set value [expr {$common ^ ($first & $second)}] }
      default { set value $first }
    }
    lappend words $value
  }
  return $words
}

# Simulation value of a net, kept in the array named by cache_name
proc net_value {net cache_name} {
  upvar #0 $cache_name cache
  global cell_functions sim_words sim_mask
  set id [$net getId]
  if {[info exists cache($id)]} {
    return $cache($id)
  }
  set value ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set value [start_words "port [plain_name [$bterm getName]]"]
    }
  }
  if {$value eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set value [start_words "undriven [plain_name [$net getName]]"]
    } else {
      set inst [$driver getInst]
      set master [$inst getMaster]
      set pin [[$driver getMTerm] getName]
      regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} cell
      if {[$master isBlock] || [is_register_master $master] || ![dict exists $cell_functions $cell $pin]} {
        set value [start_words "cell [plain_name [$inst getName]]/$pin"]
      } else {
        lassign [dict get $cell_functions $cell $pin] pins lambda
        set inputs {}
        foreach name $pins {
          set input [[$inst findITerm $name] getNet]
          if {$input eq "NULL"} {
            lappend inputs [lrepeat $sim_words 0]
          } else {
            lappend inputs [net_value $input $cache_name]
          }
        }
        set value {}
        for {set word 0} {$word < $sim_words} {incr word} {
          lappend value [apply $lambda {*}[lmap input $inputs {lindex $input $word}]]
        }
      }
    }
  }
  set cache($id) $value
  return $value
}

proc complement {value} {
  global sim_mask
  return [lmap word $value {expr {$word ^ $sim_mask}}]
}

# A value that is almost always 0 or 1 (a wide compare, say) pairs nets by
# chance, so such nets are paired only by structure.
proc value_is_telling {value} {
  global sim_mask
  set ones 0
  foreach word $value {
    for {set bits $word} {$bits != 0} {set bits [expr {$bits & ($bits - 1)}]} {
      incr ones
    }
  }
  set total [expr {62 * [llength $value]}]
  return [expr {$ones >= 16 && $ones <= $total - 16}]
}

proc is_combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_register_master $master]}]
}

# Rectification
#
# A changed pin is best mended where the change enters its cone: when one net
# of the block, given the function of one ECO net, makes every pin in its
# fan-out agree with the ECO netlist, only that net's loads move to a copy of
# the ECO net. Simulation proposes the pairs, and the substitution is proved
# at every pin of the fan-out before it is made.

# Nets in the combinational fan-out of a net, up to limit nets, or "" if more
proc fanout_cone {net limit} {
  set cone [dict create [$net getId] $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![is_combinational [$iterm getInst]]} {
        continue
      }
      set output [output_of [$iterm getInst]]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [$output getNet]
      if {![dict exists $cone [$next getId]]} {
        dict set cone [$next getId] $next
        lappend queue $next
        if {[dict size $cone] > $limit} {
          return ""
        }
      }
    }
  }
  return $cone
}

# Value of a net with the given nets forced (a dict of net ids and values),
# inside a fan-out cone
proc forced_value {net cone forced memo_name} {
  upvar 1 $memo_name memo
  global cell_functions sim_words
  set id [$net getId]
  if {[dict exists $forced $id]} {
    return [dict get $forced $id]
  }
  if {![dict exists $cone $id]} {
    return [net_value $net base_sim]
  }
  if {[info exists memo($id)]} {
    return $memo($id)
  }
  set driver [driver_inst $net]
  set pin [[[output_of $driver] getMTerm] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] {} cell
  lassign [dict get $cell_functions $cell $pin] pins lambda
  set inputs {}
  foreach name $pins {
    lappend inputs [forced_value [[$driver findITerm $name] getNet] $cone $forced memo]
  }
  set value {}
  for {set word 0} {$word < $sim_words} {incr word} {
    lappend value [apply $lambda {*}[lmap input $inputs {lindex $input $word}]]
  }
  set memo($id) $value
  return $value
}

# Cone-end pins reached by a fan-out cone, as {name term} pairs
proc cone_end_pins {cone} {
  set pins {}
  dict for {id net} $cone {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_combinational [$iterm getInst]]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SI SE} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      lappend pins [list [end_base_name "[plain_name [[$iterm getInst] getName]]/$pin"] $iterm]
    }
  }
  return $pins
}

# Nets of a cone back from a net, to the given depth, without registers
proc fanin_nets {net depth} {
  set found [dict create]
  set level [list $net]
  for {set step 0} {$step < $depth && [llength $level] > 0} {incr step} {
    set next {}
    foreach current $level {
      set driver [driver_inst $current]
      if {$driver eq "" || ![is_combinational $driver]} {
        continue
      }
      foreach iterm [inputs_of $driver] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![dict exists $found [$input getId]]} {
          dict set found [$input getId] $input
          lappend next $input
        }
      }
    }
    set level $next
  }
  return [dict values $found]
}

proc masked {value mask} {
  return [lmap word $value bits $mask {expr {$word & $bits}}]
}

# Block nets and ECO nets that mend a changed pin by simulation, each with
# the sense of the ECO net, the fan-out cone and the pins that it reaches,
# best first. Random words seldom reach the new priority of a high entry, so
# every ECO net that the new registers reach is a candidate, and each must
# still be proved before it is used.
proc find_rectification {term eco_net eco_ends} {
  global sim_mask modified
  set target [net_value $eco_net eco_sim]
  set current [net_value [$term getNet] base_sim]
  set diff [lmap a $target b $current {expr {$a ^ $b}}]
  set found {}
  array set cost_memo {}
  set candidates {}
  foreach eco_candidate [concat [list $eco_net] [fanin_nets $eco_net 8]] {
    if {[reaches_registers $eco_candidate $::new_register_ids reaches_new]} {
      set value [net_value $eco_candidate eco_sim]
      lappend candidates [list $eco_candidate $value 0] [list $eco_candidate [complement $value] 1]
    }
  }
  foreach net [concat [list [$term getNet]] [fanin_nets [$term getNet] 6]] {
    if {[dict exists $modified [$net getId]] || [driver_inst $net] eq ""} {
      continue
    }
    set cone [fanout_cone $net 600]
    if {$cone eq "" || [drives_port $cone]} {
      continue
    }

    # Synthesis may build one signal twice, say an entry's winner once with
    # det_go folded in, or once more inside an AO21 with a third input.
    # Neither net mends the pins alone, so the block nets next to the cone
    # that carry this net's value, alone or with one input of their own gate,
    # are tried together with it first. Each item is a net, the gate that
    # joins the ECO net to that input (same, or, and) and the input.
    set sets {}
    set twins [twin_nets $net $cone]
    if {[llength $twins] > 0} {
      set joint $cone
      set substituted_ids [lmap twin $twins {[lindex $twin 0] getId}]
      set twins [lmap twin $twins {
        if {[lindex $twin 2] ne "" && [[lindex $twin 2] getId] in $substituted_ids} continue
        set twin
      }]
      foreach twin $twins {
        set twin_cone [fanout_cone [lindex $twin 0] 600]
        if {$twin_cone eq "" || [drives_port $twin_cone]} {
          set joint ""
          break
        }
        set joint [dict merge $joint $twin_cone]
      }
      if {$joint ne ""} {
        lappend sets [list [concat [list [list $net same ""]] $twins] $joint]
      }
    }
    lappend sets [list [list [list $net same ""]] $cone]

    foreach item $sets {
      lassign $item nets cone
      set flip [dict create]
      foreach substituted $nets {
        lassign $substituted other kind side
        dict set flip [$other getId] [joined_value $kind $side [complement [net_value $net base_sim]]]
      }

      # Patterns where these nets reach the pin, which must cover the change
      array unset memo
      set flipped [forced_value [$term getNet] $cone $flip memo]
      set observed [lmap a $flipped b $current {expr {$a ^ $b}}]
      if {[lmap d $diff o $observed {expr {$d & ~$o}}] ne [lrepeat [llength $diff] 0]} {
        continue
      }
      set wanted [masked [lmap a [net_value $net base_sim] d $diff {expr {$a ^ $d}}] $observed]
      set agreed 0
      foreach candidate $candidates {
        lassign $candidate eco_candidate value inverted
        if {[masked $value $observed] ne $wanted} {
          continue
        }
        set forced [dict create]
        set gates 0
        foreach substituted $nets {
          lassign $substituted other kind side
          dict set forced [$other getId] [joined_value $kind $side $value]
          incr gates [expr {$kind ne "same"}]
        }

        # Every pin in the fan-out must then agree with the ECO netlist.
        array unset memo
        set fixed {}
        set changed_pins 0
        set agree 1
        foreach end [cone_end_pins $cone] {
          lassign $end name pin
          if {![dict exists $eco_ends $name]} {
            set agree 0
            break
          }
          set pin_value [forced_value [$pin getNet] $cone $forced memo]
          set eco_value [net_value [dict get $eco_ends $name] eco_sim]
          if {$pin_value ne $eco_value} {
            set agree 0
            break
          }
          if {[net_value [$pin getNet] base_sim] ne $eco_value
              || [reaches_registers [dict get $eco_ends $name] $::new_register_ids reaches_new]} {
            incr changed_pins
          }
          lappend fixed [list $name $pin]
        }
        if {$agree} {
          set score [expr {100 * $changed_pins - [copy_cost $eco_candidate cost_memo] - $inverted - $gates}]
          lappend found [list $score $nets $eco_candidate $inverted $cone $fixed]
          set agreed 1
        }
      }
      if {$agreed} {
        break
      }
    }
  }
  return [lmap item [lrange [lsort -integer -decreasing -index 0 $found] 0 7] {lrange $item 1 end}]
}

proc drives_port {cone} {
  dict for {id net} $cone {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Block nets that feed the pins a cone reaches, outside the cone and the
# net's own fan-in, whose value is the net's or the net's joined by OR or AND
# with one input of their own gate
proc twin_nets {net cone} {
  set value [net_value $net base_sim]
  set skip [dict create]
  foreach other [fanin_nets $net 6] {
    dict set skip [$other getId] 1
  }
  set twins {}
  foreach end [cone_end_pins $cone] {
    foreach other [fanin_nets [[lindex $end 1] getNet] 6] {
      set id [$other getId]
      if {[dict exists $skip $id] || [dict exists $cone $id]} {
        continue
      }
      dict set skip $id 1
      set driver [driver_inst $other]
      if {$driver eq "" || ![is_combinational $driver] || [dict exists $::modified $id]} {
        continue
      }
      set other_value [net_value $other base_sim]
      if {$other_value eq $value} {
        lappend twins [list $other same ""]
        continue
      }
      foreach input [inputs_of $driver] {
        set side [$input getNet]
        if {$side eq "NULL" || [dict exists $cone [$side getId]] || $side eq $net} {
          continue
        }
        set side_value [net_value $side base_sim]
        if {$other_value ne $side_value && $other_value eq [joined_value or $side $value]} {
          lappend twins [list $other or $side]
          break
        }
        if {$other_value ne $side_value && $other_value eq [joined_value and $side $value]} {
          lappend twins [list $other and $side]
          break
        }
      }
    }
  }
  return $twins
}

# Value of an ECO net joined to a block net by one gate
proc joined_value {kind side value} {
  switch $kind {
    same { return $value }
    or { return [lmap a $value b [net_value $side base_sim] {expr {$a | $b}}] }
    and { return [lmap a $value b [net_value $side base_sim] {expr {$a & $b}}] }
  }
}

# Cells that copy_net would add for an ECO net
proc copy_cost {eco_net memo_name} {
  upvar 1 $memo_name memo
  global base_numbers base_values copied
  set id [$eco_net getId]
  if {[info exists memo($id)]} {
    return $memo($id)
  }
  set memo($id) 0
  set value [net_value $eco_net eco_sim]
  if {[dict exists $copied $id]
      || ([dict exists $base_numbers [net_number $eco_net eco_cache]] && [base_net_for [dict get $base_numbers [net_number $eco_net eco_cache]]] ne "")
      || ([dict exists $base_values $value] && [base_net_for [dict get $base_values $value]] ne "")} {
    set cost 0
  } elseif {[dict exists $base_values [complement $value]] && [base_net_for [dict get $base_values [complement $value]]] ne ""} {
    set cost 1
  } else {
    set driver [driver_inst $eco_net]
    if {$driver eq "" || ![is_combinational $driver]} {
      return 0
    }
    set cost [expr {[is_transparent_master [$driver getMaster]] ? 0 : 1}]
    foreach input [inputs_of $driver] {
      incr cost [copy_cost [$input getNet] memo]
    }
  }
  set memo($id) $cost
  return $cost
}

# Whether an ECO net depends on one of the given registers through logic
proc reaches_registers {net registers memo_name} {
  upvar #0 $memo_name memo
  set id [$net getId]
  if {[info exists memo($id)]} {
    return $memo($id)
  }
  set memo($id) 0
  set driver [driver_inst $net]
  if {$driver eq ""} {
    return 0
  }
  if {![is_combinational $driver]} {
    set memo($id) [dict exists $registers [$driver getId]]
    return $memo($id)
  }
  foreach iterm [inputs_of $driver] {
    if {[$iterm getNet] ne "NULL" && [reaches_registers [$iterm getNet] $registers $memo_name]} {
      set memo($id) 1
      break
    }
  }
  return $memo($id)
}

# Proof
#
# A net of the block stands in for a net of the ECO netlist only when the two
# are proved equal, or opposite, over the registers, ports and macros, which
# both netlists name alike. A batch of pairs is written as one module with an
# XOR output for each pair, and ABC's fraig merges what SAT proves equal, so a
# proved output becomes the constant 0. A pair that runs out of conflicts or
# time stays unproved and is not used.
set proof_conflicts 20000
set proof_seconds 900
set proof_runs 0
set proof_opens 0
set proof_override [dict create]
array set proof_cache {}

proc proof_key {net eco_net opposite} {
  return "[$net getId],[$eco_net getId],$opposite"
}

# Verilog wire of a net of one side (b for the block, e for the ECO netlist),
# writing its cone into proof_lines
proc proof_wire {net side} {
  global proof_done proof_lines proof_inputs cell_function_text
  if {$net eq "NULL"} {
    set cut "$side open [incr ::proof_opens]"
    dict set proof_inputs $cut "c\[[dict size $proof_inputs]\]"
    return [dict get $proof_inputs $cut]
  }
  set wire $side[$net getId]
  if {[info exists proof_done($wire)]} {
    return $wire
  }
  set proof_done($wire) 1
  if {$side eq "b" && [dict exists $::proof_override [$net getId]]} {
    lassign [dict get $::proof_override [$net getId]] eco_net opposite kind other
    set source [proof_wire $eco_net e]
    set expression [expr {$opposite ? "~$source" : $source}]
    if {$kind in {or and}} {
      set expression "($expression) [dict get {or | and &} $kind] [proof_wire $other b]"
    }
    lappend proof_lines "  wire $wire;" "  assign $wire = $expression;"
    return $wire
  }
  set cut ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set cut "port [plain_name [$bterm getName]]"
    }
  }
  set driver ""
  if {$cut eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set cut "$side undriven [$net getId]"
    }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} cell
    if {[$master isBlock] || [is_register_master $master]} {
      set cut "cell [plain_name [$inst getName]]/$pin"
    } elseif {![dict exists $cell_function_text $cell $pin]} {
      set cut "$side cell [$inst getId]/$pin"
    } else {
      set function [string trim [dict get $cell_function_text $cell $pin]]
      if {$function in {0 1}} {
        set expression "1'b$function"
      } else {
        set map [dict create]
        foreach name [lsort -unique [regexp -all -inline {[A-Za-z][A-Za-z0-9]*} $function]] {
          dict set map $name [proof_wire [[$inst findITerm $name] getNet] $side]
        }
        regsub -all {[A-Za-z][A-Za-z0-9]*} $function {[dict get $map &]} expression
        set expression [string map {! ~ * & + |} [subst -nobackslashes -novariables $expression]]
      }
      lappend proof_lines "  assign $wire = $expression;"
    }
  }
  if {$cut ne ""} {
    if {![dict exists $proof_inputs $cut]} {
      dict set proof_inputs $cut "c\[[dict size $proof_inputs]\]"
    }
    lappend proof_lines "  assign $wire = [dict get $proof_inputs $cut];"
  }
  lappend proof_lines "  wire $wire;"
  return $wire
}

# Proves a list of {block_net eco_net opposite} and returns a 1 or 0 for each
proc prove_pairs {pairs} {
  global proof_cache
  set todo {}
  foreach pair $pairs {
    set key [proof_key {*}$pair]
    if {![info exists proof_cache($key)]} {
      set proof_cache($key) 0
      lappend todo $pair
    }
  }
  if {[llength $todo] > 0} {
    foreach pair $todo proved [prove_batch $todo] {
      set proof_cache([proof_key {*}$pair]) $proved
    }
  }
  return [lmap pair $pairs {set proof_cache([proof_key {*}$pair])}]
}

# Proves pairs with block nets standing for a copy of an ECO net, each as
# the copy itself or the copy joined to a block net by OR or AND
proc prove_substitution {nets eco_net opposite pairs} {
  set ::proof_override [dict create]
  foreach item $nets {
    lassign $item net kind side
    dict set ::proof_override [$net getId] [list $eco_net $opposite $kind $side]
  }
  set results [prove_batch $pairs]
  set ::proof_override [dict create]
  return [expr {[llength $pairs] > 0 && [lsearch $results 0] < 0}]
}

proc prove_batch {pairs} {
  global proof_lines proof_inputs proof_done proof_runs proof_conflicts proof_seconds build_dir
  set proof_lines {}
  set proof_inputs [dict create]
  array unset proof_done
  set outputs {}
  foreach pair $pairs {
    lassign $pair net eco_net opposite
    set left [proof_wire $net b]
    set right [proof_wire $eco_net e]
    lappend outputs "$left ^ [expr {$opposite ? "~$right" : $right}]"
  }
  file mkdir $build_dir/proof
  set stem $build_dir/proof/batch_[incr proof_runs]
  set channel [open $stem.v w]
  puts $channel "module eco_proof (input \[[expr {max(1, [dict size $proof_inputs]) - 1}]:0\] c, output \[[expr {[llength $outputs] - 1}]:0\] p);"
  puts $channel [join [lsearch -all -inline $proof_lines "  wire *"] \n]
  puts $channel [join [lsearch -all -inline -not $proof_lines "  wire *"] \n]
  set index 0
  foreach output $outputs {
    puts $channel "  assign p\[$index\] = $output;"
    incr index
  }
  puts $channel "endmodule"
  close $channel

  set start [clock seconds]
  set failed [catch {
    exec yosys -q -p "read_verilog $stem.v; hierarchy -top eco_proof; proc; techmap; opt_clean; write_blif $stem.blif"
    exec timeout $proof_seconds yosys-abc -c "read_blif $stem.blif; strash; fraig -C $proof_conflicts; write_blif $stem.out.blif" > $stem.abc.log
  } message]
  if {$failed} {
    puts "ECO proof: batch [file tail $stem] of [llength $pairs] pairs failed ($message)"
    # A batch that runs out of time is split, so that one hard pair does not
    # leave the others unproved.
    if {[llength $pairs] > 1 && [clock seconds] - $start >= $proof_seconds} {
      set half [expr {[llength $pairs] / 2}]
      return [concat [prove_batch [lrange $pairs 0 [expr {$half - 1}]]] [prove_batch [lrange $pairs $half end]]]
    }
    return [lrepeat [llength $pairs] 0]
  }

  set channel [open $stem.out.blif]
  set lines [split [read $channel] \n]
  close $channel
  set results [lrepeat [llength $pairs] 0]
  for {set line 0} {$line < [llength $lines] - 1} {incr line} {
    if {[regexp {^\.names p\[([0-9]+)\]$} [string trim [lindex $lines $line]] -> index]
        && [string trim [lindex $lines [expr {$line + 1}]]] eq "0"} {
      lset results $index 1
    }
  }
  set proved [llength [lsearch -all $results 1]]
  if {[llength $pairs] > 20} {
    puts "ECO proof: [file tail $stem], $proved of [llength $pairs] pairs proved, [dict size $proof_inputs] inputs, [expr {[clock seconds] - $start}] s"
  }
  return $results
}
