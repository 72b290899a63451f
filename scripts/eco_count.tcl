# Cells added, removed, resized and moved by an ECO, from the two databases
#
# Run as: openroad -no_init -exit scripts/eco_count.tcl
# with ECO_BASE_ODB and ECO_ODB naming the databases and ECO_LIMIT the most
# cells that may be added, resized or moved together (400 unless given).
# Fillers are counted apart, since the ECO removes and places them again.

proc fail {message} {
  puts "ECO COUNT FAIL: $message"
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

set limit 400
if {[info exists ::env(ECO_LIMIT)]} {
  set limit $::env(ECO_LIMIT)
}
if {![string is integer -strict $limit] || $limit < 0} {
  fail "limit '$limit' is not a count"
}

set base [open_block ECO_BASE_ODB]
set eco [open_block ECO_ODB]

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# Cells of each database by name
set base_cells [dict create]
set base_fillers 0
foreach inst [$base getInsts] {
  if {[is_filler $inst]} {
    incr base_fillers
  } else {
    dict set base_cells [$inst getName] $inst
  }
}
if {[dict size $base_cells] == 0} {
  fail "no cells in $::env(ECO_BASE_ODB)"
}

set added {}
set resized {}
set moved {}
set eco_fillers 0
set seen [dict create]
foreach inst [$eco getInsts] {
  if {[is_filler $inst]} {
    incr eco_fillers
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  dict set seen $name 1
  set before [dict get $base_cells $name]
  if {[[$before getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {[$before getLocation] ne [$inst getLocation] || [$before getOrient] ne [$inst getOrient]} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $base_cells] {
  if {![dict exists $seen $name]} {
    lappend removed $name
  }
}

puts [format "%-10s %7s  %s" kind cells examples]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  puts [format "%-10s %7d  %s" $kind [llength $names] [join [lrange [lsort $names] 0 2] " "]]
}
puts [format "%-10s %7d -> %d" fillers $base_fillers $eco_fillers]

set changed [llength [lsort -unique [concat $added $resized $moved]]]
if {$changed > $limit} {
  fail "$changed cells added, resized or moved, over the limit of $limit"
}
puts "ECO COUNT PASS: $changed cells added, resized or moved (limit $limit), [llength $removed] removed"
