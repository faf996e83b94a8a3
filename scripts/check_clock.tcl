# ==============================================================================
# check_clock.tcl
# Core clock insertion delay, skew and scheduled offsets
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

# Limits of the specification, in ps
set limit_insertion      380.0
set limit_skew           60.0
set limit_offset         120.0
set limit_tracking       15.0

# A leaf of a built tree drives tens of clock pins. Before the tree, the net
# behind each clock gate drives thousands, and its timing means nothing.
set tree_fanout_limit    100

set clock_port           clk_core
set targets              {clock/insertion_delay clock/unscheduled_skew clock/offset_size clock/offset_tracking}
set default_table        [file join [file dirname [info script]] .. flow clock_offsets.tcl]

set failures 0

proc verdict {target passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $target $detail]
}

# Every target fails with the reason when nothing can be judged
proc refuse {reason} {
  global targets
  foreach target $targets {
    verdict $target 0 "not judged: $reason"
  }
  exit 1
}

proc ps {value} {
  return [format "%.1f ps" $value]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if {![info exists ::env(DEF_FILE)] || ![file readable $::env(DEF_FILE)]} {
  refuse "no readable DEF_FILE"
}
set def_file $::env(DEF_FILE)
set sdc_file [file join [file dirname [info script]] .. constraints func.sdc]
set table_file [expr {[info exists ::env(OFFSET_TABLE)] ? $::env(OFFSET_TABLE) : $default_table}]

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_def $def_file

# ------------------------------------------------------------------------------
# Tree built or not
# ------------------------------------------------------------------------------

# Walk the clock network from the port: through the test mux and buffers,
# through clock gates from their clock pin only, to flop and macro pins
set block [ord::get_db_block]
set port [$block findBTerm $clock_port]
if {$port eq "NULL"} {
  refuse "no port $clock_port"
}
set queue [list [$port getNet]]
set seen [dict create]
set buffers 0
set largest_fanout 0
set widest_net ""
set routed 0
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || [regexp {^(SDF|DFF)} $cell]} {
      continue
    }
    if {[regexp {^ICG} $cell] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      incr buffers
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$fanout > $largest_fanout} {
    set largest_fanout $fanout
    set widest_net [$net getName]
  }
}
if {$buffers == 0 || $largest_fanout > $tree_fanout_limit} {
  refuse "$clock_port tree not built ($buffers buffers; $widest_net drives $largest_fanout pins, a built tree at most $tree_fanout_limit)"
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The constraints place port delays at the mean register arrival once the
# tree stands, and propagate every clock
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Routed: a SPEF from the flow when given, else OpenROAD's own extraction.
# Clock tree stage: placement estimate with the flow's clock wire layer.
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set parasitics "SPEF [file tail $::env(SPEF_FILE)]"
} elseif {$routed} {
  if {[info exists ::env(CHECK_DIR)]} {
    file mkdir $::env(CHECK_DIR)
    set spef_file [file join $::env(CHECK_DIR) [file rootname [file tail $def_file]].spef]
  } else {
    close [file tempfile spef_file .spef]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted"
} else {
  source [file join $platform_dir setRC.tcl]
  if {[info exists tree_wire_layer]} {
    set_wire_rc -clock -layer $tree_wire_layer
  }
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Sinks and their arrivals
# ------------------------------------------------------------------------------

# Arrival of the rising edge midway between early and late, which takes out
# the symmetric OCV derate of the constraints, in ps
set time_scale [expr {[sta::unit_scale time] / 1e-12}]
proc arrival {pin} {
  global time_scale
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    refuse "no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0 * $time_scale}]
}

if {[llength [all_registers -fall_clock $clock_port -clock_pins]]} {
  refuse "falling-edge registers on $clock_port, which this check does not measure"
}
# Registers, with the macros' clock pins that the timer lists among them,
# and the other macro clock pins (the read clock of a two-port file)
set sinks [all_registers -rise_clock $clock_port -edge_triggered -clock_pins]
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend sinks $pin
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}
if {[llength $sinks] == 0} {
  refuse "no register or macro clock pin on $clock_port"
}

set arrivals [dict create]
foreach pin $sinks {
  dict set arrivals [get_full_name $pin] [arrival $pin]
}

# ------------------------------------------------------------------------------
# Offset table
# ------------------------------------------------------------------------------

# The table sets clock_offsets, one row a group: name, instance pattern,
# planned offset in ps against the mean arrival at the registers (negative
# is early), reason and hold cost. It is read in a safe interpreter, so that
# only the list comes out.
set table_faults {}
set rows {}
if {![file readable $table_file]} {
  lappend table_faults "no offset table $table_file"
} else {
  set channel [open $table_file]
  set text [read $channel]
  close $channel
  set reader [interp create -safe]
  if {[catch {$reader eval $text} message] || [catch {$reader eval {set clock_offsets}} table]} {
    lappend table_faults "offset table unreadable"
    set table {}
  }
  interp delete $reader
  foreach row $table {
    lassign $row group pattern planned reason
    if {[llength $row] < 4 || $pattern eq "" || ![string is double -strict $planned] || [string trim $reason] eq ""} {
      lappend table_faults "row [lindex $row 0] unparsed"
      continue
    }
    lappend rows [list $group $pattern $planned $reason]
  }
}
if {[llength $table_faults] == 0 && [llength $rows] == 0} {
  lappend table_faults "offset table lists no offset"
}

# Clock pins of each group by the name of their instance, and no pin in two
set scheduled [dict create]
foreach row $rows {
  lassign $row group pattern planned reason
  set count 0
  dict for {name time} $arrivals {
    if {![string match $pattern [file dirname $name]]} {
      continue
    }
    if {[dict exists $scheduled $name]} {
      lappend table_faults "$name in [lindex [dict get $scheduled $name] 0] and $group"
      continue
    }
    dict set scheduled $name [list $group $planned $reason]
    incr count
  }
  if {$count == 0} {
    lappend table_faults "$group matches no clock pin"
  }
}

# ------------------------------------------------------------------------------
# Insertion delay and unscheduled skew
# ------------------------------------------------------------------------------

set worst_sink ""
set worst_time -1e9
set earliest 1e9
set latest -1e9
set sum 0.0
set unscheduled 0
dict for {name time} $arrivals {
  if {$time > $worst_time} {
    set worst_time $time
    set worst_sink $name
  }
  if {![dict exists $macro_pins $name]} {
    set sum [expr {$sum + $time}]
  }
  if {[dict exists $scheduled $name]} {
    continue
  }
  incr unscheduled
  if {$time < $earliest} {
    set earliest $time
    set early_sink $name
  }
  if {$time > $latest} {
    set latest $time
    set late_sink $name
  }
}

# Offsets count from the mean at the registers, macros aside, as the table
# states them
set registers [expr {[dict size $arrivals] - [dict size $macro_pins]}]
if {$registers == 0} {
  refuse "no register on $clock_port to take the mean arrival from"
}
set mean [expr {$sum / $registers}]
if {$unscheduled == 0} {
  refuse "every clock pin is scheduled, so no unscheduled pin is left to measure"
}
puts "$clock_port: tree of $buffers buffers, widest net $largest_fanout pins; [dict size $arrivals] clock pins, [dict size $scheduled] scheduled; parasitics $parasitics"

verdict clock/insertion_delay [expr {$worst_time <= $limit_insertion}] \
  "[ps $worst_time], limit [ps $limit_insertion] (at $worst_sink)"

set skew [expr {$latest - $earliest}]
verdict clock/unscheduled_skew [expr {$skew <= $limit_skew}] \
  "[ps $skew], limit [ps $limit_skew] over $unscheduled pins ($early_sink [ps $earliest] to $late_sink [ps $latest])"

# ------------------------------------------------------------------------------
# Scheduled offsets against the plan
# ------------------------------------------------------------------------------

# The hand-off table: one line a scheduled pin, planned against measured
set table_header {
  "# Scheduled offsets of clk_core, planned against routed, at the slow corner in ps."
  "# Generated by 'make check-clock' from the final DEF; 'make offset-table' commits it. Do not edit."
  "group,pin,planned_ps,measured_ps,error_ps,reason"
}
set table_lines $table_header

set largest 0.0
set largest_sink ""
set worst_error 0.0
set error_sink ""
set planned_over {}
dict for {name entry} $scheduled {
  lassign $entry group planned reason
  set offset [expr {[dict get $arrivals $name] - $mean}]
  set error [expr {$offset - $planned}]
  if {abs($offset) >= $largest} {
    set largest [expr {abs($offset)}]
    set largest_sink $name
  }
  if {abs($error) >= $worst_error} {
    set worst_error [expr {abs($error)}]
    set error_sink $name
  }
  if {abs($planned) > $limit_offset && $group ni $planned_over} {
    lappend planned_over $group
  }
  set quoted "\"[string map {\" \"\"} [string trim $reason]]\""
  lappend table_lines [format "%s,%s,%.1f,%.1f,%.1f,%s" $group $name $planned $offset $error $quoted]
}
if {[info exists ::env(OFFSET_REPORT)]} {
  file mkdir [file dirname $::env(OFFSET_REPORT)]
  set report [open $::env(OFFSET_REPORT) w]
  puts $report [join $table_lines "\n"]
  close $report
}

set table_fine [expr {[llength $table_faults] == 0}]
set faults [expr {$table_fine ? "" : "; [lrange $table_faults 0 2]"}]
set over [expr {[llength $planned_over] ? "; [join $planned_over {, }] planned over the limit" : ""}]
verdict clock/offset_size [expr {$table_fine && [llength $planned_over] == 0 && $largest <= $limit_offset}] \
  "[ps $largest], limit [ps $limit_offset] over [dict size $scheduled] pins (at $largest_sink)$faults$over"
verdict clock/offset_tracking [expr {$table_fine && $worst_error <= $limit_tracking}] \
  "[ps $worst_error] from plan, limit [ps $limit_tracking] (at $error_sink)$faults"

# ------------------------------------------------------------------------------
# Committed offset table
# ------------------------------------------------------------------------------

# The hand-off table in the repository must be the one of this layout, line
# for line, so that a later layout cannot leave an old table behind
if {[info exists ::env(OFFSET_COMMITTED)]} {
  set committed $::env(OFFSET_COMMITTED)
  if {![file readable $committed]} {
    verdict clock/offset_table 0 "no committed table $committed"
  } else {
    set channel [open $committed]
    set old_lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set differ {}
    set count [expr {max([llength $old_lines], [llength $table_lines])}]
    for {set line 0} {$line < $count} {incr line} {
      if {[lindex $old_lines $line] ne [lindex $table_lines $line]} {
        lappend differ [expr {$line + 1}]
      }
    }
    if {[llength $differ] == 0} {
      verdict clock/offset_table 1 "$committed equals this layout's table, [expr {[llength $table_lines] - [llength $table_header]}] pins"
    } else {
      set first [lindex $differ 0]
      verdict clock/offset_table 0 "$committed differs from this layout's table in [llength $differ] lines, first line $first:\
 committed '[string range [lindex $old_lines $first-1] 0 100]', measured '[string range [lindex $table_lines $first-1] 0 100]'"
    }
  }
}

if {$failures > 0} {
  exit 1
}
