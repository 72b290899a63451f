# Abstract and netlist for the hand-off views
source [file dirname [info script]]/lib.tcl

read_timing_libraries {slow}
read_db $::env(VIEWS_ODB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Fill, tap and other cells without a timing view stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend physical_only [$master getName]
    }
  }
}
puts "Left out of the netlist: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
