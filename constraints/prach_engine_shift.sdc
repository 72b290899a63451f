# prach_engine scan shift mode (times in ps, loads in fF)

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# beam_clk
create_clock -name beam_clk -period 10000 [get_ports beam_clk]
set_clock_uncertainty -setup 100 [get_clocks beam_clk]
set_clock_uncertainty -hold 8 [get_clocks beam_clk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift: every scan flop takes its scan input, clock gates are open, and the
# reset pins drive the synchronizer outputs directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays get 10% instead of 5%.
foreach macro {fakeram_256x64 fakeram7_64x28 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port has 3 ns outside the block, counted from the mean clock arrival
# once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set beam_outside [at_mean_arrival beam_clk]

# core_clk ports
set core_inputs [get_ports {prof_tdata* prof_tuser* prof_tlast prof_tvalid rpt_tready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {prof_tready rpt_tdata* rpt_tlast rpt_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# beam_clk ports
set beam_inputs [get_ports {bcmd_ready scan_in[15]}]
set beam_outputs [get_ports {bcmd_data* bcmd_valid scan_out[15]}]
set_input_delay {*}$beam_outside -max 3000 $beam_inputs
set_input_delay {*}$beam_outside -min 0 $beam_inputs
set_output_delay {*}$beam_outside -max 3000 $beam_outputs
set_output_delay {*}$beam_outside -min 0 $beam_outputs

# Resets
# test_mode bypasses the synchronizers, so a reset pin reaches both domains
# without a clock of its own. It has no hold or removal check and a 1 ns
# bound, as in functional operation.
set reset_inputs [get_ports {core_rst_n beam_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The tester holds both resets deasserted while it shifts, so the paths from
# the reset pins through the bypass to the output ports never carry an edge
# in this mode. The scan shift bench drives them so and fails if either is
# low during a shift.
set_false_path -from $reset_inputs -to [all_outputs]

# Clock domain crossings
# No chain crosses between the domains, and the functional crossings keep
# their 1 ns bound without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks beam_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks beam_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks beam_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks beam_clk] -to [get_clocks core_clk]
