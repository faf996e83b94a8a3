# ==============================================================================
# check.tcl
# Routed layout gates of the continuous integration flow
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]

set stage        $::env(STAGE)
set pending_file $::env(PENDING_FILE)
load_stage $stage
set ::clock_tree_built 1
set modes [load_timing]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
set checks   0

proc verdict {rule passed detail} {
  global failures checks
  incr checks
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $rule $detail]
}

# The first few names of a list, after a colon, or nothing
proc some {names} {
  if {[llength $names] == 0} {
    return ""
  }
  if {[llength $names] > 5} {
    return ": [join [lrange $names 0 4] {, }] and [expr {[llength $names] - 5}] more"
  }
  return ": [join $names {, }]"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# A signal net with two or more pins needs wire
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict routing/unrouted [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] of $signal_nets signal nets without wire[some $unrouted]"

# The router's own count, which the route and ECO stages write under their
# own names; ROUTER_STAGE names the stage whose count to read
set router_stage [expr {[info exists ::env(ROUTER_STAGE)] ? $::env(ROUTER_STAGE) : $stage}]
set channel [open [file join $report_dir $router_stage.router.txt]]
set violations [string trim [read $channel]]
close $channel
verdict routing/violations [expr {[string is integer -strict $violations] && $violations == 0}] \
  "$violations router violations"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$inside || !$fixed} {
    lappend illegal [$inst getName]
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend illegal "[$inst getName] over $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros/legal [expr {[llength $illegal] == 0}] \
  "[llength $boxes] macros, [llength $illegal] outside the core, loose or overlapping[some $illegal]"

set placement_fine [expr {![catch {check_placement} message]}]
verdict placement/legal $placement_fine [expr {$placement_fine ? "check_placement clean" : $message}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [pin_name $iterm]
    }
  }
}
verdict supply/pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins on no net[some $loose]"
foreach net {VDD VSS} {
  set grid_fine [expr {![catch {check_power_grid -net $net} message]}]
  verdict supply/$net $grid_fine [expr {$grid_fine ? "check_power_grid clean" : $message}]
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# An output's net carries its driver and the port alone. A net that also
# feeds logic inside the block loads the driver's arcs in the abstract with
# the port's load and the internal wire at once, so the abstract's input arcs
# to that logic no longer match flat timing.
set shared_outputs {}
set outputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  incr outputs
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    lappend shared_outputs [$bterm getName]
  }
}
verdict ports/outputs_alone [expr {[llength $shared_outputs] == 0}] \
  "[llength $shared_outputs] of $outputs output nets with other pins than one driver and the port[some $shared_outputs]"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# An input port that drives nothing counts as an endpoint without a check;
# such inputs are the unread ones and are left out
proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

foreach mode $modes {
  set_mode $mode
  with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
  set endpoints {}
  set unread {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      if {[unread_input $name]} {
        lappend unread $name
      } else {
        lappend endpoints $name
      }
    }
  }
  verdict constraints/$mode [expr {[llength $endpoints] == 0}] \
    "[llength $endpoints] unconstrained endpoints[some $endpoints]; [llength $unread] unread inputs left out"
}
set_mode [lindex $modes 0]

# ------------------------------------------------------------------------------
# Slack on extracted wires against the pending list
# ------------------------------------------------------------------------------

set spef [file join $build_dir $stage.check.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef

set pending {}
set channel [open $pending_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
    lappend pending $key
  }
}
close $channel

# Items are named as sign-off names them: check, mode and corner
set corner_names {slow SS fast FF}
foreach scene [get_scenes] {
  set name [get_name $scene]
  regexp {^([a-z]+)_(.*)$} $name -> corner mode
  foreach {side option} {setup -max hold -min} {
    set slack [worst_slack $option -scene $name]
    set item "$design:slack:$side/$mode/[dict get $corner_names $corner]"
    set listed 0
    foreach key $pending {
      if {[string match $key $item]} {
        set listed 1
      }
    }
    set passed [expr {$slack >= 0.0 || $listed}]
    set detail [format "%.1f ps" $slack]
    if {$slack < 0.0 && $listed} {
      append detail ", listed as pending"
    }
    verdict slack/$side/$name $passed $detail
  }
}

puts "[expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
