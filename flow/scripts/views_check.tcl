# Checks of the hand-off views against the database they were written from
source [file dirname [info script]]/lib.tcl

set prefix $::env(VIEWS_PREFIX)
set corners $::env(VIEWS_CORNERS)
set modes $::env(VIEWS_MODES)
set failures 0

proc check {name ok text} {
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc same_size {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}

foreach file [list $prefix.gds $prefix.lef $prefix.v] {
  if {![file exists $file] || [file size $file] == 0} {
    check files 0 "$file is missing or empty"
  }
}

# Expected figures from the database
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set port_names {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  lappend port_names [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set port_names [lsort $port_names]
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
puts "Database: $design, die $die_width x $die_height um, [llength $port_names] ports ($signal_ports signal), $wired_nets routed signal nets"

# Layout: one top cell of the design's name covering the die
set gds_lines [exec klayout -b -r [file dirname [info script]]/views_gds.py -rd gds=$prefix.gds]
set tops [regexp -all -inline -line {^top .*$} $gds_lines]
if {[llength $tops] == 1 && [regexp {^top (\S+) (\S+) (\S+) (\S+) (\S+)} [lindex $tops 0] -> top x1 y1 x2 y2]} {
  set ok [expr {$top eq $design && [same_size $x1 0] && [same_size $y1 0] \
    && [same_size $x2 $die_width] && [same_size $y2 $die_height]}]
  check gds $ok "top cell $top, extent $x1 $y1 $x2 $y2"
} else {
  check gds 0 "expected one top cell, read: $gds_lines"
}

# Abstract: macro name, size, supply pins and every port
set lef [read_text $prefix.lef]
set lef_ok [regexp {MACRO (\S+)\s+FOREIGN \S+ 0 0 ;\s+CLASS BLOCK ;\s+SIZE (\S+) BY (\S+) ;} $lef -> macro width height]
if {$lef_ok} {
  check lef_macro [expr {$macro eq $design && [same_size $width $die_width] && [same_size $height $die_height]}] \
    "macro $macro, $width x $height um"
} else {
  check lef_macro 0 "no MACRO, CLASS BLOCK and SIZE statements"
}
set lef_pins [lsort [lmap {- name} [regexp -all -inline -line {^  PIN (\S+)$} $lef] {set name}]]
check lef_pins [expr {$lef_pins eq $port_names}] "[llength $lef_pins] pins, [llength $port_names] ports in the database"
set supplies_ok [expr {[regexp {PIN VDD\s+DIRECTION INOUT ;\s+USE POWER ;\s+PORT\s+LAYER M9 ;} $lef] \
  && [regexp {PIN VSS\s+DIRECTION INOUT ;\s+USE GROUND ;\s+PORT\s+LAYER M9 ;} $lef]}]
check lef_supplies $supplies_ok "VDD and VSS as power and ground pins on M9"

# Netlist: the module with every signal port bit
set netlist [read_text $prefix.v]
set netlist_bits 0
foreach {- msb lsb} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\S+;} $netlist] {
  incr netlist_bits [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
}
set modules [regexp -all -inline -line {^module (\S+)} $netlist]
check netlist [expr {[lindex $modules 1] eq $design && [llength $modules] == 2 && $netlist_bits == $signal_ports}] \
  "modules [lmap {- name} $modules {set name}], $netlist_bits port bits"

# Parasitics: design name and one net for every routed signal net
foreach corner $corners {
  set spef $prefix\_$corner.spef
  if {![file exists $spef]} {
    check spef_$corner 0 "$spef is missing"
    continue
  }
  set header [exec head -n 20 $spef]
  set spef_nets [exec grep -c {^\*D_NET } $spef]
  check spef_$corner [expr {[string match "*\*DESIGN \"$design\"*" $header] && $spef_nets == $wired_nets}] \
    "$spef_nets nets"
}

# Timing models: each parses, holds the block's cell with every port, and
# has its own corner's clock insertion delay
set insertion {}
foreach corner $corners {
  set liberty $prefix\_$corner.lib
  if {![file exists $liberty]} {
    check liberty_$corner 0 "$liberty is missing"
    continue
  }
  if {[catch {read_liberty $liberty} message]} {
    check liberty_$corner 0 "$liberty does not read: $message"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
    if {![$pin is_bus]} {
      lappend pins [$pin name]
    }
  }
  set text [read_text $liberty]
  set delay ""
  set clock_pin [string first {pin("core_clk")} $text]
  if {$clock_pin >= 0} {
    regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      [string range $text $clock_pin [expr {$clock_pin + 1000}]] -> delay
  }
  set arcs [regexp -all {related_pin\s*:} $text]
  dict set insertion $corner $delay
  check liberty_$corner [expr {[llength $pins] == [llength $port_names] && $arcs > $signal_ports / 2 && $delay ne ""}] \
    "[llength $pins] pins, $arcs timing groups, core_clk insertion $delay ps"
}
if {[dict size $insertion] == 3 && [lsearch [dict values $insertion] ""] < 0} {
  set ss [dict get $insertion SS]
  set tt [dict get $insertion TT]
  set ff [dict get $insertion FF]
  check liberty_corners [expr {$ss > $tt && $tt > $ff}] "core_clk insertion SS $ss, TT $tt, FF $ff ps"
} else {
  check liberty_corners 0 "insertion delays missing: $insertion"
}

# Constraints: the model SDC lost only the driving cells, and each mode has its clocks
set model_sdc [read_text $::env(BUILD_DIR)/${design}_model.sdc]
check sdc_model [expr {![regexp {set_driving_cell} [regsub -all -line {^#.*$} $model_sdc ""]] && [regexp {create_clock} $model_sdc]}] \
  "timing models read an SDC without set_driving_cell"
set periods {func {core_clk 1000 beam_clk 3200} shift {core_clk 10000 beam_clk 10000}}
foreach mode $modes {
  set sdc_file $prefix\_$mode.sdc
  set sdc [expr {[file exists $sdc_file] ? [read_text $sdc_file] : ""}]
  set found {}
  foreach {- clock period} [regexp -all -inline {create_clock -name (\S+) -period ([0-9.]+)} $sdc] {
    lappend found $clock [expr {round($period)}]
  }
  set expected [dict get $periods $mode]
  set ok [expr {[dict size $found] == [dict size $expected]}]
  dict for {clock period} $expected {
    if {![dict exists $found $clock] || [dict get $found $clock] != $period} {
      set ok 0
    }
  }
  set delays [regexp -all {set_input_delay} $sdc]
  check sdc_$mode [expr {$ok && $delays > 0}] "clocks $found, $delays input delays"
}

if {$failures > 0} {
  puts "VIEWS FAIL: $failures check(s) failed"
  exit 1
}
puts "VIEWS PASS"
