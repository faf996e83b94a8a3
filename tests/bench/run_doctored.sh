#!/usr/bin/env bash
# ==============================================================================
# run_doctored.sh
# Bench run on a doctored copy, which must fail
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ]; then
  echo "usage: $0 CASE TEST TEXT" >&2
  echo "  CASE  patch in tests/cases/ against tb/ and rtl/" >&2
  echo "  TEST  bench run, as in +test=TEST" >&2
  echo "  TEXT  part of the failure line that the run must print" >&2
  exit 2
fi
case_file=$1
test_name=$2
expected=$3
name=$(basename "$case_file" .patch)

if [ -z "${SIM_BUILD:-}" ]; then
  echo "FAIL bench/$name: SIM_BUILD names no simulator build command"
  exit 1
fi
cells=$(ls "${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v 2>/dev/null | head -1)
if [ -z "$cells" ]; then
  echo "FAIL bench/$name: no flop models in the platform, so the clock gate has no model"
  exit 1
fi

work=${WORK_DIR:-build/tests/bench}/$name
rm -rf "$work"
mkdir -p "$work"

# Doctored copy of the bench and the RTL
cp -r tb rtl "$work"/
if ! patch -d "$work" -p1 --no-backup-if-mismatch < "$case_file" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  echo "FAIL bench/$name: $case_file does not apply"
  exit 1
fi

# Same files and order as the design and bench lists
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
sources=()
for file in $rtl_files $bench_files; do
  sources+=("$work/$file")
done

$SIM_BUILD --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --Mdir "$work/obj" --top-module imp_tb -o bench \
  models/*.v "$cells" "${sources[@]}" > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -20 "$work/build.log"
  echo "FAIL bench/$name: the doctored bench did not build"
  exit 1
fi

"$work/obj/bench" +test="$test_name" +period_ns="$period" > "$work/run.log" 2>&1
last=$(grep -v '^- ' "$work/run.log" | grep -v '^\s*$' | tail -1)
grep -m 3 "BENCH FAIL" "$work/run.log"

# The run must end in failure and print the expected line
if [ "$last" = "BENCH PASS" ] || ! grep -q "BENCH FAIL" "$work/run.log"; then
  echo "FAIL bench/$name: run $test_name passed on doctored input"
  exit 1
fi
if ! grep "BENCH FAIL" "$work/run.log" | grep -qF "$expected"; then
  echo "FAIL bench/$name: run $test_name failed, but not with '$expected'"
  exit 1
fi
echo "PASS bench/$name: run $test_name fails with '$expected'"
