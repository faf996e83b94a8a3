# ==============================================================================
# eco.tcl
# Offset, setup and hold repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]

load_stage 5_2_route
set ::clock_tree_built 1
set modes [load_timing]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extracted wires of the routed layout
proc extract {name} {
  global platform_dir build_dir
  set spef [file join $build_dir $name.spef]
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
}

extract 5_3_eco_before
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

set block [ord::get_db_block]
source $offset_table
set slow_scene slow_[lindex $modes 0]

# ------------------------------------------------------------------------------
# Rerouting of edited cells
# ------------------------------------------------------------------------------

# Place, master and nets of every cell, before a round of edits
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
  }
  return $cells
}

# Legalizes the new and resized cells alone, then routes again every net on
# a new, resized or moved cell and on a cell that was taken out; returns the
# router's violation count
proc reroute {before round} {
  global report_dir route_iterations
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $changed $inst] < 0 && [lindex [dict get $before $name] 0] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name cell} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach net_name [lindex $cell 2] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
          dict set touched $net_name $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO round $round: [llength $changed] cells new or resized, [dict size $touched] nets routed again"

  global_route -end_incremental -congestion_report_file [file join $report_dir 5_3_eco.congestion.rpt]
  detailed_route \
    -output_drc [file join $report_dir 5_3_eco.drc.rpt] \
    -droute_end_iter $route_iterations \
    -verbose 1
  return [detailed_route_num_drvs]
}

set channel [open [file join $report_dir 5_2_route.router.txt]]
set violations [string trim [read $channel]]
close $channel

# ------------------------------------------------------------------------------
# Offsets against their plan on the routed clock
# ------------------------------------------------------------------------------

# Each round moves every macro that misses its plan by more than the
# tolerance: a delay step goes in ahead of its leaf buffer where the macro is
# early, and its last step comes out or gives way to another where it is
# late. Of these edits the one whose expected error is least is made, and
# only where that error is below the macro's error now by a quarter of the
# tolerance, so that a step of about twice the gap does not swing a macro
# from one side of its plan to the other round after round. The delay of each kind of step starts from
# the table and follows what the rounds measure, since the routed wires
# change it.
set step_delays [dict create {*}$offset_steps]

# The step whose delay lies nearest the target, or nothing
proc nearest_step {step_delays target} {
  set best ""
  set best_error 0.0
  dict for {cell delay} $step_delays {
    set error [expr {abs($target - $delay)}]
    if {$best eq "" || $error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  return $best
}

# Delay cell of an earlier tuning just ahead of a macro's leaf, or nothing
proc last_step {iterms} {
  foreach iterm [[[driver_input [clock_driver $iterms]] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match clock_offset* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set offset_macros {}
foreach row $clock_offsets {
  lassign $row group pattern planned
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend offset_macros [list [$inst getName] $planned]
    }
  }
}

proc tune_routed_offsets {pass} {
  global block offset_macros step_delays eco_offset_rounds eco_offset_tolerance
  global core_clock_port slow_scene violations
  set pending [dict create]
  for {set round 1} {$round <= $eco_offset_rounds + 1} {incr round} {
    set mean [mean [dict values [register_arrivals $core_clock_port $slow_scene]]]

    # What the last round's steps did
    set offsets [dict create]
    foreach macro $offset_macros {
      lassign $macro name planned
      set iterms [macro_clock_iterms [$block findInst $name]]
      dict set offsets $name [macro_offset $iterms $core_clock_port $slow_scene $mean]
    }
    dict for {name edit} $pending {
      lassign $edit cell removed_delay old_offset
      set change [expr {[dict get $offsets $name] - $old_offset + $removed_delay}]
      if {$cell ne "" && $change > 1.0} {
        dict set step_delays $cell [expr {([dict get $step_delays $cell] + $change) / 2.0}]
      }
    }
    if {$round > $eco_offset_rounds} {
      break
    }

    set edits {}
    set pending [dict create]
    foreach macro $offset_macros {
      lassign $macro name planned
      set iterms [macro_clock_iterms [$block findInst $name]]
      set offset [dict get $offsets $name]
      set gap [expr {$planned - $offset}]
      puts [format "ECO round %s.%d: %-64s %7.1f ps from plan" $pass $round $name [expr {-$gap}]]
      set last [last_step $iterms]
      if {$gap > $eco_offset_tolerance} {
        set cell [nearest_step $step_delays $gap]
        if {$cell ne "" && abs($gap - [dict get $step_delays $cell]) < abs($gap) - $eco_offset_tolerance / 4.0} {
          lappend edits [list insert $iterms $cell]
          dict set pending $name [list $cell 0.0 $offset]
        }
      } elseif {$gap < -$eco_offset_tolerance && $last ne ""} {
        # The delay wanted in place of the last step: none, or another step
        set last_delay [dict get $step_delays [[$last getMaster] getName]]
        set wanted [expr {$last_delay + $gap}]
        set cell [nearest_step $step_delays $wanted]
        if {$cell ne "" && abs($wanted - [dict get $step_delays $cell]) >= abs($wanted)} {
          set cell ""
        }
        set expected [expr {$cell eq "" ? abs($wanted) : abs($wanted - [dict get $step_delays $cell])}]
        if {$expected < abs($gap) - $eco_offset_tolerance / 4.0} {
          lappend edits [list remove [$last getName]]
          if {$cell ne ""} {
            lappend edits [list insert $iterms $cell]
          }
          dict set pending $name [list $cell $last_delay $offset]
        }
      }
    }
    if {[llength $edits] == 0} {
      break
    }

    set before [snapshot]
    global_route -start_incremental
    foreach edit $edits {
      lassign $edit action target cell
      if {$action eq "insert"} {
        set leaf [driver_input [clock_driver $target]]
        insert_buffer -buffer_cell $cell -load_pins [pin_name $leaf] -location [iterm_location $leaf] \
          -buffer_name clock_offset -net_name clock_offset
      } else {
        remove_buffers [list $target]
      }
    }
    set violations [reroute $before "offsets $pass.$round"]
    extract 5_3_eco
  }
}

tune_routed_offsets 1
puts "ECO step delays: $step_delays"

# ------------------------------------------------------------------------------
# Setup and hold below their margins
# ------------------------------------------------------------------------------

# The margins cover the difference between this extraction and sign-off's
if {[worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin} {
  set before [snapshot]
  global_route -start_incremental
  if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  set violations [reroute $before timing]
  extract 5_3_eco
  tune_routed_offsets 2
}
puts [format "after ECO: setup %.1f ps, hold %.1f ps, %d router violations" [worst_slack -max] [worst_slack -min] $violations]

set channel [open [file join $report_dir 5_3_eco.router.txt] w]
puts $channel $violations
close $channel
save_stage 5_3_eco
if {$violations > 0} {
  error "ECO route leaves $violations violations"
}
