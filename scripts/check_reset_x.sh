#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus
# Usage: scripts/check_reset_x.sh [RTL_DIR] [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."
rtl_dir="${1:-rtl}"
out="${2:-build/reset_x}"
mkdir -p "$out"

# Yosys writes the SystemVerilog as plain Verilog that Icarus reads; flops keep their unknown start
yosys -q -l "$out/yosys.log" -p "read_verilog -lib models/*.v; read_slang --top prach_engine $rtl_dir/*.sv; hierarchy -top prach_engine; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/prach_engine_rtl.v"

iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb tests/reset_x/reset_x_tb.v "$out/prach_engine_rtl.v" models/*.v
timeout 600 vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "^XCHECK PASS$" "$out/reset_x.log"
