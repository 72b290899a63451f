# Scan chains, macro enables and netlist of a stage database, for the shift simulation
#
# Run as: openroad -no_init -exit tests/scan_shift/scan_chains.tcl
# with SCAN_ODB naming the database and SCAN_OUT the folder to write into.

set odb_file $::env(SCAN_ODB)
set out_dir $::env(SCAN_OUT)

proc fail {message} {
  puts "SCAN TRACE FAIL: $message"
  exit 1
}

if {![file exists $odb_file]} {
  fail "no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $odb_file"
}

# Chip enables of each macro, as the models in models/ name them
set enable_pins {
  fakeram_256x64    {ce_in}
  fakeram7_64x28    {ce_in}
  fakeregfile_64x64 {wen_in ren_in}
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Any name written as an escaped identifier, which Verilog takes to be the
# same as the plain one
proc verilog_name {name} {
  return "\\[plain_name $name] "
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Chain elements reached from a net through repeaters: the SI pins of scan
# flops and the scan_out ports, each with the inversions counted on the way
# (a flop's own inversion included, since it is recorded at its QN)
proc chain_successors {net inversions} {
  set found {}
  set seen [dict create]
  set queue [list [list $net $inversions]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain_name [$bterm getName]]]} {
        lappend found [list port [plain_name [$bterm getName]] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst [expr {$inversions + 1}]]
      } elseif {[is_repeater $inst]} {
        set step [string match INV* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through the tree's buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain_name [$bterm getName]]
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

# Ports
set inputs {}
set outputs {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain_name [$bterm getName]]
  switch [$bterm getIoType] {
    INPUT { lappend inputs $name }
    OUTPUT { lappend outputs $name }
    default { fail "port $name is neither input nor output" }
  }
  if {[regexp {^scan_in\[([0-9]+)\]$} $name -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
if {$chain_count == 0} {
  fail "no scan_in port"
}
set shift_pins {core_clk beam_clk core_rst_n beam_rst_n scan_en test_mode}
foreach port $shift_pins {
  if {$port ni $inputs} {
    fail "no input port $port"
  }
}

proc find_port {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return "NULL"
}

# Chains, from scan_in[c] through SI and QN to scan_out[c]
set problems {}
set chains {}
set in_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [find_port "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing or drives nothing"
    continue
  }
  if {[find_port "scan_out\[$chain\]"] eq "NULL"} {
    lappend problems "no port scan_out\[$chain\]"
    continue
  }
  set net [$port getNet]
  set inversions 0
  set flops {}
  set clock ""
  set complete 0
  while 1 {
    set next [chain_successors $net $inversions]
    if {[llength $next] != 1} {
      lappend problems "chain $chain has [llength $next] successors after [llength $flops] flops"
      break
    }
    lassign [lindex $next 0] kind item inversions
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on $item"
        break
      }
      set complete 1
      break
    }
    set name [plain_name [$item getName]]
    if {[dict exists $in_chain $name]} {
      lappend problems "chain $chain meets $name a second time"
      break
    }
    dict set in_chain $name $chain
    set flop_clock [clock_port [$item findITerm CLK]]
    if {$clock eq ""} {
      set clock $flop_clock
    } elseif {$flop_clock ne $clock} {
      lappend problems "chain $chain runs from $clock into $name on '$flop_clock'"
    }
    lappend flops [list $name [expr {$inversions % 2}]]
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at $name"
      break
    }
  }
  if {!$complete} {
    continue
  }
  if {[llength $flops] == 0} {
    lappend problems "chain $chain holds no flop"
    continue
  }
  if {$clock ni {core_clk beam_clk}} {
    lappend problems "chain $chain is clocked from '$clock'"
    continue
  }
  lappend chains [list $chain $clock $flops $inversions]
  puts [format "Chain %2d: %-8s %4d flops, %4d inversions" $chain $clock [llength $flops] $inversions]
}

# Chains of one clock end within one flop of each other
set lengths [dict create]
foreach item $chains {
  lassign $item chain clock flops
  dict lappend lengths $clock [llength $flops]
}
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} {
    lappend problems "the chains on $clock differ by $spread flops ([join $counts { }])"
  }
}

# Scan flops that no chain reaches would go untested
set scan_flops {}
set outside {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
    if {![dict exists $in_chain [plain_name [$inst getName]]]} {
      lappend outside [plain_name [$inst getName]]
    }
  }
}
if {[llength $outside] > 0} {
  lappend problems "[llength $outside] scan flops are in no chain, such as [lindex $outside 0]"
}

# Macro enables
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $enable_pins $master]} {
    lappend problems "macro [plain_name [$inst getName]] of $master has no known enable pin"
    continue
  }
  foreach pin [dict get $enable_pins $master] {
    if {[$inst findITerm $pin] eq "NULL"} {
      lappend problems "macro [plain_name [$inst getName]] has no pin $pin"
      continue
    }
    lappend enables [list [plain_name [$inst getName]] $pin]
  }
}
if {[llength $enables] == 0} {
  lappend problems "no macro enable found"
}

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "SCAN TRACE FAIL: $problem"
  }
  exit 1
}
puts "Scan flops: [llength $scan_flops] in [llength $chains] chains; macro enables: [llength $enables]"

# Chain description
#
# A chain line gives the clock, the length, the inversions from scan_in to
# scan_out and the index of the first flop. Flops follow from scan_in to
# scan_out, each with the parity of the inversions up to its QN.
set flop_count [llength [dict keys $in_chain]]
set longest 0
foreach item $chains {
  set longest [expr {max($longest, [llength [lindex $item 2]])}]
}
file mkdir $out_dir
set description [open $out_dir/chains.txt w]
puts $description "chains $chain_count flops $flop_count enables [llength $enables]"
set first 0
foreach item $chains {
  lassign $item chain clock flops inversions
  puts $description "chain $chain $clock [llength $flops] $inversions $first"
  incr first [llength $flops]
}
set index 0
foreach item $chains {
  lassign $item chain clock flops
  set position 1
  foreach flop $flops {
    lassign $flop name parity
    puts $description "flop $index $chain $position $parity $name"
    incr index
    incr position
  }
}
set index 0
foreach enable $enables {
  lassign $enable name pin
  puts $description "enable $index $name $pin"
  incr index
}
close $description

# Testbench sizes
set functional_inputs {}
foreach name $inputs {
  if {$name ni $shift_pins && ![string match scan_in* $name]} {
    lappend functional_inputs $name
  }
}
set sizes [open $out_dir/scan_sizes.vh w]
puts $sizes "localparam CHAINS = $chain_count;"
puts $sizes "localparam FLOPS = $flop_count;"
puts $sizes "localparam ENABLES = [llength $enables];"
puts $sizes "localparam INPUTS = [llength $functional_inputs];"
puts $sizes "localparam LONGEST = $longest;"
close $sizes

# Design instance and probes
#
# Every scan flop gets 1 ns from clock to QN by SDF, with every other cell at
# zero delay. A zero-delay clock tree reaches flops a different number of
# delta cycles after the edge, and without that delay a flop can take its
# neighbour's new value.
set design [open $out_dir/scan_design.vh w]
puts $design "prach_engine dut ("
set connections {}
foreach name $inputs {
  if {[regexp {^scan_in\[([0-9]+)\]$} $name -> bit]} {
    lappend connections "  .[verilog_name $name](scan_in\[$bit\])"
  } elseif {$name in $shift_pins} {
    lappend connections "  .[verilog_name $name]($name)"
  }
}
set bit 0
foreach name $functional_inputs {
  lappend connections "  .[verilog_name $name](functional_in\[$bit\])"
  incr bit
}
foreach name $outputs {
  if {[regexp {^scan_out\[([0-9]+)\]$} $name -> bit]} {
    lappend connections "  .[verilog_name $name](scan_out\[$bit\])"
  }
}
# A port named base[bit] without escapes is a bit of a bus port in the
# netlist, which is connected whole, most significant bit first.
set bus_ports 1
foreach bterm [$block getBTerms] {
  if {[string first "\\" [$bterm getName]] >= 0} {
    set bus_ports 0
  }
}
set buses [dict create]
set plain {}
foreach connection $connections {
  regexp {^  \.\\?(\S+) ?\((.*)\)$} $connection -> port signal
  if {$bus_ports && [regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]$} $port -> base bit]} {
    dict set buses $base $bit $signal
  } else {
    lappend plain $connection
  }
}
dict for {base bits} $buses {
  set width [expr {[tcl::mathfunc::max {*}[dict keys $bits]] + 1}]
  if {[dict size $bits] != $width} {
    fail "bus port $base has [dict size $bits] of $width bits connected"
  }
  set signals {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend signals [dict get $bits $bit]
  }
  lappend plain "  .$base\({[join $signals {, }]}\)"
}
puts $design [join $plain ",\n"]
puts $design ");"
set index 0
foreach item $chains {
  foreach flop [lindex $item 2] {
    puts $design "assign flop_state\[$index\] = dut.[verilog_name [lindex $flop 0]].QN;"
    incr index
  }
}
set index 0
foreach enable $enables {
  lassign $enable name pin
  puts $design "assign macro_enable\[$index\] = dut.[verilog_name $name].$pin;"
  incr index
}
puts $design "initial begin"
set sdf_files [dict create]
foreach inst $scan_flops {
  set master [regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_R]
  dict set sdf_files $master [file normalize $out_dir/scan_flop_$master.sdf]
  puts $design "  \$sdf_annotate(\"[dict get $sdf_files $master]\", dut.[verilog_name [$inst getName]]);"
}
puts $design "end"
close $design

dict for {master path} $sdf_files {
  set sdf [open $path w]
  puts $sdf "(DELAYFILE"
  puts $sdf "(SDFVERSION \"3.0\")"
  puts $sdf "(TIMESCALE 1ns)"
  puts $sdf "(CELL (CELLTYPE \"$master\") (INSTANCE)"
  puts $sdf "  (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN (1.0) (1.0)))))"
  puts $sdf ")"
  close $sdf
}

# Netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [string match ENDCAP* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/prach_engine.v
puts "Netlist: $out_dir/prach_engine.v"
