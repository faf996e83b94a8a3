# ==============================================================================
# views.tcl
# Hand-off views of the final layout
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# VIEW_THREADS caps this session below the flow's count where views run side by side
if {[info exists ::env(VIEW_THREADS)] && $::env(VIEW_THREADS) ne ""} {
  set_thread_count $::env(VIEW_THREADS)
} else {
  set_thread_count $thread_count
}

set view      $::env(VIEW)
set view_file $::env(VIEW_FILE)
file mkdir [file dirname $view_file]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# ------------------------------------------------------------------------------
# Abstract: outline, pins, supply pins and blockages
# ------------------------------------------------------------------------------

# Every layer that the block uses, M1 to M9, is blocked over the whole die,
# since the block leaves no track free for the chip's wires
if {$view eq "lef"} {
  read_db [file join $build_dir 6_final.odb]
  write_abstract_lef -bloat_occupied_layers $view_file
  exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so one extraction serves every
# corner. Vias take the platform's resistances, as in the flow's extraction.
if {$view eq "spef"} {
  read_db [file join $build_dir 6_final.odb]
  source [file join $platform_dir setRC.tcl]
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $view_file
  exit
}

# ------------------------------------------------------------------------------
# Constraints and timing abstract
# ------------------------------------------------------------------------------

set spef_file $::env(SPEF_FILE)
set sdc_file  $::env(SDC)

# Port delays count from the mean register arrival of the routed tree. The
# load of a port is timed only once the parasitics are read after it.
proc read_timing {mode} {
  global spef_file sdc_file
  read_annotated_spef $spef_file
  set ::clock_tree_built 1
  read_sdc -mode $mode $sdc_file
  read_annotated_spef $spef_file
  set_propagated_clock [all_clocks]
}

# One mode at one corner alone, as sign-off reads the committed constraints,
# so that each port delay refers to the register nearest that corner's mean
# arrival. With several corners loaded, one register serves them all. The
# layout tool credits the clock path that a port's register shares with the
# reference register, so another register moves port slacks by up to 24 ps.
if {$view eq "sdc"} {
  set mode   $::env(MODE)
  set corner $::env(CORNER)
  read_corners [list $corner]
  read_db [file join $build_dir 6_final.odb]
  set_mode $mode
  read_timing $mode
  write_sdc -mode $mode $view_file

  # Drives name their cell alone, not the library that it was found in, so
  # that the file serves the chip's own names for the corner's libraries
  set channel [open $view_file]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  regsub -all -line {^# libraries: .*\n} $text {} text
  if {![regsub -line {^current_design } $text "# Mode $mode at corner $corner alone\n&" text]} {
    error "$view_file names no current design"
  }
  set channel [open $view_file w]
  puts -nonewline $channel $text
  close $channel
  exit
}

# One corner alone in the session, because with several loaded the model
# of the fast corner takes slow figures. The constraints leave out the
# driving cell, which the model can count into every arc.
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  read_corners [list $corner]
  read_db [file join $build_dir 6_final.odb]
  set_mode func
  read_timing func
  write_timing_model -library_name ${design}_$corner -cell_name $design $view_file
  exit
}

error "Unknown view $view, not one of lef spef sdc liberty"
