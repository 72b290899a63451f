#!/bin/sh
# Rewrites a stamp only when the digest of its settings and input files changes.
# Only the files' contents count, in their order, so a build folder can be
# moved or renamed without rebuilding.
# Usage: stamp.sh STAMP SETTINGS FILE...
set -eu

stamp=$1
settings=$2
shift 2

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: $file is missing" >&2
    exit 1
  fi
done

digest=$( {
  printf '%s\n' "$settings"
  for file in "$@"; do
    sha256sum < "$file" | cut -d ' ' -f 1
  done
} | sha256sum | cut -d ' ' -f 1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$digest" > "$stamp"
echo "stamp.sh: $stamp changed"
