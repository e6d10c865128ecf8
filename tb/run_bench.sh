#!/usr/bin/env bash
# ============================================================================
# run_bench.sh    Builds the testbench and runs its tests directly
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb
mkdir -p "$out"

# Sources from design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -j 4 --top-module harmonium_tsb_tb -Itb \
  -Mdir "$out/obj" -o harmonium_tsb_tb \
  macros/*.sv tb/cells/icg_model.sv "${rtl[@]}" tb/harmonium_tsb_tb.sv > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

# Named tests, or every run of design.json
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

status=0
for run in "${runs[@]}"; do
  name=${run#+test=}
  name=${name%% *}
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/harmonium_tsb_tb" $run +period_ns=1 > "$out/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1 || true)
  printf '%-12s %-24s %6.1f s\n' "$name" "${verdict:-no verdict}" "$seconds"
  grep -E '^FIGURE' "$out/$name.log" | sed 's/^/             /' || true
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
