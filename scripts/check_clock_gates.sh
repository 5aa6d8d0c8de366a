#!/bin/bash
set -euo pipefail

out=build/clock_gates
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --replace) replacements+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--replace FILE]... [--out DIR]" >&2; exit 2 ;;
  esac
done

# The simulator's command line is kept with the other tool settings and comes from the make include.
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "CLOCK GATES FAIL: FOUR_STATE_SIM is not set, run this check through 'make check-clock-gates'" >&2
  exit 1
fi

cd "$(dirname "$0")/.."
mkdir -p "$out"

# SOURCES
# A replacement stands in for the RTL file of the same name, to show the check failing on a bad copy.
rtl=$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
for file in "${replacements[@]}"; do
  name=$(basename "$file")
  if ! grep -qw "rtl/$name" <<< "$rtl"; then
    echo "CLOCK GATES FAIL: $file replaces no RTL file" >&2
    exit 1
  fi
  rtl=$(sed "s|rtl/$name|$file|" <<< "$rtl")
done

# RUN
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
status=0
$FOUR_STATE_SIM clock_gate_tb tests/cells/*.v rtl/models/*.sv $rtl tests/clock_gate_tb.sv +period_ns="$period" \
  > "$out/sim.log" 2>&1 || status=$?
grep -E '^(clock_gate|BENCH)' "$out/sim.log" || tail -20 "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$out/sim.log" || grep -q 'BENCH FAIL' "$out/sim.log"; then
  echo "CLOCK GATES FAIL: see $out/sim.log (exit $status)"
  exit 1
fi
echo "CLOCK GATES PASS"
