#!/bin/bash
# Simulation of one of the project's own tests with one module in two states from a given start:
# start_state_sim.sh START MODULE TOP FILE... with START ones or random:SEED
set -euo pipefail

start=$1
module=$2
top=$3
shift 3

if [ "$start" = ones ]; then
  kind=1
elif [[ $start =~ ^random:[0-9]+$ ]]; then
  kind=$start
else
  echo "start_state_sim.sh: start $start is neither ones nor random:SEED" >&2
  exit 2
fi

exec poppy sim --timescale 1ns/10fs --two-state="$kind" --two-state-module "$module" --top "$top" "$@"
