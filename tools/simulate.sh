#!/usr/bin/env bash
# ============================================================================
# simulate.sh    Four-state simulation of one testbench
# ============================================================================

# Arguments: file list, top module, work folder, then plusargs. SIM_SEED and
# SIM_THREADS override the seed and the thread count, and SIM_CACHE names a
# folder that keeps compiled designs between runs.

set -euo pipefail

list=$1
top=$2
work=$3
shift 3

mkdir -p "$work"

cache=()
if [ -n "${SIM_CACHE:-}" ]; then
  cache=(--cache "$SIM_CACHE")
fi

# The kit's cell models time their data through specify blocks, so those are
# left out and every cell switches at once.
cd "$work"
exec poppy sim -f "$list" --top "$top" \
  --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-4}" \
  --timescale 1ns/1ps -nospecify "${cache[@]}" "$@"
