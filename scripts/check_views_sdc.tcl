# ==============================================================================
# check_views_sdc.tcl
# SDC views against the committed constraints, by port slack
# ==============================================================================

# Arguments: for each mode and corner, the mode, the corner, the slack table
# under the committed constraints and the one under the view
#   tclsh check_views_sdc.tcl func SS SS.func.committed.tsv SS.func.view.tsv ...

# The abstract check's tolerance, so that both views are held alike
set abstract_script [file join [file dirname [info script]] check_abstract.tcl]
set channel [open $abstract_script]
set found [regexp -line {^set tolerance\s+([0-9.]+)\s*$} [read $channel] -> tolerance]
close $channel
if {!$found} {
  puts "FAIL views/sdc              no tolerance found in $abstract_script"
  exit 1
}

set failures 0
set passes 0

proc verdict {target passed detail} {
  global failures passes
  if {$passed} {
    incr passes
  } else {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $target $detail]
}

# Table of {port check edge} to slack in ps or INF, with its corner
proc read_slacks {file_name corner} {
  set channel [open $file_name]
  set lines [split [read $channel] \n]
  close $channel
  if {![regexp {^# corner (\S+),} [lindex $lines 0] -> written]} {
    error "$file_name: no corner in its first line"
  }
  if {$written ne $corner} {
    error "$file_name was timed at $written, not $corner"
  }
  set slacks [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5 || [lindex $fields 2] ni {setup hold} || [lindex $fields 3] ni {rise fall}
        || !([lindex $fields 4] eq "INF" || [string is double -strict [lindex $fields 4]])} {
      error "$file_name: line $number not read: [string range $line 0 60]"
    }
    lassign $fields port direction check edge slack
    dict set slacks [list $port $check $edge] $slack
  }
  return $slacks
}

if {[llength $argv] == 0 || [llength $argv] % 4 != 0} {
  puts "FAIL views/sdc              arguments are MODE CORNER COMMITTED VIEW, [llength $argv] given"
  exit 1
}

set compared 0
set worst 0.0
foreach {mode corner committed_file view_file} $argv {
  set target views/sdc/$mode/$corner
  if {[catch {
    set committed [read_slacks $committed_file $corner]
    set view [read_slacks $view_file $corner]
  } message]} {
    verdict $target 0 $message
    continue
  }

  # Both tables hold every port, checked or not
  set missing {}
  set beyond {}
  set unequal {}
  set count 0
  set largest 0.0
  set largest_key {}
  dict for {key slack} $committed {
    if {![dict exists $view $key]} {
      lappend missing $key
      continue
    }
    set other [dict get $view $key]
    if {$slack eq "INF" || $other eq "INF"} {
      if {$slack ne $other} {
        lappend unequal [list $key $slack $other]
      }
      continue
    }
    incr count
    set difference [expr {abs($other - $slack)}]
    if {$difference > $largest} {
      set largest $difference
      set largest_key $key
    }
    if {$difference > $tolerance} {
      lappend beyond [list $key $slack $other $difference]
    }
  }
  set extra {}
  foreach key [dict keys $view] {
    if {![dict exists $committed $key]} {
      lappend extra $key
    }
  }
  incr compared $count
  set worst [expr {max($worst, $largest)}]

  if {$count == 0} {
    verdict $target 0 "no port has a constrained slack under the committed constraints and the view"
  } elseif {[llength $missing] || [llength $extra] || [llength $unequal] || [llength $beyond]} {
    set faults {}
    foreach key [lrange $missing 0 2] {
      lappend faults "[join $key " "] missing from the view"
    }
    foreach key [lrange $extra 0 2] {
      lappend faults "[join $key " "] only in the view"
    }
    foreach item [lrange $unequal 0 2] {
      lassign $item key slack other
      lappend faults "[join $key " "] $slack against $other"
    }
    foreach item [lrange [lsort -real -decreasing -index 3 $beyond] 0 2] {
      lassign $item key slack other difference
      lappend faults [format "%s %.2f ps off (%.2f against %.2f)" [join $key " "] $difference $other $slack]
    }
    verdict $target 0 [format "%d missing, %d extra, %d constrained in one only, %d beyond %.2f ps of %d slacks: %s" \
      [llength $missing] [llength $extra] [llength $unequal] [llength $beyond] $tolerance $count [join $faults "; "]]
  } else {
    set detail [format "%d slacks within %.2f ps, worst %.2f ps" $count $tolerance $largest]
    if {[llength $largest_key]} {
      append detail " ([join $largest_key " "])"
    }
    verdict $target 1 $detail
  }
}

puts [format "views/sdc: %d passed, %d failed; %d slacks compared, worst %.2f ps, tolerance %.2f ps" \
  $passes $failures $compared $worst $tolerance]
exit [expr {$failures > 0}]
