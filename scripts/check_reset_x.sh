#!/bin/bash
set -euo pipefail

out=build/reset_x
design_json=design.json
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --replace) replacements+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --design) design_json=$2; shift 2 ;;
    *) echo "usage: $0 [--replace FILE]... [--out DIR] [--design FILE]" >&2; exit 2 ;;
  esac
done

# The simulator's command line is kept with the other tool settings and comes from the make include.
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "RESET X FAIL: FOUR_STATE_SIM is not set, run this check through 'make check-reset-x'" >&2
  exit 1
fi

cd "$(dirname "$0")/.."
mkdir -p "$out"

# SOURCES
# A patched copy of the design keeps its tests and SRAM models beside its design.json. A replacement stands in
# for the RTL file of the same name, to show the check failing on a bad copy.
if [ ! -f "$design_json" ]; then
  echo "RESET X FAIL: no design description $design_json"
  exit 1
fi
prefix=
if [ "$(dirname "$design_json")" != . ]; then prefix=$(dirname "$design_json")/; fi
rtl=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' "$design_json")
for file in "${replacements[@]}"; do
  name=$(basename "$file")
  if ! grep -qw "${prefix}rtl/$name" <<< "$rtl"; then
    echo "RESET X FAIL: $file replaces no RTL file" >&2
    exit 1
  fi
  rtl=$(sed "s|${prefix}rtl/$name|$file|" <<< "$rtl")
done

# RUN
status=0
$FOUR_STATE_SIM reset_x_tb ${prefix}tests/cells/*.v ${prefix}rtl/models/*.sv $rtl ${prefix}tests/reset_x_tb.sv \
  > "$out/sim.log" 2>&1 || status=$?
grep -E '^(reset_x|RESET X)' "$out/sim.log" || tail -20 "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -qx 'RESET X PASS' "$out/sim.log" || grep -q 'RESET X FAIL' "$out/sim.log"; then
  echo "RESET X FAIL: see $out/sim.log (exit $status)"
  exit 1
fi
