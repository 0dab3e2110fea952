#!/usr/bin/env bash
# Four-state simulation hook for tests/run_four_state.sh: poppy's command line
# Usage: tools/four_state_sim.sh TOP FILE_LIST [PLUSARG...]
set -u
top=$1
list=$2
shift 2

# The bench's clock delays are below a nanosecond, so files that set no time unit get
# picoseconds. The kit's cell models run without their timing checks.
exec poppy sim --top "$top" -f "$list" --timescale 1ns/1ps -nospecify --seed 1 \
    --threads 4 --build-threads 4 "$@"
