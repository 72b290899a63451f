# Timing model of one corner for the hand-off views
#
# Each corner is written in a session of its own with only that corner's
# Liberty loaded. With several corners in one session the fast model took the
# slow corner's clock-to-output, which hides hold misses at the SoC.
source [file dirname [info script]]/lib.tcl

set corner $::env(VIEWS_CORNER)
set corner_name [dict get {SS slow TT typical FF fast} $corner]
read_timing_libraries [list $corner_name]
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

# The model carries the clock's insertion delay inside the block, not any
# source latency in front of it.
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 3 -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_LIBERTY)
