#!/usr/bin/env bash
# Testbench runs of the RTL with the checks of tb/prach_engine_rtl_checks.sv bound into the design
# Usage: scripts/check_rtl_binds.sh [SOURCE_DIR] [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."
src=$(cd "${1:-.}" && pwd)
mkdir -p "${2:-build/rtl_binds}"
out=$(cd "${2:-build/rtl_binds}" && pwd)

# Build
cd "$src"
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ "${#runs[@]}" -eq 0 ] || [ "${#bench_files[@]}" -eq 0 ]; then
  echo "RTL BINDS FAIL: no bench runs or files in $src/design.json"
  exit 1
fi
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module prach_engine_tb -Mdir "$out/obj" \
    "${bench_files[@]}" tb/prach_engine_rtl_checks.sv models/*.v rtl/*.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "RTL BINDS FAIL: build ($out/build.log)"
  exit 1
fi

# Every run of the bench, four at a time
run_one() {
  local name=${1//+/}
  name=${name// /,}
  timeout 600 "$out/obj/Vprach_engine_tb" $1 > "$out/$name.log" 2>&1 || true
}
export -f run_one
export out
printf '%s\n' "${runs[@]}" | xargs -P 4 -I{} bash -c 'run_one "$@"' _ {}

status=0
for run in "${runs[@]}"; do
  name=${run//+/}
  name=${name// /,}
  if grep -q "^BENCH PASS$" "$out/$name.log" && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    printf 'PASS  %s\n' "$name"
  else
    printf 'FAIL  %s  %s\n' "$name" "$(grep -m 1 "BENCH FAIL" "$out/$name.log" || tail -n 1 "$out/$name.log")"
    status=1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "RTL BINDS PASS: ${#runs[@]} runs"
else
  echo "RTL BINDS FAIL"
fi
exit $status
