# ==============================================================================
# setup.tcl
# Technology, libraries and stage helpers for layout
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count
file mkdir $report_dir

# Technology and cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Slow corner, macros last
foreach lib [concat $slow_libs $macro_libs] {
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

# Timing setup shared by every stage
proc load_timing {sdc_file} {
  global platform_dir dont_use_cells
  global ocv_derate macro_derate macro_masters m8_resistance m9_resistance
  read_sdc $sdc_file
  source [file join $platform_dir setRC.tcl]
  set_dont_use $dont_use_cells

  # The platform gives M8 and M9 no resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance

  # On-chip variation, and a larger derate on macros with a typical view only
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late  [expr {1.0 + $ocv_derate}]
  foreach master $macro_masters {
    set cells [get_lib_cells */$master]
    set_timing_derate -cell_delay -early [expr {1.0 - $macro_derate}] $cells
    set_timing_derate -cell_delay -late  [expr {1.0 + $macro_derate}] $cells
  }
}
