#!/bin/bash
# Each way of building the copy writes into a fresh folder of its own, and the copies' design descriptions
# differ only in that folder's path, which the listing takes out. --fault changes a file of one parallel copy.
set -euo pipefail

work=build/parallel_src
fault=0
while [ $# -gt 0 ]; do
    case $1 in
        --fault) fault=1 ;;
        --work) work=$2; shift ;;
        *) echo "usage: $0 [--fault] [--work DIR]" >&2; exit 2 ;;
    esac
    shift
done

rm -rf "$work"
mkdir -p "$work"
descriptions() { echo "$work/$1/src/design_fast.json" "$work/$1/src/design_upper.json"; }

make --no-print-directory -j 1 ECO_DIR="$work/serial" $(descriptions serial) > "$work/serial.log" 2>&1

# Two invocations side by side, each building the copy for its own description.
read -r fast upper <<< "$(descriptions invocations)"
make --no-print-directory ECO_DIR="$work/invocations" "$fast" > "$work/invocations_1.log" 2>&1 &
first=$!
make --no-print-directory ECO_DIR="$work/invocations" "$upper" > "$work/invocations_2.log" 2>&1 &
second=$!
wait $first
wait $second

# One make -j of two targets that both need the copy.
make --no-print-directory -j 2 ECO_DIR="$work/jobs" $(descriptions jobs) > "$work/jobs.log" 2>&1

if [ $fault -eq 1 ]; then
    echo "// fault" >> "$(find "$work/jobs/src/rtl" -name '*.sv' | sort | head -1)"
fi

# The listing of each copy: every file's hash, the copy's own path replaced by SRC.
listing() {
    local src=$1
    (cd "$src" && find . -type f | sort | while read -r file; do
        printf '%s %s\n' "$(sed "s|$src|SRC|g" "$file" | sha256sum | cut -d' ' -f1)" "$file"
    done)
}

status=0
listing "$work/serial/src" > "$work/serial.txt"
count=$(wc -l < "$work/serial.txt")
if [ "$count" -lt 50 ]; then
    echo "FAIL  the serial copy has only $count files"
    status=1
fi
for run in invocations jobs; do
    listing "$work/$run/src" > "$work/$run.txt"
    if cmp -s "$work/serial.txt" "$work/$run.txt"; then
        echo "PASS  $run: $count files equal to the serial copy"
    else
        echo "FAIL  $run: the copy differs from the serial one"
        diff "$work/serial.txt" "$work/$run.txt" | head -5 || true
        status=1
    fi
    leftovers=$(find "$work/$run" -maxdepth 1 \( -name 'src.new.*' -o -name 'src.old.*' \) | wc -l)
    if [ "$leftovers" -ne 0 ]; then
        echo "FAIL  $run: $leftovers unfinished copies left beside the copy"
        status=1
    fi
done
if grep -q 'in place already' "$work/invocations_1.log" "$work/invocations_2.log"; then
    echo "INFO  invocations: both makes built a copy, and the second kept the first's"
else
    echo "INFO  invocations: one make built the copy, and the other found it up to date"
fi

if [ $status -eq 0 ]; then
    echo "PARALLEL SOURCE COPY PASS"
else
    echo "PARALLEL SOURCE COPY FAIL"
fi
exit $status
