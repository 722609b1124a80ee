#!/bin/bash
# Patched copy of the sources for a functional ECO.
# usage: scripts/eco_sources.sh ECO_DIR OUT_DIR
set -euo pipefail

eco=$1
out=$2

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model constraints flow design.json "$out"/

count=0
for patch_file in "$eco"/*.patch; do
  patch -p1 --quiet --forward -d "$out" -i "$PWD/$patch_file"
  count=$((count + 1))
done
if [ "$count" -eq 0 ]; then
  echo "FAIL eco sources: no patch in $eco"
  exit 1
fi
echo "eco sources: $count patches applied to $out"
