# ==============================================================================
# setup.tcl
# Technology, libraries and stage procedures for layout
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count
file mkdir $report_dir

# Commands of the layout tool beyond OpenROAD's, where it has them
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Technology and cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Slow and fast corners; the macros have one typical view, which serves both
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}

# Saved stage
proc load_stage {name} {
  global build_dir
  read_db [file join $build_dir $name.odb]
}

proc save_stage {name} {
  global build_dir
  write_db [file join $build_dir $name.odb]
  write_def [file join $build_dir $name.def]
}

# Timing setup shared by every stage: one mode for each constraint file,
# named by the file, timed at the slow and the fast corner
proc read_constraints {} {
  set modes {}
  foreach sdc_file $::env(SDC_FILES) {
    set mode [file rootname [file tail $sdc_file]]
    read_sdc -mode $mode $sdc_file
    lappend modes $mode
  }
  return $modes
}

proc load_timing {} {
  global platform_dir dont_use_cells slow_libs fast_libs macro_libs
  global m8_resistance m9_resistance
  set modes [read_constraints]
  foreach mode $modes {
    define_scene slow_$mode -mode $mode -liberty [concat $slow_libs $macro_libs]
    define_scene fast_$mode -mode $mode -liberty [concat $fast_libs $macro_libs]
  }
  set_mode [lindex $modes 0]

  source [file join $platform_dir setRC.tcl]
  set_dont_use $dont_use_cells

  # The platform gives M8 and M9 no resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  return $modes
}

# Area of the standard cells, fill and macros left out, in um2
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Area of the cells that hold repair added, which it names hold
proc hold_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
