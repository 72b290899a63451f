#!/usr/bin/env bash
# Copy the tracked tree to DEST and apply the plan form of the hypothesis loop there.
# usage: restructure/apply.sh DEST
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 DEST" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
dest=$1
patch_file=$root/restructure/plan_form.patch

# The patch must land on a fresh copy, never on a tree that has it already.
if [ -e "$dest" ] && [ -n "$(ls -A "$dest")" ]; then
  echo "FAIL $dest exists and is not empty" >&2
  exit 1
fi
if ! git -C "$root" rev-parse --is-inside-work-tree >/dev/null 2>&1; then
  echo "FAIL $root is not a git work tree" >&2
  exit 1
fi

# Tracked files as they stand in the work tree
mkdir -p "$dest"
git -C "$root" ls-files -z | tar -C "$root" --null -T - -cf - | tar -xf - -C "$dest"

# No fuzz, so a patch that no longer fits the RTL stops here.
if ! patch -p1 -d "$dest" --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < "$patch_file"; then
  echo "FAIL plan_form.patch does not apply to $dest" >&2
  exit 1
fi
echo "plan form applied in $dest"
