#!/bin/bash
set -euo pipefail

limit=34
out=build/latency
design_json=design.json
top=
while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --design) design_json=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    *) echo "usage: $0 [--limit CYCLES] [--out DIR] [--design FILE] [--top FILE]" >&2; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.."
mkdir -p "$out"
pattern='^(  parameter int ITERATIONS = )([0-9]+)$'
if [ ! -f "$design_json" ]; then
  echo "LATENCY FAIL: no design description $design_json"
  exit 1
fi

design() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[2])); print(*eval(sys.argv[1]))' "$1" "$design_json"
}

# A patched copy of the design keeps its tests and SRAM models beside its design.json.
root=$(dirname "$design_json")
prefix=
if [ "$root" != . ]; then prefix=$root/; fi

# SETTINGS
# The shipped setting is the default of the design's top file, which --top may replace by a copy to show the
# check failing.
design_top=$(design '[f for f in d["files"] if f.split("/")[-1] == d["top"] + ".sv"]')
if [ "$(wc -w <<< "$design_top")" -ne 1 ]; then
  echo "LATENCY FAIL: no single top file in $design_json"
  exit 1
fi
top=${top:-$design_top}
if [ ! -f "$top" ]; then
  echo "LATENCY FAIL: no top file $top"
  exit 1
fi
shipped=$(sed -nE "s/$pattern/\2/p" "$top")
if [ "$(wc -w <<< "$shipped")" -ne 1 ]; then
  echo "LATENCY FAIL: no single ITERATIONS default in $top"
  exit 1
fi
settings=$(printf '%s\n' 1 2 3 "$shipped" | sort -nu)

period=$(design '[d["clocks"][0]["period_ns"]]')
timescale=$(design '[d["bench"]["timescale"]]')
bench_top=$(design '[d["bench"]["top"]]')
bench_files=$(design 'd["bench"]["files"]')
includes=$(design 'd["bench"]["inc"]' | sed 's/[^ ]\+/-I&/g')

# ONE WORKLOAD RUN PER SETTING
# The bench may not override the design's parameter, so each run takes a copy of the top with its own default.
failures=0
summary=()
for iterations in $settings; do
  dir=$out/it$iterations
  label="ITERATIONS = $iterations"
  [ "$iterations" = "$shipped" ] && label="$label (shipped)"
  mkdir -p "$dir"
  # The copy is rewritten only when it changes, so that the simulator can skip a build whose inputs are the same.
  sed -E "s/$pattern/\1$iterations/" "$top" > "$dir/pec.sv.new"
  if cmp -s "$dir/pec.sv.new" "$dir/pec.sv"; then rm "$dir/pec.sv.new"; else mv "$dir/pec.sv.new" "$dir/pec.sv"; fi
  rtl=$(design 'd["files"]' | tr ' ' '\n' | awk -v top="$design_top" -v copy="$dir/pec.sv" '{ print ($0 == top ? copy : $0) }')

  if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$dir/obj" $includes --top-module "$bench_top" -GITERATIONS="$iterations" \
      ${prefix}tests/cells/*.v ${prefix}rtl/models/*.sv $rtl $bench_files -o bench > "$dir/build.log" 2>&1; then
    tail -5 "$dir/build.log"
    summary+=("$label: FAIL, the bench does not build (see $dir/build.log)")
    failures=$((failures + 1))
    continue
  fi

  status=0
  "$dir/obj/bench" +test=workload +period_ns="$period" > "$dir/workload.log" 2>&1 || status=$?
  latency=$(sed -n 's/^FIGURE latency_cycles \([0-9]\+\)$/\1/p' "$dir/workload.log")
  parts=$(sed -n 's/^latency even \([0-9]\+\) odd \([0-9]\+\),.*/even \1, odd \2/p' "$dir/workload.log")
  # The simulator closes with report lines of its own, which begin with a dash.
  last=$(grep -v '^- ' "$dir/workload.log" | tail -1 || true)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$dir/workload.log"; then
    grep -m 3 -E 'BENCH FAIL|^latency even' "$dir/workload.log" || tail -5 "$dir/workload.log"
    summary+=("$label: FAIL, the workload run did not pass (exit $status, see $dir/workload.log)")
    failures=$((failures + 1))
  elif [ "$(wc -w <<< "$latency")" -ne 1 ]; then
    summary+=("$label: FAIL, no single latency figure in $dir/workload.log")
    failures=$((failures + 1))
  elif [ "$latency" -gt "$limit" ]; then
    summary+=("$label: FAIL, $latency core cycles ($parts) above $limit")
    failures=$((failures + 1))
  else
    summary+=("$label: $latency core cycles ($parts), limit $limit")
  fi
done

# RESULT
if [ "$shipped" -lt 1 ] || [ "$shipped" -gt 3 ]; then
  summary+=("ITERATIONS = $shipped in $top is outside the accepted 1 to 3")
  failures=$((failures + 1))
fi
printf '%s\n' "${summary[@]}"
if [ "$failures" -ne 0 ]; then
  echo "LATENCY FAIL: $failures of the checks above failed"
  exit 1
fi
echo "LATENCY PASS"
