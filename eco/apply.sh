#!/usr/bin/env bash
# Copy the tracked sources to DEST and apply the merge-rule patch there.
# usage: eco/apply.sh DEST
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$root/eco/merge_rule.patch
paths=(Makefile design.json rtl models tb doc constraints flow scripts signoff tests)

if [ $# -ne 1 ] || [ -z "$1" ]; then
  echo "usage: eco/apply.sh DEST" >&2
  exit 2
fi
dest=$1
marker=$dest/.merge_rule_copy

# A folder that this script filled before is refreshed, anything else must be new or empty.
if [ -e "$marker" ]; then
  for path in "${paths[@]}"; do
    rm -rf "${dest:?}/$path"
  done
  rm -f "$marker"
elif [ -e "$dest" ] && [ -n "$(ls -A "$dest")" ]; then
  echo "FAIL $dest exists and was not made by eco/apply.sh" >&2
  exit 1
fi
mkdir -p "$dest"

# tracked files as they stand in the work tree, or whole folders outside a checkout
if git -C "$root" rev-parse --is-inside-work-tree >/dev/null 2>&1; then
  git -C "$root" ls-files -z -- "${paths[@]}" | (cd "$root" && xargs -0 cp --parents -t "$dest")
else
  for path in "${paths[@]}"; do
    cp -r "$root/$path" "$dest/"
  done
fi

# The dry run keeps a failing hunk from leaving a half-patched copy.
if ! patch -p1 --batch --forward --fuzz=0 --dry-run -d "$dest" -i "$patch_file" > "$dest/.merge_rule_patch.log" 2>&1; then
  cat "$dest/.merge_rule_patch.log" >&2
  echo "FAIL eco/merge_rule.patch does not apply to the sources in $root" >&2
  exit 1
fi
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$dest" -i "$patch_file" > "$dest/.merge_rule_patch.log" 2>&1
sha256sum "$patch_file" | cut -d' ' -f1 > "$marker"
echo "applied eco/merge_rule.patch to $dest"
