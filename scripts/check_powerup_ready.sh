#!/bin/bash
set -euo pipefail

out=build/ready/checks/powerup
design_json=
test_file=
seeds=8
expect_fail=0
while [ $# -gt 0 ]; do
  case $1 in
    --design) design_json=$2; shift 2 ;;
    --test) test_file=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) echo "usage: $0 --design FILE [--test FILE] [--seeds N] [--out DIR] [--expect-fail]" >&2; exit 2 ;;
  esac
done

# The simulator's command line is kept with the other tool settings and comes from the make include.
if [ -z "${START_STATE_SIM:-}" ]; then
  echo "POWERUP FAIL: START_STATE_SIM is not set, run this check through make" >&2
  exit 1
fi

cd "$(dirname "$0")/.."

# SOURCES
# A patched copy of the design keeps its tests, cell models and SRAM models beside its design.json. --test runs
# another copy's test on this design, to show the test failing on the release before.
if [ ! -f "$design_json" ]; then
  echo "POWERUP FAIL: no design description '$design_json'"
  exit 1
fi
prefix=
if [ "$(dirname "$design_json")" != . ]; then prefix=$(dirname "$design_json")/; fi
test_file=${test_file:-${prefix}tests/powerup_ready_tb.sv}
if [ ! -f "$test_file" ]; then
  echo "POWERUP FAIL: no test $test_file"
  exit 1
fi
rtl=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' "$design_json")
rm -rf "$out"
mkdir -p "$out"

# RUNS
# Each reset port arrangement from every start state. A run passes with exit 0 and the PASS line, fails with a
# FAIL line, and anything else (no build, a crash, the time limit) is a run that could not be judged.
starts=(ones)
for seed in $(seq 1 "$seeds"); do starts+=("random:$seed"); done
arrangements=(both only_core only_dfe)
passed=()
failed=()
broken=()
begin=$SECONDS
for arrangement in "${arrangements[@]}"; do
  plusarg=
  if [ "$arrangement" != both ]; then plusarg=+$arrangement; fi
  for start in "${starts[@]}"; do
    run="$arrangement ${start}"
    log=$out/${arrangement}_${start/:/_}.log
    status=0
    timeout 300 $START_STATE_SIM "$start" pec powerup_ready_tb ${prefix}tests/cells/*.v ${prefix}rtl/models/*.sv $rtl \
      "$test_file" $plusarg > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -qx 'POWERUP READY PASS' "$log" && ! grep -q '^POWERUP READY FAIL' "$log"; then
      passed+=("$run")
      echo "$run: pass"
    elif grep -q '^POWERUP READY FAIL' "$log"; then
      failed+=("$run")
      echo "$run: FAIL $(grep -m1 '^POWERUP READY FAIL' "$log" | cut -c20-)"
    else
      broken+=("$run")
      tail -5 "$log"
      echo "$run: NO RESULT (exit $status), see $log"
    fi
  done
done
echo "${#passed[@]} passed, ${#failed[@]} failed, ${#broken[@]} without a result, in $((SECONDS - begin)) s"

# VERDICT
join() { local IFS=,; echo "$*" | sed 's/,/, /g'; }
if [ ${#broken[@]} -gt 0 ]; then
  echo "POWERUP FAIL: runs without a result: $(join "${broken[@]}")"
  exit 1
fi
if [ "$expect_fail" -eq 1 ]; then
  if [ ${#failed[@]} -eq 0 ]; then
    echo "POWERUP FAIL: the test passed from every start state, so it does not catch this design"
    exit 1
  fi
  echo "start states that failed, as they must on this design:"
  for arrangement in "${arrangements[@]}"; do
    list=$(printf '%s\n' "${failed[@]}" | awk -v a="$arrangement" '$1 == a { printf " %s", $2 }')
    echo "  $arrangement:${list:- none}"
  done
  echo "POWERUP BEFORE PASS"
  exit 0
fi
if [ ${#failed[@]} -gt 0 ]; then
  echo "POWERUP FAIL: $(join "${failed[@]}")"
  exit 1
fi
echo "POWERUP PASS"
