#!/usr/bin/env bash
# ==============================================================================
# selftest_checks.sh
# Each own check must fail on doctored input
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export DESIGN=${DESIGN:-imp_top}
export BUILD_DIR=${BUILD_DIR:-build/$DESIGN}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
openroad_run="openroad -no_init -no_splash -exit"
placed_def=$BUILD_DIR/3_place.def
table=${OFFSET_TABLE:-flow/clock_offsets.tcl}

# Newest database with a built tree
tree_def=${TREE_DEF:-}
for stage in final 4_cts; do
  if [ -z "$tree_def" ] && [ -f "$BUILD_DIR/$stage.def" ]; then
    tree_def=$BUILD_DIR/$stage.def
  fi
done

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
misses=0

# Run a check on bad input; it must exit non-zero and fail every named
# target for the expected reason, so that a missing file passes no case
expect_failure() {
  local name=$1 targets=$2 reason=$3
  shift 3
  "$@" > "$scratch/$name.log" 2>&1
  local status=$?
  local fine=1
  [ $status -ne 0 ] || fine=0
  for target in $targets; do
    grep "^FAIL $target " "$scratch/$name.log" | grep -q "$reason" || fine=0
  done
  if [ $fine -eq 1 ]; then
    echo "PASS selftest/$name: exit $status, failed $targets"
  else
    echo "FAIL selftest/$name: exit $status, expected failures of $targets"
    grep -E '^(PASS|FAIL) ' "$scratch/$name.log"
    misses=$((misses + 1))
  fi
}

clock_targets="clock/insertion_delay clock/unscheduled_skew clock/offset_size clock/offset_tracking"
cell_targets="cells/hold_buffer_area cells/slvt_share"

# ------------------------------------------------------------------------------
# Clock check on the placed block, whose tree is not built
# ------------------------------------------------------------------------------

DEF_FILE=$placed_def expect_failure clock_unbuilt "$clock_targets" "tree not built" \
  $openroad_run scripts/check_clock.tcl

# ------------------------------------------------------------------------------
# Clock check on a slowed tree and an offset table off its plan
# ------------------------------------------------------------------------------

# Every leaf buffer of engine 1 becomes a delay cell, so that engine's pins
# arrive far later than the others. On a routed block the wires of its nets
# go too, since they end at the pins of the old cell. The first planned
# offset goes over the limit and every other one 40 ps off.
cat > "$scratch/slow_tree.tcl" <<'EOF'
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {CLK clk rclk wclk}
        && [regexp $engine_pattern [$sink getName] -> engine] && $engine == 1} {
      $inst swapMaster $delay_cell
      foreach pin {A Y} {
        set wire [[[$inst findITerm $pin] getNet] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      incr swapped
      break
    }
  }
}
puts "$swapped leaf buffers swapped"
write_def $::env(BAD_DEF)

source $::env(OFFSET_TABLE)
set doctored {}
foreach row $clock_offsets {
  lset row 2 [expr {[llength $doctored] ? [lindex $row 2] + 40 : 150}]
  lappend doctored $row
}
set channel [open $::env(BAD_TABLE) w]
puts $channel [list set clock_offsets $doctored]
close $channel
EOF

if [ -z "$tree_def" ]; then
  echo "FAIL selftest/clock_doctored: not run, no clock-tree database in $BUILD_DIR"
  misses=$((misses + 1))
elif ! DEF_FILE=$tree_def BAD_DEF=$scratch/slow_tree.def OFFSET_TABLE=$table BAD_TABLE=$scratch/offsets.tcl \
    $openroad_run "$scratch/slow_tree.tcl" > "$scratch/slow_tree.log" 2>&1; then
  echo "FAIL selftest/clock_doctored: doctoring $tree_def failed"
  misses=$((misses + 1))
else
  DEF_FILE=$scratch/slow_tree.def OFFSET_TABLE=$scratch/offsets.tcl CHECK_DIR=$scratch \
    expect_failure clock_doctored "$clock_targets" "limit" $openroad_run scripts/check_clock.tcl
fi

# ------------------------------------------------------------------------------
# Cell check on cells renamed as hold buffers and swapped to SLVT
# ------------------------------------------------------------------------------

# Cells named as hold repair names them up to a tenth of the area, and every
# cell on its SLVT twin
cat > "$scratch/bad_cells.tcl" <<'EOF'
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set cells {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
    incr total [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set renamed 0
set number 0
foreach inst $cells {
  set master [$inst getMaster]
  if {$renamed < $total / 10} {
    # Numbered past the hold buffers that repair already made
    $inst rename hold[expr {900000 + [incr number]}]
    incr renamed [expr {[$master getWidth] * [$master getHeight]}]
  }
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_def $::env(BAD_DEF)
EOF

if ! DEF_FILE=$placed_def BAD_DEF=$scratch/bad_cells.def $openroad_run "$scratch/bad_cells.tcl" > "$scratch/bad_cells.log" 2>&1; then
  echo "FAIL selftest/cells_doctored: doctoring $placed_def failed"
  misses=$((misses + 1))
else
  DEF_FILE=$scratch/bad_cells.def expect_failure cells_doctored "$cell_targets" "limit" \
    $openroad_run scripts/check_cells.tcl
fi

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if [ $misses -gt 0 ]; then
  echo "$misses self-test cases missed"
  exit 1
fi
echo "every check failed on its doctored input"
