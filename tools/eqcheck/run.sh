#!/bin/bash
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
hints=${3:-}
removed_ports=(scan_out)

# INPUTS

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"

lib_flags=()
for lib in $EQCHECK_LIBS; do
    lib_flags+=(--lib "$lib")
done
parameters=()
for parameter in $EQCHECK_PARAMETERS; do
    parameters+=(-G "$parameter")
done
gatesyn ref --top pec "${lib_flags[@]}" "${parameters[@]}" \
    $(printf -- '--remove-port %s ' "${removed_ports[@]}") \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQCHECK_SOURCES

# The scan outputs are tied low in the RTL and driven by the chains in a stitched netlist, so both sides lose
# them. In the netlist each becomes an internal wire. The port can stand anywhere in the module's port list,
# last included, as in a netlist written by the layout flow, so the list is edited as a whole.
cp "$netlist" "$work/in/netlist.v"
for port in "${removed_ports[@]}"; do
    perl -0 -i -pe "s/(\bmodule\s+pec\s*\([^;]*?)(?:\b$port\s*,\s*|\s*,\s*$port\s*(?=\)))/\$1/" \
        "$work/in/netlist.v"
    sed -E -i "s/^( *)output (\[[0-9]+:[0-9]+\] )?$port;/\1wire \2$port;/" "$work/in/netlist.v"
    if grep -Eq "^ *output .*\b$port\b" "$work/in/netlist.v" \
        || perl -0 -ne "exit !/\bmodule\s+pec\s*\([^;]*\b$port\b/" "$work/in/netlist.v"; then
        echo "run.sh: $port is still a port of $netlist" >&2
        exit 1
    fi
done

hint_list=
if [ -n "$hints" ]; then
    cp -r "$hints" "$work/in/hints"
    hint_list="'in/hints'"
fi
liberty=$(printf "'%s', " $EQCHECK_LIBS)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$hint_list|" -e "s|@THREADS@|${EQCHECK_THREADS:-4}|" \
    "$(dirname "$0")/pec.job" > "$work/job.yaml"

# PROOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "EQUIVALENT: $netlist" ;;
    1) echo "NOT EQUIVALENT: $netlist (see $work/eqcheck.log)" ;;
    *) echo "NO PROOF: eqcheck ended with $status (see $work/eqcheck.log)" ;;
esac
exit $status
