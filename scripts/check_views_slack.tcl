# ==============================================================================
# check_views_slack.tcl
# Port slacks of the final netlist under one SDC
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow parasitics.tcl]

if {[info exists ::env(VIEW_THREADS)] && $::env(VIEW_THREADS) ne ""} {
  set_thread_count $::env(VIEW_THREADS)
} else {
  set_thread_count $thread_count
}

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints of one corner
# ------------------------------------------------------------------------------

# The LEFs come first, so that the macros are known as blocks and stay out
# of the mean clock arrival, as at sign-off
set corner $::env(CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners [list $corner]
read_verilog $::env(NETLIST)
link_design $design

read_annotated_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_annotated_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack of every port
# ------------------------------------------------------------------------------

# An input's slack is that of its worst path, an output's that of its check.
# A port that no constrained path meets reads INF.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set channel [open $::env(SLACK_TABLE) w]
puts $channel "# corner $corner, constraints $::env(SDC)"
puts $channel "# port\tdirection\tcheck\tedge\tslack_ps"
set ports 0
set constrained 0
foreach port [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  incr ports
  foreach {check side} {setup max hold min} {
    foreach edge {rise fall} {
      set slack [get_property $object slack_${side}_$edge]
      if {$slack eq "" || [string match -nocase *inf* $slack] || abs($slack) > 1e6} {
        set value INF
      } else {
        set value [format %.3f $slack]
        incr constrained
      }
      puts $channel [join [list $port $direction $check $edge $value] \t]
    }
  }
}
close $channel
puts "$ports ports, $constrained constrained slacks written to $::env(SLACK_TABLE)"
