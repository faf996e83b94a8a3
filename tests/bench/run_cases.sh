#!/usr/bin/env bash
# ==============================================================================
# run_cases.sh
# Doctored bench cases, each of which must fail
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

misses=0

# Started-frame deadline of reset_core: the core reset reaches the design
# 40 ns after the scoreboard takes it as begun
tests/bench/run_doctored.sh tests/cases/rb_deadline_late_reset.patch reset_core \
  "frame started after the core domain entered reset" || misses=$((misses + 1))

# Rate check of reset_core: engine 0 keeps the bank 1 rate of flow 22 at a core
# reset, which only the second pass of the check sees
tests/bench/run_doctored.sh tests/cases/rb_rate_copy_probe.patch reset_core \
  "idles deleted at rate 0" || misses=$((misses + 1))

# Pointer-lap step of reset_otn: a write pointer kept through a reset of both
# sides, with and without the steps that come before it in the run
tests/bench/run_doctored.sh tests/cases/rb_pointer_lap_probe.patch reset_otn \
  "otn reset across a core reset and the bring-up" || misses=$((misses + 1))
tests/bench/run_doctored.sh tests/cases/rb_pointer_lap_alone.patch reset_otn \
  "otn reset across a core reset and the bring-up" || misses=$((misses + 1))

# Engine stops of ahb: unit banks, side macros and slot files on the free clock,
# as released, so a word read just before the engine gate closes is gone when
# the gate opens again
tests/bench/run_doctored.sh tests/cases/rb_macros_free_clock.patch ahb \
  "a unit read across the stop changed" || misses=$((misses + 1))

if [ $misses -ne 0 ]; then
  echo "FAIL bench/cases: $misses doctored cases not caught"
  exit 1
fi
echo "PASS bench/cases: every doctored case caught"
