# PRACH beam-refinement engine: limits from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Macro power for the drop analysis: 3 mW per 256x64, 1.5 mW per 64x64 and
# 1 mW for the 64x28. The analysis adds these figures to the power of the
# macros' own Liberty views, which already carry 1.345 pJ for each clock edge
# and 0.129 mW of leakage. With its clock running at 1.0 GHz, a 256x64 draws
# 2.82 mW from its view, so 0.2 mW is added to reach 3 mW. The 64x64, with
# its read clock at 312.5 MHz and its write clock at 1.0 GHz, and the 64x28,
# at 1.0 GHz, draw more from their views than the estimate, so they have no
# entry: the command takes only figures above zero here.
[power]
macro_mw.fakeram_256x64 = 0.2

[timing]
max_delay_ns = 1.0

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "beam_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.100]

# scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "beam_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# profile stream from the adjacent correlator
[[timing.port]]
name = "prof_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# reports to the L1 processor across the die
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# beam commands to the front-end controller
[[timing.port]]
name = "bcmd_*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every other port in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in the shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput: one profile per 256/N cycles, N power lanes from 4 to 8
[[goal]]
figure = "bench_lanes"
min = 4
max = 8

[[goal]]
figure = "profile_cycles_x_lanes"
value = "bench_profile_cycles * bench_lanes"
max = 256

# outline at RTL freeze: 56% starting utilization of the frozen netlist,
# a 163.296 x 228.96 um core inside a 167.616 x 233.28 um die
[[goal]]
figure = "die_area_um2"
max = 39102

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.35
max = 1.45
