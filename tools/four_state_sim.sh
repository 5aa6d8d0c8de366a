#!/bin/bash
# Four-state simulation of one of the project's own benches: four_state_sim.sh TOP FILE...
set -euo pipefail

top=$1
shift
exec poppy sim --timescale 1ns/10fs --top "$top" "$@"
