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
