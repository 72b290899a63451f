# Supply grid of an ECO database against its base, shape by shape
#
# Run as: openroad -no_init -exit scripts/check_grid_unchanged.tcl
# with ECO_BASE_ODB and ECO_ODB naming the databases. Every special wire and
# via of VDD and VSS on every layer must be in both, with the same layer, box,
# shape type and via. A shape that moved counts as one missing and one added.

proc fail {message} {
  puts "GRID FAIL: $message"
  exit 1
}

proc open_block {variable} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "no block in $path"
  }
  return [$chip getBlock]
}

set base [open_block ECO_BASE_ODB]
set eco [open_block ECO_ODB]

set dbu [$base getDbUnitsPerMicron]
if {[$eco getDbUnitsPerMicron] != $dbu} {
  fail "database units differ: $dbu and [$eco getDbUnitsPerMicron] per um"
}

# Via descriptions
#
# A via is named with its parameters, or with its boxes when it has none, so
# that a master edited in place under the same name still differs.
set via_fields {XCutSize YCutSize XCutSpacing YCutSpacing XBottomEnclosure YBottomEnclosure
  XTopEnclosure YTopEnclosure NumCutRows NumCutCols XOrigin YOrigin XBottomOffset YBottomOffset
  XTopOffset YTopOffset}

proc via_text {via} {
  global via_fields via_cache
  if {[info exists via_cache($via)]} {
    return $via_cache($via)
  }
  set text [list [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  if {[$via hasParams]} {
    set params [$via getViaParams]
    foreach field $via_fields {
      lappend text [$params get$field]
    }
  } else {
    foreach box [$via getBoxes] {
      lappend text [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set via_cache($via) $text
  return $text
}

# Shapes of both rails
#
# A shape is keyed by net, layer, shape type, via and box. Keys are counted,
# because a net can hold two equal shapes.
proc grid_shapes {block variable} {
  set shapes [dict create]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name in $::env($variable)"
    }
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set kind tech
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
            set kind block
          }
          set layer [[[$via getBottomLayer] getUpperLayer] getName]
          set shape [list $kind [via_text $via]]
        } else {
          set layer [[$box getTechLayer] getName]
          set shape wire
        }
        dict incr shapes [list $name $layer [$box getWireShapeType] $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr count
      }
    }
    if {$count == 0} {
      fail "$name has no special wires in $::env($variable)"
    }
  }
  return $shapes
}

set base_shapes [grid_shapes $base ECO_BASE_ODB]
set eco_shapes [grid_shapes $eco ECO_ODB]

# Comparison
set layer_order [dict create]
foreach layer [[[$base getDataBase] getTech] getLayers] {
  dict set layer_order [$layer getName] [dict size $layer_order]
}

set totals [dict create]
set differences {}
foreach key [lsort -unique [concat [dict keys $base_shapes] [dict keys $eco_shapes]]] {
  set before [expr {[dict exists $base_shapes $key] ? [dict get $base_shapes $key] : 0}]
  set after [expr {[dict exists $eco_shapes $key] ? [dict get $eco_shapes $key] : 0}]
  set group [lrange $key 0 1]
  if {![dict exists $totals $group]} {
    dict set totals $group [list 0 0 0 0]
  }
  lassign [dict get $totals $group] base_count eco_count missing added
  incr base_count $before
  incr eco_count $after
  if {$before > $after} {
    incr missing [expr {$before - $after}]
    lappend differences [list {*}$key missing]
  } elseif {$after > $before} {
    incr added [expr {$after - $before}]
    lappend differences [list {*}$key added]
  }
  dict set totals $group [list $base_count $eco_count $missing $added]
}

proc group_order {first second} {
  global layer_order
  set net_order [string compare [lindex $first 0] [lindex $second 0]]
  if {$net_order != 0} {
    return $net_order
  }
  return [expr {[dict get $layer_order [lindex $first 1]] - [dict get $layer_order [lindex $second 1]]}]
}

puts [format "%-4s %-6s %8s %8s %8s %8s" net layer base eco missing added]
set missing_total 0
set added_total 0
set base_total 0
foreach group [lsort -command group_order [dict keys $totals]] {
  lassign [dict get $totals $group] base_count eco_count missing added
  puts [format "%-4s %-6s %8d %8d %8d %8d" {*}$group $base_count $eco_count $missing $added]
  incr missing_total $missing
  incr added_total $added
  incr base_total $base_count
}

# First differences
if {[llength $differences] > 0} {
  puts "first differences (box in um):"
  set differences [lsort -integer -index 5 $differences]
  set differences [lsort -integer -index 4 $differences]
  foreach difference [lrange [lsort -command group_order $differences] 0 9] {
    lassign $difference net layer type shape x0 y0 x1 y1 change
    set box [format "(%.3f %.3f) (%.3f %.3f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    set what [expr {$shape eq "wire" ? "wire" : "[lindex $shape 0] via [lindex $shape 1 0]"}]
    puts [format "  %-7s %-3s %-3s %-10s %s %s" $change $net $layer $type $what $box]
  }
  fail "$missing_total missing and $added_total added against $base_total shapes in the base"
}
puts "GRID PASS: $base_total special shapes of VDD and VSS unchanged on every layer"
