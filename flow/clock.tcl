# ==============================================================================
# clock.tcl
# Clock network queries and edits for the tree stages
# ==============================================================================

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Database instance of a timing instance, which insert_buffer returns
proc db_inst {instance} {
  return [[ord::get_db_block] findInst [get_full_name $instance]]
}

proc output_iterm {inst} {
  if {![string match *dbInst* $inst]} {
    set inst [db_inst $inst]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc driven_net {inst} {
  return [[output_iterm $inst] getNet]
}

# Cell that a clock port drives, through the port's buffer if it has one,
# which must be the domain's clock mux, and the net that the mux drives
proc clock_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    if {[llength $cells] != 1} {
      error "$port reaches [llength $cells] cells through [$net getName], not one clock mux"
    }
    set cell [lindex $cells 0]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return [list $cell [driven_net $cell]]
    }
    set net [driven_net $cell]
  }
}

proc port_location {port axis} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  if {$axis eq "x"} {
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a cell near a point; legalization puts it on a site later
proc move_cell {inst x y} {
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus PLACED
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Key of the point in a dictionary of points nearest to a location
proc nearest_key {points location} {
  lassign $location x y
  set best ""
  set best_distance 0.0
  dict for {key point} $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names [pin_name $iterm]
  }
  return $names
}

# Engine of an instance by its name, or nothing for shared logic
proc engine_of {inst} {
  global engine_pattern
  if {[regexp $engine_pattern [$inst getName] -> engine]} {
    return $engine
  }
  return ""
}

# Clock pins of macros on a net
proc macro_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Clock gates on a net, each with the net that its output drives
proc clock_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst [driven_net $inst]
    }
  }
  return $gates
}

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

# Rising-edge clock arrival at a pin in one scene, midway between its early
# and late values, or nothing where the clock does not reach it
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Arrivals at the register clock pins of a clock, macros and clock gates left
# out, as a dictionary of pin name and time
proc register_arrivals {clock scene} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set time [clock_arrival $pin $clock $scene]
    if {$time ne ""} {
      dict set arrivals [get_full_name $pin] $time
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Insertion, spread and mean of each clock at the registers, and the offset
# of every macro clock pin against its clock's mean, at one scene
proc report_clock_summary {file_name clocks scene} {
  set report [open $file_name w]
  puts $report [format "%-10s %9s %9s %9s %9s %9s" clock registers first last spread mean]
  set means [dict create]
  foreach clock $clocks {
    set times [dict values [register_arrivals $clock $scene]]
    if {[llength $times] == 0} {
      close $report
      error "$clock reaches no register in $scene"
    }
    set first [tcl::mathfunc::min {*}$times]
    set last  [tcl::mathfunc::max {*}$times]
    dict set means $clock [mean $times]
    puts $report [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $first $last \
      [expr {$last - $first}] [dict get $means $clock]]
  }
  puts $report ""
  puts $report [format "%-80s %9s %9s" "macro clock pin" arrival offset]
  foreach pin [get_pins -of_objects [get_cells -filter is_memory *] -filter "direction == input"] {
    if {![string match *clk [get_full_name $pin]]} {
      continue
    }
    foreach clock $clocks {
      set time [clock_arrival $pin $clock $scene]
      if {$time ne ""} {
        puts $report [format "%-80s %9.1f %9.1f" [get_full_name $pin] $time [expr {$time - [dict get $means $clock]}]]
      }
    }
  }
  close $report
  return $means
}

# Each macro of the offset table, planned against measured, and whether it
# lies within the tolerance of the specification
proc report_offsets {file_name clock scene offsets tolerance} {
  set mean [mean [dict values [register_arrivals $clock $scene]]]
  set report [open $file_name w]
  puts $report [format "%-16s %-64s %8s %8s %8s  %s" group cell planned measured error verdict]
  set misses 0
  foreach row $offsets {
    lassign $row group pattern planned
    foreach cell [get_cells -filter is_memory *] {
      set name [get_full_name $cell]
      if {![string match $pattern $name]} {
        continue
      }
      set times {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string match *clk [get_full_name $pin]]} {
          lappend times [clock_arrival $pin $clock $scene]
        }
      }
      set measured [expr {[mean $times] - $mean}]
      set error [expr {$measured - $planned}]
      set within [expr {abs($error) <= $tolerance}]
      if {!$within} {
        incr misses
      }
      puts $report [format "%-16s %-64s %8.1f %8.1f %8.1f  %s" $group $name $planned $measured $error \
        [expr {$within ? "within" : "MISSED"}]]
    }
  }
  puts $report ""
  puts $report "$misses offsets beyond $tolerance ps of their plan"
  close $report
  return $misses
}

# ------------------------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------------------------

# Clock pins of a macro, which the kit's views name clk, rclk and wclk
proc macro_clock_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match *clk [[$iterm getMTerm] getName]]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc macro_offset {iterms clock scene mean} {
  set times {}
  foreach iterm $iterms {
    lappend times [clock_arrival [get_pins [pin_name $iterm]] $clock $scene]
  }
  return [expr {[mean $times] - $mean}]
}

# Driver of a macro's clock pins, the leaf buffer or a delay cell before it
proc clock_driver {iterms} {
  foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "[pin_name [lindex $iterms 0]] has no driver"
}

proc driver_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# Brings every macro of the offset table within the tolerance of its planned
# offset against the mean register arrival. Delay cells go ahead of the
# macro's leaf buffer one at a time with insert_buffer -load_pins, and one
# that goes past the plan is taken out again for a smaller one; a macro that
# comes too late loses the delay cells of an earlier tuning. The refresh
# script brings the parasitics up to date after each edit.
proc tune_offsets {offsets clock scene tolerance cells report_file refresh} {
  set block [ord::get_db_block]
  set mean [mean [dict values [register_arrivals $clock $scene]]]
  set lines {}
  foreach row $offsets {
    lassign $row group pattern planned
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
        continue
      }
      set iterms [macro_clock_iterms $inst]
      set offset [macro_offset $iterms $clock $scene $mean]
      set found $offset

      # Too late: delay cells of an earlier tuning come out, the last first
      while {$offset > $planned + $tolerance} {
        set leaf [clock_driver $iterms]
        set step [[[driver_input $leaf] getNet] getITerms]
        set before ""
        foreach iterm $step {
          if {[$iterm getIoType] eq "OUTPUT" && [string match clock_offset* [[$iterm getInst] getName]]} {
            set before [[$iterm getInst] getName]
          }
        }
        if {$before eq ""} {
          break
        }
        remove_buffers [list $before]
        eval $refresh
        set offset [macro_offset $iterms $clock $scene $mean]
      }

      # Too early: delay cells go in, the largest that fits first
      foreach cell $cells {
        while {$offset < $planned - $tolerance} {
          set leaf [driver_input [clock_driver $iterms]]
          set step [insert_buffer -buffer_cell $cell -load_pins [pin_name $leaf] -location [iterm_location $leaf] \
            -buffer_name clock_offset -net_name clock_offset]
          eval $refresh
          set next [macro_offset $iterms $clock $scene $mean]
          if {$next > $planned + $tolerance} {
            remove_buffers [list [get_full_name $step]]
            eval $refresh
            break
          }
          set offset $next
        }
      }
      lappend lines [format "%-16s %-64s %8.1f %8.1f %8.1f" $group [$inst getName] $planned $found $offset]
    }
  }
  set report [open $report_file w]
  puts $report [format "%-16s %-64s %8s %8s %8s" group cell planned found tuned]
  puts $report [join $lines "\n"]
  close $report
}
