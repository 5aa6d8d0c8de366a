#!/bin/bash
set -euo pipefail

golden=
if [ "${1:-}" = --pairs ]; then
    golden=$2
    shift 2
fi
netlist=$1
work=$(realpath -m "$2")
hints=${3:-}
here=$(dirname "$(realpath "$0")")
removed_ports=(scan_out)

# The scan outputs are tied low in the RTL and driven by the chains in a stitched netlist, so both sides lose
# them. In the netlist each becomes an internal wire. The port can stand anywhere in the module's port list,
# last included, as in a netlist written by the layout flow, so the list is edited as a whole.
remove_ports() {
    local file=$1 port
    for port in "${removed_ports[@]}"; do
        perl -0 -i -pe "s/(\bmodule\s+pec\s*\([^;]*?)(?:\b$port\s*,\s*|\s*,\s*$port\s*(?=\)))/\$1/" "$file"
        sed -E -i "s/^( *)output (\[[0-9]+:[0-9]+\] )?$port;/\1wire \2$port;/" "$file"
        if grep -Eq "^ *output .*\b$port\b" "$file" || perl -0 -ne "exit !/\bmodule\s+pec\s*\([^;]*\b$port\b/" "$file"; then
            echo "run.sh: $port is still a port of $file" >&2
            exit 5
        fi
    done
}

# INPUTS

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"

cp "$netlist" "$work/in/netlist.v"
remove_ports "$work/in/netlist.v"

if [ -z "$golden" ]; then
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
    job=pec.job
else
    # Register pairs are compared in one sweep, which eqcheck refuses together with hints.
    if [ -n "$hints" ]; then
        echo "run.sh: --pairs takes no hints" >&2
        exit 5
    fi
    cp "$golden" "$work/in/golden.v"
    remove_ports "$work/in/golden.v"
    job=pec_pairs.job
fi

# Hints are the stage netlists of a synthesis run. eqcheck takes the middle netlists of one run only.
hint_list=
if [ -n "$hints" ]; then
    cp -r "$hints" "$work/in/hints"
    hint_list="'in/hints'"
fi
liberty=$(printf "'%s', " $EQCHECK_LIBS)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$hint_list|" -e "s|@THREADS@|${EQCHECK_THREADS:-4}|" \
    "$here/$job" > "$work/job.yaml"

# PROOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
python3 "$here/verdict.py" --status $status --netlist "$netlist" --work "$work" \
    ${golden:+--pairs "$golden"}
