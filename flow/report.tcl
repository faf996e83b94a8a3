# ==============================================================================
# report.tcl
# Timing, clocks, area and congestion of a saved stage
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]

# Stage, and the parasitics that time it: placement, global_routing or
# extraction
set stage      $::env(STAGE)
set parasitics $::env(PARASITICS)
load_stage $stage

# Clocks are propagated behind the tree
set tree_built [expr {$stage ni {3_place}}]
set ::clock_tree_built $tree_built
set modes [load_timing]
if {$tree_built} {
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set prefix [file join $report_dir $stage]

switch $parasitics {
  placement {
    set_wire_rc -clock -layer $tree_wire_layer
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $prefix.spef
    read_spef $prefix.spef
  }
  default {
    error "Unknown parasitics $parasitics"
  }
}

# ------------------------------------------------------------------------------
# Timing in every mode and corner
# ------------------------------------------------------------------------------

set timing [open $prefix.timing.txt w]
puts $timing [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
foreach scene [get_scenes] {
  set name [get_name $scene]
  set_scene $name
  puts $timing [format "%-12s %10.1f %12.1f %10.1f %12.1f" $name \
    [expr {min(0.0, [worst_slack -max -scene $name])}] [total_negative_slack -max] \
    [expr {min(0.0, [worst_slack -min -scene $name])}] [total_negative_slack -min]]
  report_checks -path_delay max -scene $name -group_path_count $path_count -sort_by_slack -fields {slew cap fanout} > $prefix.setup.$name.rpt
  report_checks -path_delay min -scene $name -group_path_count $path_count -sort_by_slack > $prefix.hold.$name.rpt
}
close $timing
set_mode [lindex $modes 0]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$tree_built} {
  set slow_scene slow_[lindex $modes 0]
  report_clock_summary $prefix.clocks.rpt [concat $core_clock_port $other_clock_ports] $slow_scene
  source $offset_table
  report_offsets $prefix.offsets.rpt $core_clock_port $slow_scene $clock_offsets $offset_limit
}

# ------------------------------------------------------------------------------
# Cells and utilization
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } elseif {![$master isFiller]} {
    incr cell_count
  }
}
set cell_area [cell_area]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ------------------------------------------------------------------------------
# Trial global route of a stage not yet routed
# ------------------------------------------------------------------------------

set overflow ""
if {$parasitics eq "placement"} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The report file is written only where overflow remains
  file delete $prefix.congestion.rpt
  global_route -allow_congestion -verbose -congestion_report_file $prefix.congestion.rpt
  set overflow 0
  if {[file exists $prefix.congestion.rpt]} {
    set channel [open $prefix.congestion.rpt]
    set overflow [llength [regexp -all -inline {violation type} [read $channel]]]
    close $channel
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [open $prefix.summary.txt w]
puts $summary [format "%-24s %10.1f ps" setup_wns [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "%-24s %10.1f ps" setup_tns [total_negative_slack -max]]
puts $summary [format "%-24s %10.1f ps" setup_worst_slack [worst_slack -max]]
puts $summary [format "%-24s %10.1f ps" hold_worst_slack [worst_slack -min]]
puts $summary [format "%-24s %10d" cells $cell_count]
puts $summary [format "%-24s %10.1f um2" cell_area $cell_area]
puts $summary [format "%-24s %10.1f um2" hold_cell_area [hold_cell_area]]
puts $summary [format "%-24s %10.2f %%" hold_cell_share [expr {100.0 * [hold_cell_area] / $cell_area}]]
puts $summary [format "%-24s %10.1f um2" macro_area $macro_area]
puts $summary [format "%-24s %10.3f" utilization [expr {($cell_area + $macro_area) / $core_area}]]
if {$overflow ne ""} {
  puts $summary [format "%-24s %10d" overflow_edges $overflow]
}
close $summary

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------

# Judged last, with the constant ports lifted, so that the slew of their
# nets counts as sign-off counts it
unset_case_analysis [get_ports $constant_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
