#!/usr/bin/env bash
# ==============================================================================
# bench_selftest.sh
# Slot tick checks fail on released and mutated RTL
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

level=build/imp_top_eco1
design=designs/imp_top_eco1.json
mutant=tests/cases/eco1_tick_lost_on_issue.patch
run=${RUN:-backpressure}
jobs=${JOBS:-4}
work=${WORK:-$level/selftest}

# A check that cannot run fails with status 2
cannot_run() {
  echo "bench selftest: FAIL, cannot run: $*"
  exit 2
}

command -v verilator > /dev/null || cannot_run "verilator not found"
command -v python3 > /dev/null || cannot_run "python3 not found"
[ -f "$mutant" ] || cannot_run "$mutant missing"
rm -rf "$work"
mkdir -p "$work"
make -s eco-sources > "$work/sources.log" 2>&1 || cannot_run "make eco-sources failed, see $work/sources.log"

# ------------------------------------------------------------------------------
# Sources of the level, with the RTL folder as an argument
# ------------------------------------------------------------------------------

python3 - "$design" "$work" > "$work/sources.sh" << 'PYTHON' || cannot_run "$design unreadable"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
rtl = [path.split("/")[-1] for path in design["files"]]
print("rtl_files='%s'" % " ".join(rtl))
print("bench_files='%s'" % " ".join(bench["files"]))
print("bench_top='%s'" % bench["top"])
print("macro_models='%s'" % " ".join(macro["model"] for macro in design["macros"]))
print("period_ns='%s'" % design["clocks"][0]["period_ns"])
PYTHON
. "$work/sources.sh"

# The clock gate cell, as a latch open while the clock is low
cat > "$work/clock_gate_cell.sv" << 'VERILOG'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
VERILOG

# ------------------------------------------------------------------------------
# RTL variants
# ------------------------------------------------------------------------------

mkdir -p "$work/mutant"
cp -r "$level/rtl" "$work/mutant/rtl"
patch -d "$work/mutant" -p1 -F0 -s --no-backup-if-mismatch < "$mutant" || cannot_run "$mutant does not apply"

declare -A rtl_dir=(
  [released]=rtl
  [mutant]=$work/mutant/rtl
  [patched]=$level/rtl
)
declare -A expected=(
  [released]=fail
  [mutant]=fail
  [patched]=pass
)

# ------------------------------------------------------------------------------
# Build and run each variant
# ------------------------------------------------------------------------------

misses=0
for variant in released mutant patched; do
  dir=${rtl_dir[$variant]}
  log=$work/$variant.log
  files=""
  for file in $rtl_files; do
    [ -f "$dir/$file" ] || cannot_run "$dir/$file missing"
    files="$files $dir/$file"
  done

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -O1 -j "$jobs" \
    --Mdir "$work/$variant.obj" --top-module "$bench_top" -o bench -I"$level/tb" -I"$dir" \
    $macro_models "$work/clock_gate_cell.sv" $files $bench_files > "$work/$variant.build.log" 2>&1 \
    || cannot_run "$variant build failed, see $work/$variant.build.log"

  # Every error is printed, so that the slot tick messages are not cut off by earlier ones
  "$work/$variant.obj/bench" +verilator+seed+1 +test="$run" +error_limit=1000 +period_ns="$period_ns" \
    > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -n "$verdict" ] || cannot_run "$variant run gave no verdict (exit $status), see $log"

  # A doctored run must fail in the slot tick checks themselves
  tick_failures=$(grep -c '^BENCH FAIL at .*CNT_TICKS_LOST' "$log")
  if [ "${expected[$variant]}" = pass ]; then
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
      echo "PASS $variant: $run passes"
    else
      echo "FAIL $variant: $run fails where it must pass, see $log"
      misses=$((misses + 1))
    fi
  else
    if [ "$verdict" != "BENCH PASS" ] && [ "$tick_failures" -gt 0 ]; then
      echo "PASS $variant: $run fails, $tick_failures slot tick messages, first:"
      grep -m 1 '^BENCH FAIL at .*CNT_TICKS_LOST' "$log" | sed 's/^/  /'
    else
      echo "FAIL $variant: $run is not failed by the slot tick checks ($verdict), see $log"
      misses=$((misses + 1))
    fi
  fi
done

if [ $misses -ne 0 ]; then
  echo "bench selftest: FAIL, $misses of 3 variants not as expected"
  exit 1
fi
echo "bench selftest: PASS"
