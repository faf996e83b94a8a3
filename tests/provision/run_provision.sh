#!/usr/bin/env bash
# ==============================================================================
# run_provision.sh
# Bench run provision on the unchanged RTL and bench
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${WORK_DIR:-build/imp_top/tests/provision}
limit=${RUN_SECONDS:-600}

if [ -z "${SIM_BUILD:-}" ]; then
  echo "FAIL provision: SIM_BUILD names no simulator build command"
  exit 1
fi
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cells=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v 2>/dev/null | head -1)
if [ -z "$cells" ]; then
  echo "FAIL provision: no flop models in the platform, so the clock gate has no model"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# Same files and order as the design and bench lists
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ -z "$rtl_files" ] || [ -z "$bench_files" ] || [ -z "$period" ]; then
  echo "FAIL provision: design.json gives no RTL, bench or clock period"
  exit 1
fi

$SIM_BUILD --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --Mdir "$work/obj" --top-module imp_tb -o bench \
  models/*.v "$cells" $rtl_files $bench_files > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -20 "$work/build.log"
  echo "FAIL provision: the bench did not build"
  exit 1
fi

status=0
timeout "$limit" "$work/obj/bench" +test=provision +period_ns="$period" +error_limit=1000 \
  > "$work/run.log" 2>&1 || status=$?

# Layout and drop summaries, the run's own verdicts and the first stream errors
grep -E '^provision (input|layout input [0-9]+:)' "$work/run.log"
grep '^BENCH FAIL at .*provision input' "$work/run.log"
grep '^BENCH FAIL at' "$work/run.log" | grep -v 'provision input' | head -10
last=$(grep -v '^- ' "$work/run.log" | grep -v '^\s*$' | tail -1)

# Only a whole run that ends in BENCH PASS passes
if [ $status -eq 124 ]; then
  echo "FAIL provision: run stopped after $limit s, see $work/run.log"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL provision: run ended with exit $status, see $work/run.log"
  exit 1
fi
if ! grep -qE '^BENCH (PASS|FAIL)' "$work/run.log"; then
  echo "FAIL provision: the run gave no verdict, see $work/run.log"
  exit 1
fi
if [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$work/run.log"; then
  echo "FAIL provision: the run failed, see $work/run.log"
  exit 1
fi
echo "PASS provision: every lawful provisioning drops no unit"
