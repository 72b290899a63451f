# Supply bumps of the SoC as feed points for the drop analysis, printed as
# the [power] sources of the sign-off configuration.
#
# Each rail has a bump every 50 um, the VSS lattice offset by half a pitch
# in both directions. A bump's 16 um pad lands on every M9 strap of its rail
# that runs under it, so each such strap gets four points spread over the
# pad's height. A strap counts when its centre lies under the pad.
#
# The straps stop short of the die edge, so a pad in the top or bottom row
# can hang over a strap's end. Its points are kept on the strap's metal,
# since a point off the metal stops the analysis (unconnected shape).
# Run as: ODB=build/flow/2_pdn.odb OUT=FILE openroad -no_init -exit scripts/bump_sources.tcl
set pitch 50.0
set pad 16.0
set points_per_strap 4

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]

proc m9_straps {block net_name dbu} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "no M9 straps on $net_name"
  }
  return [lsort -real -index 0 -unique $straps]
}

set lines {}
foreach {net first} {VDD 25.0 VSS 50.0} {
  set straps [m9_straps $block $net $dbu]
  set points {}
  set bumps 0
  for {set x $first} {$x < $die_x} {set x [expr {$x + $pitch}]} {
    for {set y $first} {$y < $die_y} {set y [expr {$y + $pitch}]} {
      incr bumps
      set under 0
      foreach strap $straps {
        lassign $strap xl xh yl yh
        if {abs(($xl + $xh) / 2 - $x) > $pad / 2} {
          continue
        }
        incr under
        set width [expr {$xh - $xl}]
        set step [expr {($pad - $width) / ($points_per_strap - 1)}]
        for {set k 0} {$k < $points_per_strap} {incr k} {
          set point_y [expr {$y - $pad / 2 + $width / 2 + $k * $step}]
          set point_y [expr {min(max($point_y, $yl + $width / 2), $yh - $width / 2)}]
          lappend points [format {["M9", %.3f, %.3f]} [expr {($xl + $xh) / 2}] $point_y]
        }
      }
      if {$under == 0} {
        error "no $net strap under the bump at $x $y"
      }
    }
  }
  puts stderr "$net: $bumps bumps, [llength $points] points"
  lappend lines "sources.$net = \[[join $points {, }]\]"
}
set stream [open $::env(OUT) w]
puts $stream [join $lines "\n"]
close $stream
