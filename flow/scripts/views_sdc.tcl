# Constraints of one mode for the hand-off views, with the port budgets'
# reference registers resolved on the routed block
source [file dirname [info script]]/lib.tcl

read_timing_libraries {slow}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp -digits 3 $::env(VIEWS_SDC)
