# ==============================================================================
# abstract_timing.tcl
# Port arcs of the final netlist, against its abstract
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow parasitics.tcl]

if {[info exists ::env(VIEW_THREADS)] && $::env(VIEW_THREADS) ne ""} {
  set_thread_count $::env(VIEW_THREADS)
} else {
  set_thread_count $thread_count
}

# Far more than the registers that one port reaches
set path_limit 100000

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints of one corner
# ------------------------------------------------------------------------------

set corner $::env(CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners [list $corner]

# Operating point of the corner, which its abstract must carry
set operating_points {}
foreach lib [get_libs *] {
  if {[get_property $lib filename] in [dict get $corner_libs $corner]} {
    set conditions [$lib default_operating_conditions]
    lappend operating_points [format "%.3f V, %.1f C" [$conditions voltage] [$conditions temperature]]
  }
}
set operating_points [lsort -unique $operating_points]
if {[llength $operating_points] != 1} {
  error "The cell libraries of $corner give [llength $operating_points] operating points: $operating_points"
}

read_verilog $::env(NETLIST)
link_design $design

# The same order as the views: the loads of the constraints are timed once
# the parasitics are read after them
read_annotated_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_annotated_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# The abstract leaves out exceptions that name a -to or -through point, so
# the paths to the outputs are timed without them too. In this mode that is
# the bound on the scan outputs, which takes the clock latency out of their
# arrival, and their hold exemption.
unset_path_exceptions -to [all_outputs]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc on_macro {pin} {
  global macro_masters
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters}]
}

# Clock pin of the block that a clock enters at
proc clock_port {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [clock_port $clock]
}

# Worst of each key: setup and clock-to-output late take the largest value,
# hold takes the largest and early the smallest
set arcs [dict create]
proc keep {key value larger detail macro} {
  global arcs
  if {[dict exists $arcs $key]} {
    lassign [dict get $arcs $key] old
    if {($larger && $value <= $old) || (!$larger && $value >= $old)} {
      return
    }
  }
  dict set arcs $key [list $value $detail $macro]
}

# ------------------------------------------------------------------------------
# Inputs: setup and hold at the registers they reach
# ------------------------------------------------------------------------------

# With the port's arrival taken off the data and the capture clock's latency
# off the check, an arc reads as it does at the block's pins. A bounded
# reset input ends as a path delay, whose capture clock path still gives the
# latency of the register.
set input_ends 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach {side edge} {max rise max fall min rise min fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                   -group_path_count $path_limit -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      set role [$end check_role]
      if {$role ni {setup hold recovery removal}} {
        error "$name reaches [pin_name [get_property $end endpoint]] as $role, which the check does not judge"
      }
      set points [get_property $end points]
      set data [expr {[get_property $end arrival] - [get_property [lindex $points 0] arrival]}]
      set latency [ps [[$end target_clk_path] arrival]]
      if {![$end is_path_delay] && abs($latency - [ps [$end target_clk_delay]]) > 1e-3} {
        error "$name: capture clock path and clock delay disagree at [pin_name [get_property $end endpoint]]"
      }
      set margin [ps [$end margin]]
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      if {$side eq "max"} {
        set value [expr {$data - $latency + $margin}]
      } else {
        set value [expr {$latency - $data + $margin}]
      }
      set endpoint [get_property $end endpoint]
      keep [list $name $kind $edge [clock_port [$end target_clk]]] $value 1 [pin_name $endpoint] [on_macro $endpoint]
      incr input_ends
    }
  }
}

# ------------------------------------------------------------------------------
# Outputs: clock to output, late and early
# ------------------------------------------------------------------------------

# Arrival at the pin from the launching edge, at the port's load of the
# constraints. Exceptions do not change an arrival, so paths that they
# leave unconstrained count too.
set output_ends 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {side edge} {max rise max fall min rise min fall} {
    foreach end [find_timing_paths -to $port -path_delay ${side}_$edge -unconstrained \
                   -group_path_count $path_limit -endpoint_path_count 8] {
      set clock [$end startpoint_clock]
      if {$clock eq "NULL" || $clock eq ""} {
        error "$name has a path from [pin_name [get_property $end startpoint]] without a clock"
      }
      set launch [ps [lindex [$clock waveform] 0]]
      set value [expr {[get_property $end arrival] - $launch}]
      set kind [expr {$side eq "max" ? "late" : "early"}]
      set startpoint [get_property $end startpoint]
      keep [list $name $kind $edge [clock_port $clock]] $value [expr {$side eq "max"}] [pin_name $startpoint] [on_macro $startpoint]
      incr output_ends
    }
  }
}

# ------------------------------------------------------------------------------
# Table of arcs
# ------------------------------------------------------------------------------

set channel [open $::env(REFERENCE) w]
puts $channel "# corner $corner, [lindex $operating_points 0], [dict size $arcs] arcs from $input_ends input and $output_ends output path ends"
puts $channel "# port\tarc\tedge\tclock\tvalue_ps\tmacro\tpin"
foreach key [lsort [dict keys $arcs]] {
  lassign [dict get $arcs $key] value detail macro
  puts $channel [join [concat $key [format %.3f $value] $macro [list $detail]] \t]
}
close $channel
puts "[dict size $arcs] arcs written to $::env(REFERENCE)"
