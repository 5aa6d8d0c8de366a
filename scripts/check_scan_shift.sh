#!/bin/bash
# Scan shift through every chain of the routed netlist, against the stitch report.
set -euo pipefail

netlist=build/flow/results/asap7/pec/base/6_final.v
report=build/flow/reports/asap7/pec/base/scan_chains.rpt
out=build/scan_shift
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--report FILE] [--out DIR] [--seed N]" >&2; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$netlist" "$report"; do
  if [ ! -f "$file" ]; then
    echo "SCAN SHIFT FAIL: $file not found"
    exit 1
  fi
done
mkdir -p "$out"

# CELL MODELS
# The kit has RVT models only, so the LVT and SLVT cells get renamed copies. Its sequential models are built on
# UDP tables, which Verilator refuses, so the scan flops and clock gates come from tests/cells, and a model there
# stands in for the kit's model of the same name.
cells=$out/cells.v
own=$(ls tests/cells/*.v | xargs -n1 basename | sed 's/\.v$//' | tr '\n' ' ')
: > "$cells"
for vt in R L SL; do
  awk -v vt="$vt" -v own=" $own" '
    /^[ \t]*module[ \t]/ {
      name = $2
      sub(/\(.*/, "", name)
      keep = index(own, " " name " ") == 0
    }
    keep && /^[ \t]*module[ \t]/, /^[ \t]*endmodule/ {
      gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt)
      print
    }
  ' "$kit_models"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_*.v >> "$cells"
  for file in tests/cells/*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" >> "$cells"
  done
done

# NETLIST COPY
# The router's netlist can hold an instance with the name of a net (the clock trunk's pad buffers), which Verilog
# forbids and the simulators refuse. Such instances are renamed in a copy, and the names are printed.
design=$out/netlist.v
python3 - "$netlist" "$design" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
instance = re.compile(r"^(\s*\w+_ASAP7_75t_\w+\s+)(\S+)(\s*\()", re.M)
renamed = []

def rename(match):
    if match.group(2) not in nets:
        return match.group(0)
    renamed.append(match.group(2))
    return match.group(1) + match.group(2) + "_cell" + match.group(3)

open(sys.argv[2], "w").write(instance.sub(rename, text))
for name in renamed:
    print(f"netlist: instance {name} shares its name with a net, renamed {name}_cell in the copy")
EOF

# EXPECTED LENGTHS
lengths=()
while read -r keyword chain length _; do
  lengths+=("+chain$chain=$length")
done < <(grep '^chain ' "$report")
if [ "${#lengths[@]}" -ne 16 ]; then
  echo "SCAN SHIFT FAIL: $report lists ${#lengths[@]} chains, 16 expected"
  exit 1
fi

# SIMULATION
# SCAN_SHIFT_SIM names a command that takes the top, the sources and plusargs. Without it Icarus runs.
sources=(rtl/models/*.sv "$cells" "$design" tests/scan_shift_tb.sv)
log=$out/sim.log
status=0
if [ -n "${SCAN_SHIFT_SIM:-}" ]; then
  $SCAN_SHIFT_SIM scan_shift_tb "${sources[@]}" "${lengths[@]}" "+seed=$seed" > "$log" 2>&1 || status=$?
else
  {
    iverilog -g2012 -gno-specify -s scan_shift_tb -o "$out/scan_shift.vvp" "${sources[@]}" &&
      vvp -n "$out/scan_shift.vvp" "${lengths[@]}" "+seed=$seed"
  } > "$log" 2>&1 || status=$?
fi

# RESULT
grep -E '^(chain |SCAN SHIFT|[0-9]+ cycles)' "$log" || tail -20 "$log"
if [ "$status" -ne 0 ] || ! grep -qx 'SCAN SHIFT PASS' "$log" || grep -q 'SCAN SHIFT FAIL' "$log"; then
  echo "SCAN SHIFT FAIL: see $log (exit $status)"
  exit 1
fi
