# Two engines from the LEF abstract in a scratch floorplan: panel 0 in R0 and
# panel 1 beside it in each orientation, every signal pin checked against the
# routing tracks of a top laid out as the platform lays out the block's own.
# The run fails if an orientation in ENGINE_ORIENTATIONS (R0 unless given)
# fails; the others are reported.
#
# Run as: ENGINE_LEF=build/views/prach_engine/prach_engine.lef OUT_DIR=build/two_engines \
#           openroad -no_init -exit scripts/check_two_engines.tcl

set engine_lef $::env(ENGINE_LEF)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set orientations {R0 MX MY R180}
set required R0
if {[info exists ::env(ENGINE_ORIENTATIONS)]} {
  set required $::env(ENGINE_ORIENTATIONS)
}
file mkdir $out_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $engine_lef

set master [[ord::get_db] findMaster prach_engine]
if {$master eq "NULL"} {
  puts "TWO ENGINES FAIL: no macro prach_engine in $engine_lef"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]

# Scratch top with two unconnected engines
set top_file $out_dir/two_engines.v
set channel [open $top_file w]
puts $channel "module two_engines ();"
puts $channel "  prach_engine panel_0 ();"
puts $channel "  prach_engine panel_1 ();"
puts $channel "endmodule"
close $channel
read_verilog $top_file
link_design two_engines

# 20 um between the engines and around them
set gap 20.0
set die_width [expr {3 * $gap + 2 * $width}]
set die_height [expr {2 * $gap + $height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1 1 [expr {$die_width - 1}] [expr {$die_height - 1}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]

# Track coordinates of a layer across its preferred direction
proc on_track {layer position} {
  global block units
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set count [$grid getNumGridPatternsY]
    set pattern_grid getGridPatternY
  } else {
    set count [$grid getNumGridPatternsX]
    set pattern_grid getGridPatternX
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [$grid $pattern_grid $index] origin lines step
    set offset [expr {$position - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
      return 1
    }
  }
  return 0
}

# Signal pins of an instance whose centre lies off the top's tracks
proc off_track_pins {inst} {
  set off {}
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set centre [expr {[$layer getDirection] eq "HORIZONTAL" \
        ? ([$rect yMin] + [$rect yMax]) / 2 : ([$rect xMin] + [$rect xMax]) / 2}]
      incr pins
      if {![on_track $layer $centre]} {
        lappend off "[[$iterm getMTerm] getName] ([$layer getName])"
      }
    }
  }
  return [list $pins $off]
}

set failures 0
set panel_0 [$block findInst panel_0]
set panel_1 [$block findInst panel_1]
place_macro -macro_name panel_0 -location [list $gap $gap] -orientation R0
set location_1 [list [expr {2 * $gap + $width}] $gap]

# place_macro moves a macro onto the tracks and refuses one that cannot be
# aligned. Such a copy is then placed by odb where place_macro put the R0
# copy, so that the pins off track can be counted.
foreach orientation $orientations {
  $panel_1 setPlacementStatus UNPLACED
  set note ""
  if {[catch {place_macro -macro_name panel_1 -location $location_1 -orientation $orientation} message]} {
    set note " (place_macro: $message)"
    $panel_1 setOrient $orientation
    $panel_1 setLocation {*}$on_track_location
    $panel_1 setPlacementStatus PLACED
  }
  if {$orientation eq "R0"} {
    set on_track_location [list [[$panel_1 getBBox] xMin] [[$panel_1 getBBox] yMin]]
  }
  set ok 1
  set row {}
  foreach inst [list $panel_0 $panel_1] {
    lassign [off_track_pins $inst] pins off
    set box [$inst getBBox]
    lappend row [format "%s %s at (%.3f, %.3f), %d pins, %d off track" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] $pins [llength $off]]
    if {[llength $off] > 0} {
      set ok 0
      set layers [dict create]
      foreach pin $off {
        dict incr layers [string trim [lindex $pin end] ()]
      }
      lappend row "off track by layer: $layers, for example [lrange $off 0 1]"
    }
  }
  set box_0 [$panel_0 getBBox]
  set box_1 [$panel_1 getBBox]
  if {[$box_1 xMin] < [$box_0 xMax] && [$box_0 xMin] < [$box_1 xMax]} {
    set ok 0
    lappend row "engines overlap"
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $orientation: [join $row {; }]$note"
  if {!$ok && $orientation in $required} {
    incr failures
  }
}

if {$failures > 0} {
  puts "TWO ENGINES FAIL: $failures of the orientations $required"
  exit 1
}
puts "TWO ENGINES PASS: $required"
