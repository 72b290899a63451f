# prach_engine functional mode (times in ps, loads in fF)

# A stage may set SDC_FREE_TEST_INPUTS=1 to leave scan_en unset, so that hold
# repair also sees the shift paths. Placement holds it low: left free, its
# fanout of 10,000 scan enables sits in 1 ns setup paths. test_mode stays low
# in every case, because with it free the reset bypass joins the reset pins
# to the handshake outputs under a 1 ns bound that no placement can meet.
set test_inputs_held [expr {![info exists ::env(SDC_FREE_TEST_INPUTS)] || !$::env(SDC_FREE_TEST_INPUTS)}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# beam_clk
create_clock -name beam_clk -period 3200 [get_ports beam_clk]
set_clock_uncertainty -setup 100 [get_clocks beam_clk]
set_clock_uncertainty -hold 8 [get_clocks beam_clk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Reset synchronizers in use, and scan shift off
set_case_analysis 0 [get_ports test_mode]
if {$test_inputs_held} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set beam_outside [at_mean_arrival beam_clk]

# Profile stream
set prof_inputs [get_ports {prof_tdata* prof_tuser* prof_tlast prof_tvalid}]
set_input_delay {*}$core_outside -max 350 $prof_inputs
set_input_delay {*}$core_outside -min 0 $prof_inputs
set_output_delay {*}$core_outside -max 350 [get_ports prof_tready]
set_output_delay {*}$core_outside -min 0 [get_ports prof_tready]

# Reports
set rpt_outputs [get_ports {rpt_tdata* rpt_tlast rpt_tvalid}]
set_input_delay {*}$core_outside -max 550 [get_ports rpt_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_tready]
set_output_delay {*}$core_outside -max 550 $rpt_outputs
set_output_delay {*}$core_outside -min 0 $rpt_outputs

# Beam commands
set bcmd_outputs [get_ports {bcmd_data* bcmd_valid}]
set_input_delay {*}$beam_outside -max 1400 [get_ports bcmd_ready]
set_input_delay {*}$beam_outside -min 0 [get_ports bcmd_ready]
set_output_delay {*}$beam_outside -max 1400 $bcmd_outputs
set_output_delay {*}$beam_outside -min 0 $bcmd_outputs

# Scan chains
# Chains 0 to 14 are clocked by core_clk and chain 15 by beam_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 350 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 350 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$beam_outside -max 350 [get_ports {scan_in[15]}]
set_input_delay {*}$beam_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$beam_outside -max 350 [get_ports {scan_out[15]}]
set_output_delay {*}$beam_outside -min 0 [get_ports {scan_out[15]}]

# Static test inputs
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 350 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# Resets
set reset_inputs [get_ports {core_rst_n beam_rst_n}]

# Each reset is asserted asynchronously in both domains and released through
# a synchronizer, so it has no hold or removal check, only a 1 ns bound to the
# synchronizers and the handshake gates.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# Toggles, list length and buffer index between the domains pass through
# synchronizers or are held stable while a synchronized toggle is in flight,
# so they have no hold check and a 1 ns bound on their delay.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks beam_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks beam_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks beam_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks beam_clk] -to [get_clocks core_clk]
