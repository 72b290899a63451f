# Parasitics of one corner, for the hand-off views and the routed repair
source [file dirname [info script]]/lib.tcl

set corner $::env(VIEWS_CORNER)
read_timing_libraries [list [dict get {SS slow TT typical FF fast} $corner]]
read_db $::env(VIEWS_ODB)

# Via resistances come from the platform's RC settings, since the technology
# LEF gives the cut layers none.
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
