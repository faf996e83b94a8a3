# ==============================================================================
# parasitics.tcl
# Reading extracted parasitics that must cover the whole netlist
# ==============================================================================

# Reads a parasitics file and stops unless every driver that has a load is
# annotated, wholly. A net that the file names apart from the netlist is
# timed without its wire, so its paths would read faster than they are.
# Drivers without a load, such as the unused carry outputs of adders, carry
# no path and are counted apart. The layout tool also matches a net that the
# file names otherwise by its pins, which the sign-off timer does not do, so
# the messages of such nets (SPEF_MISS_MESSAGES, from the tool layer) fail
# the read as well.
proc read_annotated_spef {file} {
  if {![info exists ::env(SPEF_MISS_MESSAGES)] || $::env(SPEF_MISS_MESSAGES) eq ""} {
    error "No SPEF_MISS_MESSAGES in the environment: the messages of parasitics named apart from the netlist"
  }
  utl::redirectStringBegin
  set failed [catch {read_spef $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  set named_apart {}
  foreach line [split $log "\n"] {
    if {[regexp -- $::env(SPEF_MISS_MESSAGES) $line]} {
      lappend named_apart $line
    }
  }
  if {[llength $named_apart] > 0} {
    error "$file names [llength $named_apart] sets of nets apart from the netlist: [lindex $named_apart 0]"
  }

  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "No parasitic annotation summary after reading $file"
  }
  set loaded {}
  set unloaded 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      error "Unannotated driver $name of $file is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net] > 0 && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {[llength $loaded] + $unloaded != $unannotated} {
    error "$file: $unannotated unannotated drivers counted, [expr {[llength $loaded] + $unloaded}] listed"
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    error "$file leaves [llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4]) and $partial partly annotated"
  }
  puts "Parasitics of $file: every loaded driver annotated, $unloaded drivers without a load"
}
