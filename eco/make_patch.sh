#!/usr/bin/env bash
# Write eco/merge_rule.patch from an edited copy of the sources (one made by eco/apply.sh).
# usage: eco/make_patch.sh COPY
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 1 ] || [ ! -d "$1" ]; then
  echo "usage: eco/make_patch.sh COPY" >&2
  exit 2
fi
copy=$(cd "$1" && pwd)
out=$root/eco/merge_rule.patch

# The files that the revision changes. Other differences between the copy and the sources are left
# out, so that work on the base revision never comes back reverted.
files=(design.json doc/interface.rst doc/specification.rst rtl/cfg_regs.sv rtl/hyp_entry.sv rtl/hyp_table.sv
       rtl/refine_core.sv tb/prach_engine_tb.sv tb/prach_model.sv)

{
  echo "Merge-rule revision of prach_engine, written by eco/make_patch.sh. Apply with eco/apply.sh."
  for file in "${files[@]}"; do
    status=0
    diff -uN --label "a/$file" --label "b/$file" "$root/$file" "$copy/$file" || status=$?
    if [ "$status" -gt 1 ]; then
      echo "FAIL diff of $file" >&2
      exit 1
    fi
  done
} > "$out.new"
for file in "${files[@]}"; do
  grep -q "^+++ b/$file\$" "$out.new" || { echo "FAIL $file is not changed in $copy" >&2; rm -f "$out.new"; exit 1; }
done
mv "$out.new" "$out"
echo "wrote eco/merge_rule.patch (${#files[@]} files)"
