#!/usr/bin/env bash
# ============================================================================
# run_queues.sh    Builds and runs the testbench at one queue count
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

queues=${QUEUES:-8}
case "$queues" in
  4|5|6|7|8) ;;
  *) echo "ERROR: QUEUES must be 4 to 8, not $queues"; exit 2 ;;
esac
out=build/tb_queues$queues
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -j 4 --top-module harmonium_tsb_tb -Itb \
  "-DTB_DUT_PARAMETERS=#(.NUM_QUEUES($queues))" \
  -Mdir "$out/obj" -o harmonium_tsb_tb \
  macros/*.sv tb/cells/icg_model.sv "${rtl[@]}" tb/harmonium_tsb_tb.sv > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

# The scripted cases hold expectations for four queues, so only the tests
# that read the queue count from STATUS run here
runs=(rate_in_turn rate_from_reset latency_random priority_long rate_reset_most rate_reset_strict
      pad_tail_random chain_tail pad_selected pad_clash_rows pad_removed_random)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# SEEDS repeats each test with other random traffic
seeds=(${SEEDS:-1})

status=0
for name in "${runs[@]}"; do
  for seed in "${seeds[@]}"; do
    log="$out/$name.seed$seed.log"
    start=$(date +%s.%N)
    timeout 120 "$out/obj/harmonium_tsb_tb" "+test=$name" "+seed=$seed" +period_ns=1 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    printf '%-18s seed %-3s %-24s %6.1f s\n' "$name" "$seed" "${verdict:-no verdict}" "$seconds"
    grep -E '^FIGURE|^BENCH FAIL at' "$log" | head -n 6 | sed 's/^/                   /' || true
    if ! grep -q "^NOTE $queues queues" "$log"; then
      echo "                   the bridge did not report $queues queues"
      status=1
    fi
    [ "$verdict" = "BENCH PASS" ] || status=1
  done
done
exit $status
