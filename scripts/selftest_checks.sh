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

# Run a check on bad input whose verdict is one line; it must exit non-zero
# and print that line
expect_verdict() {
  local name=$1 verdict=$2
  shift 2
  "$@" > "$scratch/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$verdict" "$scratch/$name.log"; then
    echo "PASS selftest/$name: exit $status, $verdict"
  else
    echo "FAIL selftest/$name: exit $status, expected '$verdict'"
    tail -n 5 "$scratch/$name.log"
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
# Committed offset table one value off the final layout
# ------------------------------------------------------------------------------

# The measured offset of the table's first pin moves by 1 ps. The clock
# check's own extraction of the final layout serves when it is there.
committed=doc/clock_offsets.csv
awk -F, -v OFS=, '!done && $1 !~ /^#/ && $4 ~ /^-?[0-9.]+$/ { $4 = sprintf("%.1f", $4 + 1.0); done = 1 } { print }' \
  "$committed" > "$scratch/clock_offsets.csv"
final_spef=$BUILD_DIR/checks/final.spef
if [ "$tree_def" != "$BUILD_DIR/final.def" ]; then
  echo "FAIL selftest/offset_table_doctored: not run, no final layout in $BUILD_DIR"
  misses=$((misses + 1))
elif cmp -s "$committed" "$scratch/clock_offsets.csv"; then
  echo "FAIL selftest/offset_table_doctored: not run, $committed has no measured offset to change"
  misses=$((misses + 1))
elif [ -f "$final_spef" ]; then
  DEF_FILE=$tree_def OFFSET_TABLE=$table OFFSET_COMMITTED=$scratch/clock_offsets.csv SPEF_FILE=$final_spef \
    expect_failure offset_table_doctored "clock/offset_table" "differs" $openroad_run scripts/check_clock.tcl
else
  DEF_FILE=$tree_def OFFSET_TABLE=$table OFFSET_COMMITTED=$scratch/clock_offsets.csv CHECK_DIR=$scratch \
    expect_failure offset_table_doctored "clock/offset_table" "differs" $openroad_run scripts/check_clock.tcl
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
# Floorplan check on a die twice as wide
# ------------------------------------------------------------------------------

# A copy of every row beside the old ones halves the utilization
cat > "$scratch/wide_die.tcl" <<'EOF'
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + $width}] [$die yMax]]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  odb::dbRow_create $block [$row getName]_wide [$row getSite] [expr {$x + $width}] $y \
    [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]
}
write_def $::env(BAD_DEF)
EOF

if ! DEF_FILE=$placed_def BAD_DEF=$scratch/wide_die.def $openroad_run "$scratch/wide_die.tcl" > "$scratch/wide_die.log" 2>&1; then
  echo "FAIL selftest/floorplan_wide: doctoring $placed_def failed"
  misses=$((misses + 1))
else
  DEF_FILE=$scratch/wide_die.def expect_failure floorplan_wide "outline/aspect outline/utilization" "um" \
    $openroad_run scripts/check_floorplan.tcl
fi

# A routed DEF with one signal wire moved up to M8, above the signal layers
routed_def=$BUILD_DIR/final.def
if ! awk '/^NETS /{nets=1} nets && !done && / NEW M7 /{sub(/ NEW M7 /, " NEW M8 "); done=1} {print}' \
    "$routed_def" > "$scratch/high_wire.def" || cmp -s "$routed_def" "$scratch/high_wire.def"; then
  echo "FAIL selftest/floorplan_high_wire: doctoring $routed_def failed"
  misses=$((misses + 1))
else
  DEF_FILE=$scratch/high_wire.def expect_failure floorplan_high_wire "layers/signal_wires" "" \
    $openroad_run scripts/check_floorplan.tcl
fi

# ------------------------------------------------------------------------------
# Scan shift through a broken chain
# ------------------------------------------------------------------------------

# The first scan input of the netlist is tied low, so one chain loses its
# head. The netlist of the last stage with chains is doctored.
scan_stage=6_final
[ -f "$BUILD_DIR/tests/netlists/$scan_stage.v" ] || scan_stage=3_place
if ! make -s "$BUILD_DIR/tests/netlists/$scan_stage.v" > "$scratch/netlist.log" 2>&1; then
  echo "FAIL selftest/scan_broken: no netlist of $scan_stage"
  misses=$((misses + 1))
else
  mkdir -p "$scratch/netlists"
  awk '/\.SI\(/ && !done { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' \
    "$BUILD_DIR/tests/netlists/$scan_stage.v" > "$scratch/netlists/$scan_stage.v"
  if cmp -s "$BUILD_DIR/tests/netlists/$scan_stage.v" "$scratch/netlists/$scan_stage.v"; then
    echo "FAIL selftest/scan_broken: no scan input found in the $scan_stage netlist"
    misses=$((misses + 1))
  else
    expect_verdict scan_broken "^scan: FAIL" \
      make -s scan-sim SCAN_STAGE=$scan_stage NETLIST_DIR="$scratch/netlists" TEST_DIR="$scratch/tests"
  fi
fi

# ------------------------------------------------------------------------------
# Four-state reset with a lost reset
# ------------------------------------------------------------------------------

# The bus slave's state register loses its reset, so the first reads after
# reset see an unknown state
awk '/^      state +<= SLAVE_READY;$/ && !done { done = 1; next } { print }' \
  rtl/imp_ahb_slave.sv > "$scratch/imp_ahb_slave.sv"
if cmp -s rtl/imp_ahb_slave.sv "$scratch/imp_ahb_slave.sv"; then
  echo "FAIL selftest/fourstate_lost_reset: the reset of the bus slave's state was not found"
  misses=$((misses + 1))
else
  fourstate_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
    | sed "s#rtl/imp_ahb_slave.sv#$scratch/imp_ahb_slave.sv#")
  expect_verdict fourstate_lost_reset "^fourstate: FAIL" \
    make -s fourstate FOURSTATE_RTL="$fourstate_rtl" FOURSTATE_DIR="$scratch/fourstate"
fi

# ------------------------------------------------------------------------------
# Abstract check on a Liberty with one arc moved and one arc lost
# ------------------------------------------------------------------------------

# The slow corner's abstract of the views is doctored twice: the setup arc
# of client_valid[0] moves by 25 ps, as a driving cell counted into it would
# move it, and the hold arc of server_ready[1] goes. Both run against the
# flat arcs that the views build left.
cat > "$scratch/bad_abstract.tcl" <<'EOF'
set channel [open [lindex $argv 0]]
set lines [split [read $channel] \n]
close $channel
set shifted {}
set state 0
foreach line $lines {
  switch $state {
    0 { if {[string match {*pin("client_valid\[0\]")*} $line]} { set state 1 } }
    1 { if {[string match {*timing_type : setup_rising*} $line]} { set state 2 } }
    2 { if {[string match {*values(*} $line]} { set state 3 } }
  }
  if {$state == 3} {
    set line [subst -nobackslashes -novariables [regsub -all -- {-?[0-9]+(\.[0-9]+)?} $line {[format %.2f [expr {&+25}]]}]]
    if {[string match {*);*} $line]} { set state 4 }
  }
  lappend shifted $line
}
set lost {}
set held {}
set depth 0
set in_pin 0
set dropped 0
foreach line $lines {
  if {[string match {*pin("server_ready\[1\]")*} $line]} { set in_pin 1 }
  if {$in_pin && !$dropped && $depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set depth 1
    set held [list $line]
    continue
  }
  if {$depth > 0} {
    lappend held $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {[string match {*hold_rising*} [join $held]]} {
        set dropped 1
      } else {
        lappend lost {*}$held
      }
    }
    continue
  }
  lappend lost $line
}
foreach {name text} [list [lindex $argv 1] $shifted [lindex $argv 2] $lost] {
  set channel [open $name w]
  puts -nonewline $channel [join $text \n]
  close $channel
}
EOF

good_abstract=$BUILD_DIR/views/${DESIGN}_SS.lib
abstract_reference=$BUILD_DIR/abstract/SS.reference.tsv
abstract_sdc=$BUILD_DIR/abstract/func.sdc
if [ ! -f "$good_abstract" ] || [ ! -f "$abstract_reference" ] || [ ! -f "$abstract_sdc" ]; then
  echo "FAIL selftest/abstract_shifted: not run, no views and flat arcs of SS in $BUILD_DIR (make check-abstract)"
  echo "FAIL selftest/abstract_lost: not run, no views and flat arcs of SS in $BUILD_DIR (make check-abstract)"
  misses=$((misses + 2))
elif ! tclsh "$scratch/bad_abstract.tcl" "$good_abstract" "$scratch/shifted.lib" "$scratch/lost.lib" > "$scratch/bad_abstract.log" 2>&1 \
    || cmp -s "$good_abstract" "$scratch/shifted.lib" || cmp -s "$good_abstract" "$scratch/lost.lib"; then
  echo "FAIL selftest/abstract_shifted: doctoring $good_abstract failed"
  echo "FAIL selftest/abstract_lost: doctoring $good_abstract failed"
  misses=$((misses + 2))
else
  expect_failure abstract_shifted "abstract/SS/client" "ps off" \
    tclsh scripts/check_abstract.tcl "$abstract_sdc" SS "$scratch/shifted.lib" "$abstract_reference"
  expect_failure abstract_lost "abstract/SS/server" "missing" \
    tclsh scripts/check_abstract.tcl "$abstract_sdc" SS "$scratch/lost.lib" "$abstract_reference"
fi

# ------------------------------------------------------------------------------
# SDC view timed with all corners in one session
# ------------------------------------------------------------------------------

# The functional view is written as release 1.0 wrote it, with SS, TT and FF
# loaded together, so that one reference register of each clock serves
# every corner. Its port slacks at SS run against those of the committed
# constraints that the views check left.
views_dir=$BUILD_DIR/views
committed_slacks=$BUILD_DIR/abstract/SS.func.committed.tsv
if [ -z "${LAYOUT:-}" ]; then
  echo "FAIL selftest/views_sdc_merged: not run, no layout tool command in LAYOUT (make check-selftest)"
  misses=$((misses + 1))
elif [ ! -f "$views_dir/$DESIGN.v" ] || [ ! -f "$views_dir/${DESIGN}_SS.spef" ] || [ ! -f "$committed_slacks" ]; then
  echo "FAIL selftest/views_sdc_merged: not run, no views and committed slacks of SS in $BUILD_DIR (make check-views)"
  misses=$((misses + 1))
elif ! VIEW_THREADS=${VIEW_THREADS:-4} NETLIST=$views_dir/$DESIGN.v SPEF_FILE=$views_dir/${DESIGN}_SS.spef \
    BAD_SDC=$scratch/merged.func.sdc $LAYOUT tests/cases/views_merged_corners.tcl > "$scratch/merged_view.log" 2>&1; then
  echo "FAIL selftest/views_sdc_merged: writing the merged view failed"
  tail -n 5 "$scratch/merged_view.log"
  misses=$((misses + 1))
elif ! VIEW_THREADS=${VIEW_THREADS:-4} CORNER=SS NETLIST=$views_dir/$DESIGN.v SPEF_FILE=$views_dir/${DESIGN}_SS.spef \
    SDC=$scratch/merged.func.sdc SLACK_TABLE=$scratch/merged.func.tsv \
    $LAYOUT scripts/check_views_slack.tcl > "$scratch/merged_slack.log" 2>&1; then
  echo "FAIL selftest/views_sdc_merged: timing the merged view failed"
  tail -n 5 "$scratch/merged_slack.log"
  misses=$((misses + 1))
else
  expect_failure views_sdc_merged "views/sdc/func/SS" "beyond" \
    tclsh scripts/check_views_sdc.tcl func SS "$committed_slacks" "$scratch/merged.func.tsv"
fi

# ------------------------------------------------------------------------------
# LEF view with its outline, a pin and an obstruction off the layout
# ------------------------------------------------------------------------------

good_lef=$views_dir/$DESIGN.lef
if [ ! -f "$good_lef" ] || [ ! -f "$BUILD_DIR/final.def" ]; then
  echo "FAIL selftest/views_lef_doctored: not run, no LEF view and final DEF in $BUILD_DIR (make views)"
  misses=$((misses + 1))
elif ! python3 tests/cases/views_lef_doctored.py "$good_lef" "$scratch/doctored.lef" > "$scratch/doctored_lef.log" 2>&1; then
  echo "FAIL selftest/views_lef_doctored: doctoring $good_lef failed"
  tail -n 5 "$scratch/doctored_lef.log"
  misses=$((misses + 1))
else
  expect_failure views_lef_doctored "views/lef/outline views/lef/pins views/lef/obstructions" "in the LEF" \
    python3 scripts/check_views_lef.py "$scratch/doctored.lef" "$BUILD_DIR/final.def"
fi

# ------------------------------------------------------------------------------
# Parasitics that miss the netlist
# ------------------------------------------------------------------------------

# The slow corner's SPEF of the views is doctored twice: the name map gives
# the net of server_data[0] another name, as when the port's name stays on
# another net, and the net's D_NET goes. The flat arcs of the abstract check
# must stop on both.
good_spef=$views_dir/${DESIGN}_SS.spef
if [ -z "${LAYOUT:-}" ]; then
  echo "FAIL selftest/spef_named_apart: not run, no layout tool command in LAYOUT (make check-selftest)"
  echo "FAIL selftest/spef_net_lost: not run, no layout tool command in LAYOUT (make check-selftest)"
  misses=$((misses + 2))
elif [ ! -f "$views_dir/$DESIGN.v" ] || [ ! -f "$good_spef" ] || [ ! -f "$abstract_sdc" ]; then
  echo "FAIL selftest/spef_named_apart: not run, no views of SS in $BUILD_DIR (make check-abstract)"
  echo "FAIL selftest/spef_net_lost: not run, no views of SS in $BUILD_DIR (make check-abstract)"
  misses=$((misses + 2))
else
  index=$(grep -m 1 -E '^\*[0-9]+ server_data\[0\]$' "$good_spef" | cut -d ' ' -f 1)
  awk -v net="$index" '$1 == net && $2 == "server_data[0]" { $2 = "server_data_0_outer" } { print }' \
    "$good_spef" > "$scratch/named_apart.spef"
  awk -v net="$index" '$1 == "*D_NET" && $2 == net { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
    "$good_spef" > "$scratch/net_lost.spef"
  if [ -z "$index" ] || cmp -s "$good_spef" "$scratch/named_apart.spef" || cmp -s "$good_spef" "$scratch/net_lost.spef"; then
    echo "FAIL selftest/spef_named_apart: doctoring $good_spef failed"
    echo "FAIL selftest/spef_net_lost: doctoring $good_spef failed"
    misses=$((misses + 2))
  else
    for case in named_apart net_lost; do
      case $case in
        named_apart) verdict="apart from the netlist" ;;
        net_lost)    verdict="loaded drivers without parasitics" ;;
      esac
      VIEW_THREADS=${VIEW_THREADS:-4} CORNER=SS NETLIST=$views_dir/$DESIGN.v SPEF_FILE=$scratch/$case.spef \
        SDC=$abstract_sdc REFERENCE=$scratch/$case.tsv \
        expect_verdict spef_$case "$verdict" $LAYOUT scripts/abstract_timing.tcl
    done
  fi
fi

# ------------------------------------------------------------------------------
# Output port whose net also feeds logic inside the block
# ------------------------------------------------------------------------------

# The routed database is doctored: server_data[0] goes back onto the net of
# its register, which also feeds that register's enable mux, and the flow's
# layout checks run on the copy.
routed=$BUILD_DIR/5_3_eco.odb
if [ -z "${LAYOUT:-}" ]; then
  echo "FAIL selftest/outputs_shared: not run, no layout tool command in LAYOUT (make check-selftest)"
  misses=$((misses + 1))
elif [ ! -f "$routed" ] || [ ! -f "$BUILD_DIR/reports/5_3_eco.router.txt" ]; then
  echo "FAIL selftest/outputs_shared: not run, no routed database in $BUILD_DIR (make eco)"
  misses=$((misses + 1))
else
  mkdir -p "$scratch/routed/reports"
  cp "$BUILD_DIR/reports/5_3_eco.router.txt" "$scratch/routed/reports/"
  printf '%s\n' \
    'read_db $::env(ROUTED)' \
    'set bterm [[ord::get_db_block] findBTerm {server_data[0]}]' \
    'set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]' \
    '$bterm connect [[$buffer findITerm A] getNet]' \
    'write_db $::env(DOCTORED)' > "$scratch/outputs_shared.tcl"
  if ! ROUTED=$routed DOCTORED=$scratch/routed/5_3_eco.odb $LAYOUT "$scratch/outputs_shared.tcl" > "$scratch/outputs_shared_edit.log" 2>&1; then
    echo "FAIL selftest/outputs_shared: doctoring $routed failed"
    tail -n 5 "$scratch/outputs_shared_edit.log"
    misses=$((misses + 1))
  else
    BUILD_DIR=$scratch/routed STAGE=5_3_eco ROUTER_STAGE=5_3_eco PENDING_FILE=signoff/pending \
      expect_failure outputs_shared "ports/outputs_alone" "output nets with other pins" $LAYOUT flow/check.tcl
  fi
fi

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if [ $misses -gt 0 ]; then
  echo "$misses self-test cases missed"
  exit 1
fi
echo "every check failed on its doctored input"
