# ==============================================================================
# check_abstract.tcl
# Liberty abstract of each corner against the block's own timing
# ==============================================================================

# Arguments: the constraints that the abstract was written from, then for
# each corner its name, its Liberty file and the table of flat port arcs
#   tclsh check_abstract.tcl func.sdc SS imp_top_SS.lib SS.reference.tsv ...

# Largest difference of an arc, in ps, derived in the integration notes
set tolerance 2.0

set groups {client server ahb reset scan}
set group_prefixes {client_ client server_ server ahb_ ahb rst_ reset scan_ scan test_mode scan clk_ clock}
set check_types {setup_rising setup hold_rising hold}
set clock_types {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}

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

proc port_group {port} {
  global group_prefixes
  foreach {prefix group} $group_prefixes {
    if {[string match $prefix* $port]} {
      return $group
    }
  }
  return other
}

# ------------------------------------------------------------------------------
# Constraints: output load and derates
# ------------------------------------------------------------------------------

# The abstract's delay arcs carry no derate, since the chip's own derate
# applies to them, so they are compared at the derates of the constraints.
# Its check arcs hold the derated paths already.
proc read_constraints {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $line -> value]} {
      dict set found load $value
    } elseif {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side value kind]} {
      dict set found $side,$kind $value
    }
  }
  foreach key {load early,cell early,net late,cell late,net} {
    if {![dict exists $found $key]} {
      error "$file_name sets no [string map {, " "} $key] for the whole block"
    }
  }
  foreach side {early late} {
    if {[dict get $found $side,cell] != [dict get $found $side,net]} {
      error "$file_name derates cells and nets apart on the $side side"
    }
  }
  return [dict create load [dict get $found load] early [dict get $found early,cell] late [dict get $found late,cell]]
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Groups as parent, type, name, attributes and children; any line that is
# not a group, an attribute or a comment stops the check
proc read_liberty {file_name} {
  upvar #0 liberty group
  array unset group
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text

  set count 0
  set group(0,type) root
  set group(0,children) {}
  set group(0,attributes) {}
  set stack {0}
  set number 0
  set held ""
  foreach line [split $text \n] {
    incr number
    if {[string index $line end] eq "\\"} {
      append held [string range $line 0 end-1]
      continue
    }
    set line [string trim "$held$line"]
    set held ""
    if {$line eq ""} {
      continue
    }
    set current [lindex $stack end]
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> type name]} {
      incr count
      set group($count,type) $type
      set group($count,name) [string trim $name {" }]
      set group($count,children) {}
      set group($count,attributes) {}
      lappend group($current,children) $count
      lappend stack $count
    } elseif {$line eq "\}"} {
      if {[llength $stack] < 2} {
        error "$file_name: unbalanced brace at line $number"
      }
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> key value]} {
      lappend group($current,attributes) $key [string trim $value {"}]
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
      lappend group($current,attributes) $key $value
    } else {
      error "$file_name: line $number not read: [string range $line 0 60]"
    }
  }
  if {[llength $stack] != 1} {
    error "$file_name: [expr {[llength $stack] - 1}] groups left open"
  }
}

proc attribute {id key {default ""}} {
  upvar #0 liberty group
  foreach {name value} $group($id,attributes) {
    if {$name eq $key} {
      return $value
    }
  }
  return $default
}

proc children {id type} {
  upvar #0 liberty group
  set found {}
  foreach child $group($id,children) {
    if {$group($child,type) eq $type} {
      lappend found $child
    }
  }
  return $found
}

proc numbers {text} {
  set values {}
  foreach quoted [regexp -all -inline {"[^"]*"} $text] {
    lappend values [split [string trim $quoted {"}] ,]
  }
  return $values
}

# Axes of a table by variable, from its template unless it gives its own
proc table_axes {table templates} {
  upvar #0 liberty group
  set template $group($table,name)
  if {$template eq "scalar"} {
    return {}
  }
  if {![dict exists $templates $template]} {
    error "table template $template is not defined"
  }
  set source [dict get $templates $template]
  set axes {}
  foreach axis {1 2 3} {
    set variable [attribute $source variable_$axis]
    if {$variable eq ""} {
      break
    }
    set index [attribute $table index_$axis [attribute $source index_$axis]]
    lappend axes $variable [lindex [numbers $index] 0]
  }
  return $axes
}

# Segment of an axis around a point, for linear interpolation or, beyond
# the axis, extrapolation from its last segment
proc segment {axis point} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} {
    return [list 0 0 0.0]
  }
  set low 0
  while {$low < $last - 1 && $point > [lindex $axis [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $axis $low]
  set x1 [lindex $axis [expr {$low + 1}]]
  return [list $low [expr {$low + 1}] [expr {($point - $x0) / ($x1 - $x0)}]]
}

proc table_value {table templates point} {
  set axes [table_axes $table $templates]
  set rows [numbers [attribute $table values]]
  if {[llength $axes] == 0} {
    return [lindex $rows 0 0]
  }
  set variables [dict keys $axes]
  foreach variable $variables {
    if {![dict exists $point $variable]} {
      error "no operating point for the table variable $variable"
    }
  }
  lassign [segment [dict get $axes [lindex $variables 0]] [dict get $point [lindex $variables 0]]] i0 i1 u
  if {[llength $variables] == 1} {
    set row [concat {*}$rows]
    return [expr {[lindex $row $i0] * (1 - $u) + [lindex $row $i1] * $u}]
  }
  lassign [segment [dict get $axes [lindex $variables 1]] [dict get $point [lindex $variables 1]]] j0 j1 v
  set value 0.0
  foreach i [list $i0 $i1] wi [list [expr {1 - $u}] $u] {
    foreach j [list $j0 $j1] wj [list [expr {1 - $v}] $v] {
      set value [expr {$value + $wi * $wj * [lindex $rows $i $j]}]
    }
  }
  return $value
}

# Arcs of the cell as {port kind edge clock} to value, at zero transition
# on every pin, with each output at its pin capacitance plus the load, and
# the delay arcs derated; the arcs of the clock pins are counted apart
proc liberty_arcs {file_name constraints} {
  upvar #0 liberty group
  global check_types clock_types
  read_liberty $file_name
  set library [lindex [children 0 library] 0]
  if {$library eq ""} {
    error "$file_name holds no library"
  }
  set templates [dict create]
  foreach template [children $library lu_table_template] {
    dict set templates $group($template,name) $template
  }
  set cells [children $library cell]
  if {[llength $cells] != 1} {
    error "$file_name holds [llength $cells] cells, not one"
  }
  set cell [lindex $cells 0]
  set pins [children $cell pin]
  foreach bus [children $cell bus] {
    lappend pins {*}[children $bus pin]
  }

  set arcs [dict create]
  set ports {}
  set clock_arcs {}
  foreach pin $pins {
    set port $group($pin,name)
    lappend ports $port
    set load [expr {[attribute $pin capacitance 0] + [dict get $constraints load]}]
    foreach timing [children $pin timing] {
      set type [attribute $timing timing_type]
      set clock [attribute $timing related_pin]
      if {$type in $clock_types} {
        lappend clock_arcs "$port $type"
        continue
      }
      if {[dict exists $check_types $type]} {
        set kind [dict get $check_types $type]
        set point {related_pin_transition 0.0 constrained_pin_transition 0.0}
        set tables {rise_constraint rise fall_constraint fall}
        set scale 1.0
      } elseif {$type eq "rising_edge"} {
        set kind [expr {[attribute $timing sdf_cond] ne "" ? "early" : "late"}]
        set point [list input_net_transition 0.0 total_output_net_capacitance $load]
        set tables {cell_rise rise cell_fall fall}
        set scale [dict get $constraints $kind]
      } else {
        error "$port has a timing arc of type $type, which the check does not judge"
      }
      foreach {table_type edge} $tables {
        foreach table [children $timing $table_type] {
          set key [list $port $kind $edge $clock]
          if {[dict exists $arcs $key]} {
            error "$port has two $kind $edge arcs from $clock"
          }
          dict set arcs $key [expr {$scale * [table_value $table $templates $point]}]
        }
      }
    }
  }
  set point [list [attribute $library nom_voltage] [attribute $library nom_temperature]]
  return [list $arcs $ports $clock_arcs $point]
}

# ------------------------------------------------------------------------------
# Flat port arcs
# ------------------------------------------------------------------------------

proc reference_arcs {file_name corner} {
  set channel [open $file_name]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![regexp "^# corner $corner, (\\S+) V, (\\S+) C," [lindex $lines 0] -> voltage temperature]} {
    error "$file_name is not the table of corner $corner"
  }
  set arcs [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {[string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    lassign $fields port kind edge clock value macro pin
    if {[llength $fields] != 7 || $kind ni {setup hold early late} || $edge ni {rise fall}
        || ![string is double -strict $value] || $macro ni {0 1}} {
      error "$file_name: line $number not read"
    }
    dict set arcs [list $port $kind $edge $clock] [list $value $macro $pin]
  }
  return [list $voltage $temperature $arcs]
}

# ------------------------------------------------------------------------------
# Comparison by corner and port group
# ------------------------------------------------------------------------------

proc refuse_corner {corner reason} {
  global groups
  foreach group [concat corner $groups] {
    verdict abstract/$corner/$group 0 "not judged: $reason"
  }
}

set arguments $argv
if {[llength $arguments] < 4 || [llength $arguments] % 3 != 1} {
  puts "usage: tclsh check_abstract.tcl SDC CORNER LIBERTY REFERENCE ..."
  exit 2
}
set sdc_file [lindex $arguments 0]
set corners {}
foreach {corner liberty_file reference_file} [lrange $arguments 1 end] {
  lappend corners $corner
}

if {[catch {read_constraints $sdc_file} constraints]} {
  foreach corner $corners {
    refuse_corner $corner $constraints
  }
  puts "abstract: not judged, $failures failed"
  exit 1
}

set compared 0
set worst 0.0
foreach {corner liberty_file reference_file} [lrange $arguments 1 end] {
  if {[catch {liberty_arcs $liberty_file $constraints} result]} {
    refuse_corner $corner $result
    continue
  }
  lassign $result abstract ports clock_arcs nominal
  if {[catch {reference_arcs $reference_file $corner} result]} {
    refuse_corner $corner $result
    continue
  }
  lassign $result voltage temperature reference

  # The library carries the corner's own operating point
  lassign $nominal nominal_voltage nominal_temperature
  set same [expr {[string is double -strict $nominal_voltage] && [string is double -strict $nominal_temperature]
                  && abs($nominal_voltage - $voltage) < 1e-3 && abs($nominal_temperature - $temperature) < 0.05}]
  verdict abstract/$corner/corner $same "library at $nominal_voltage V, $nominal_temperature C, cell libraries of the corner at $voltage V, $temperature C"

  # Every port and arc in one group, the arcs of both sides together
  array unset group_ports
  array unset group_keys
  foreach port $ports {
    dict set group_ports([port_group $port]) $port 1
  }
  foreach key [lsort -unique [concat [dict keys $abstract] [dict keys $reference]]] {
    set group [port_group [lindex $key 0]]
    dict set group_ports($group) [lindex $key 0] 1
    lappend group_keys($group) $key
  }

  # Ports that no group takes, and data arcs on the clock pins, fail apart
  foreach group [lsort [array names group_ports]] {
    set names [lrange [lsort [dict keys $group_ports($group)]] 0 4]
    if {$group eq "clock" && [info exists group_keys($group)]} {
      verdict abstract/$corner/clock 0 "data arcs on the clock pins: [lrange $group_keys($group) 0 2]"
    } elseif {$group ni $groups && $group ne "clock"} {
      verdict abstract/$corner/$group 0 "ports outside the groups of the check: $names"
    }
  }

  foreach group $groups {
    set keys [expr {[info exists group_keys($group)] ? $group_keys($group) : {}}]
    set members [expr {[info exists group_ports($group)] ? [dict keys $group_ports($group)] : {}}]
    set missing {}
    set extra {}
    set beyond {}
    set largest -1.0
    set largest_key ""
    set on_macros 0
    foreach key $keys {
      if {![dict exists $abstract $key]} {
        lappend missing $key
        continue
      }
      if {![dict exists $reference $key]} {
        lappend extra $key
        continue
      }
      lassign [dict get $reference $key] value macro
      set difference [expr {abs([dict get $abstract $key] - $value)}]
      incr compared
      incr on_macros $macro
      if {$difference > $largest} {
        set largest $difference
        set largest_key $key
      }
      if {$difference > $tolerance} {
        lappend beyond [list $key $difference]
      }
    }
    set worst [expr {max($worst, $largest)}]

    set arc_ports [dict create]
    foreach key $keys {
      dict set arc_ports [lindex $key 0] 1
    }
    set idle [expr {[llength $members] - [dict size $arc_ports]}]
    set tail ""
    if {$idle > 0} {
      append tail ", $idle ports without arcs in either"
    }
    if {$on_macros > 0} {
      append tail ", $on_macros on SRAM pins (estimates)"
    }

    if {[llength $keys] == 0} {
      verdict abstract/$corner/$group 0 "no arcs in the abstract or the flat timing, [llength $members] ports"
    } elseif {[llength $missing] || [llength $extra] || [llength $beyond]} {
      set faults {}
      foreach key [lrange $missing 0 2] {
        lappend faults "[join $key " "] missing"
      }
      foreach key [lrange $extra 0 2] {
        lappend faults "[join $key " "] not in the flat timing"
      }
      foreach item [lrange [lsort -real -decreasing -index 1 $beyond] 0 2] {
        lassign $item key difference
        lappend faults "[join $key " "] [format %.2f $difference] ps off"
      }
      verdict abstract/$corner/$group 0 [format "%d missing, %d extra, %d beyond %.2f ps of %d arcs: %s" \
        [llength $missing] [llength $extra] [llength $beyond] $tolerance [llength $keys] [join $faults "; "]]
    } else {
      verdict abstract/$corner/$group 1 [format "%d arcs within %.2f ps, worst %.2f ps (%s)%s" \
        [llength $keys] $tolerance $largest [join $largest_key " "] $tail]
    }
  }
  puts [format "note abstract/%s/clock: %d arcs of the clock pins not compared (pulse width, period, tree insertion)" \
    $corner [llength $clock_arcs]]
}

puts [format "abstract: %d passed, %d failed; %d arcs compared, worst %.2f ps, tolerance %.2f ps" \
  $passes $failures $compared $worst $tolerance]
exit [expr {$failures > 0}]
