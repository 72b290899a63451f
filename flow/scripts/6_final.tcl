# Final database, netlist, DEF, layout and reports of prach_engine
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/clock_lib.tcl
source [file dirname [info script]]/port_registers.tcl

set ::clock_tree_built 1
load_stage 5_3_fix.odb {slow fast}
set_propagated_clock [all_clocks]

# Reports on global-route estimates; sign-off extracts its own parasitics
global_route -allow_congestion
estimate_parasitics -global_routing
report_utilization final
report_band_density final
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/6_final_hold.rpt
report_loop_slack 6_final
report_port_register_skew
write_sdc $build_dir/6_final.sdc

# Final database
#
# Written in a session of its own from the routed database, so that the
# global route of the reports above stays out of it.
exec openroad -no_init -exit [file dirname [info script]]/final_db.tcl >@ stdout 2>@ stderr

# Layout stream
#
# The platform's layer properties take the LEF paths of this build, counted
# from the DEF's folder, or the streamed vias are lost. The fakeram macros
# have no layout, so their cells stay empty.
set lyt $build_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}[concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] \
  --reference-dir $build_dir >@ stdout 2>@ stderr
set gds_files [lmap vt {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
file delete $build_dir/6_final.gds
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz -rd design_name=$design \
  -rd in_def=$build_dir/6_final.def -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=$build_dir/6_final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build_dir/6_final.gds]} {
  utl::error FLW 30 "no layout stream written"
}

exec env QT_QPA_PLATFORM=offscreen IMAGE_DB=[file normalize $build_dir/6_final.odb] \
  IMAGE_PNG=[file normalize $report_dir/6_final.png] \
  openroad -no_init -no_splash -gui [file dirname [info script]]/routed_image.tcl >@ stdout 2>@ stderr
