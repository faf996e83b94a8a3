# ==============================================================================
# check_cells.tcl
# Hold-buffer area and SLVT share of the cells
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

# Limits of the specification, as shares
set limit_hold_area      0.07
set limit_slvt_share     0.32

# Hold repair names each cell that it adds hold followed by a number. The
# delay cells that schedule clock offsets carry other names and are no hold
# buffers, so the master alone can't tell them apart.
set hold_name            {^hold[0-9]+$}

# Physical cells, which neither count nor carry a threshold
set physical_masters     {^(FILLER|FILLERxp5|DECAP|TAPCELL)}
set vt_suffixes          {_SL SLVT _L LVT _R RVT}

set failures 0

proc verdict {target passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $target $detail]
}

proc refuse {reason} {
  verdict cells/hold_buffer_area 0 "not judged: $reason"
  verdict cells/slvt_share 0 "not judged: $reason"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if {![info exists ::env(DEF_FILE)] || ![file readable $::env(DEF_FILE)]} {
  refuse "no readable DEF_FILE"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ------------------------------------------------------------------------------
# Cells by role and threshold
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_count 0
set cell_area  0.0
set hold_count 0
set hold_area  0.0
set physical   0
set vt_counts  [dict create SLVT 0 LVT 0 RVT 0]
set unknown    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isFiller] || [regexp $physical_masters $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_name [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  set flavor ""
  foreach {suffix vt} $vt_suffixes {
    if {[string match *_ASAP7_75t$suffix $name]} {
      set flavor $vt
      break
    }
  }
  if {$flavor eq ""} {
    lappend unknown $name
    continue
  }
  dict incr vt_counts $flavor
}

if {$cell_count == 0} {
  refuse "no standard cell in $::env(DEF_FILE)"
}
if {[llength $unknown]} {
  refuse "no threshold suffix on [llength $unknown] cells, such as [lindex $unknown 0]"
}

puts [format "%d cells, %.1f um2, fill, tap and decap aside (%d); LVT %d, RVT %d, SLVT %d" \
  $cell_count $cell_area $physical [dict get $vt_counts LVT] [dict get $vt_counts RVT] [dict get $vt_counts SLVT]]

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

set hold_share [expr {$hold_area / $cell_area}]
verdict cells/hold_buffer_area [expr {$hold_share < $limit_hold_area}] \
  [format "%.2f%% (%d cells, %.1f um2), limit under %.0f%%" [expr {100 * $hold_share}] $hold_count $hold_area [expr {100 * $limit_hold_area}]]

set slvt_share [expr {double([dict get $vt_counts SLVT]) / $cell_count}]
verdict cells/slvt_share [expr {$slvt_share <= $limit_slvt_share}] \
  [format "%.2f%% of cells (%d), limit %.0f%%" [expr {100 * $slvt_share}] [dict get $vt_counts SLVT] [expr {100 * $limit_slvt_share}]]

if {$failures > 0} {
  exit 1
}
