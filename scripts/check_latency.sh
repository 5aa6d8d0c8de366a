#!/bin/bash
# Latency of the workload run at ITERATIONS = 2, against the specification's limit.
set -euo pipefail

limit=34
out=build/latency
while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--limit CYCLES] [--out DIR]" >&2; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.."
mkdir -p "$out"

# DESIGN AT TWO ITERATIONS
# The bench may not override the design's parameter, so a copy of the top carries the changed default.
sed -E 's/^(  parameter int ITERATIONS = )[0-9]+$/\12/' rtl/pec.sv > "$out/pec.sv"
if ! grep -qx '  parameter int ITERATIONS = 2' "$out/pec.sv"; then
  echo "check_latency: no ITERATIONS default found in rtl/pec.sv" >&2
  exit 1
fi

design() {
  python3 -c 'import json, sys; d = json.load(open("design.json")); print(*eval(sys.argv[1]))' "$1"
}
rtl=$(design 'd["files"]' | sed "s|rtl/pec.sv|$out/pec.sv|")
period=$(design '[d["clocks"][0]["period_ns"]]')

# BUILD
verilator --binary --timing --timescale "$(design '[d["bench"]["timescale"]]')" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$out/obj" $(design 'd["bench"]["inc"]' | sed 's/[^ ]\+/-I&/g') \
  --top-module "$(design '[d["bench"]["top"]]')" -GITERATIONS=2 tests/cells/*.v rtl/models/*.sv $rtl \
  $(design 'd["bench"]["files"]') -o bench > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# WORKLOAD RUN
status=0
"$out/obj/bench" +test=workload +period_ns="$period" > "$out/workload.log" 2>&1 || status=$?
latency=$(sed -n 's/^FIGURE latency_cycles \([0-9]\+\)$/\1/p' "$out/workload.log")
if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$out/workload.log" || grep -q 'BENCH FAIL' "$out/workload.log"; then
  grep -E 'BENCH FAIL|FIGURE|latency' "$out/workload.log" || tail -5 "$out/workload.log"
  echo "LATENCY FAIL: the workload run did not pass (exit $status)"
  exit 1
fi
if [ -z "$latency" ]; then
  echo "LATENCY FAIL: no latency figure in $out/workload.log"
  exit 1
fi

grep '^latency even' "$out/workload.log"
echo "latency_cycles $latency at ITERATIONS = 2, limit $limit"
if [ "$latency" -gt "$limit" ]; then
  echo "LATENCY FAIL: $latency core cycles above $limit"
  exit 1
fi
echo "LATENCY PASS"
