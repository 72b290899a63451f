# Final database, DEF and netlist of prach_engine, from the routed repair stage
set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_3_fix.odb
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
