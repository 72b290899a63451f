#!/usr/bin/env bash
# Compare the port traces of two revisions of the RTL over every bench run.
# usage: scripts/trace_compare.sh [OLD [NEW]]
# OLD and NEW are git revisions or directories that hold rtl/ and models/ (default HEAD~1 and the work tree).
set -euo pipefail
cd "$(dirname "$0")/.."

old=${1:-HEAD~1}
new=${2:-.}
work=build/trace_compare
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "FAIL no bench runs in design.json"
  exit 1
fi

# sources of one revision into a folder of its own
fetch() {
  local revision=$1 target=$2
  rm -rf "$target"
  mkdir -p "$target"
  if [ -d "$revision" ]; then
    cp -r "$revision/rtl" "$revision/models" "$target/"
  else
    git rev-parse --verify --quiet "$revision^{commit}" >/dev/null || { echo "FAIL no revision $revision"; exit 1; }
    git archive "$revision" rtl models | tar -x -C "$target"
  fi
  if ! ls "$target"/rtl/*.sv >/dev/null 2>&1; then
    echo "FAIL revision $revision has no rtl/*.sv"
    exit 1
  fi
}

# build the bench on one revision and trace every run
trace_revision() {
  local label=$1 revision=$2
  local folder=$work/$label
  fetch "$revision" "$folder/src"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module prach_engine_tb -Mdir "$folder/obj" \
      $bench_files "$folder"/src/models/*.v "$folder"/src/rtl/*.sv > "$folder/build.log" 2>&1; then
    echo "FAIL bench does not build on $revision (see $folder/build.log)"
    exit 1
  fi
  for run in "${runs[@]}"; do
    local name=${run//+/}
    name=${name// /,}
    # shellcheck disable=SC2086
    timeout 300 "$folder/obj/Vprach_engine_tb" $run +trace "+period_ns=$period" > "$folder/$name.log" 2>&1 || true
    grep '^TRACE ' "$folder/$name.log" > "$folder/$name.trace" || true
  done
}

trace_revision old "$old"
trace_revision new "$new"

status=0
for run in "${runs[@]}"; do
  name=${run//+/}
  name=${name// /,}
  old_trace=$work/old/$name.trace
  new_trace=$work/new/$name.trace
  lines=$(wc -l < "$new_trace")
  if [ ! -s "$old_trace" ] || [ ! -s "$new_trace" ]; then
    echo "FAIL $name: empty trace (old $(wc -l < "$old_trace") lines, new $lines lines)"
    status=1
  elif cmp -s "$old_trace" "$new_trace"; then
    echo "SAME $name: $lines cycles"
  else
    first=$(cmp "$old_trace" "$new_trace" | sed -n 's/.* line \([0-9]*\).*/\1/p' || true)
    cycle=$(sed -n "${first}p" "$new_trace" | cut -d' ' -f2)
    echo "DIFF $name: first difference at trace line $first (core cycle $cycle), old $(wc -l < "$old_trace") lines, new $lines lines"
    status=1
  fi
done
exit $status
