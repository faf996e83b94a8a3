# ==============================================================================
# report.tcl
# Placed timing, utilization and a trial global route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
load_stage $stage
load_timing $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set prefix [file join $report_dir $stage]

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count $path_count -sort_by_slack -fields {slew cap fanout} > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

report_design_area
report_worst_slack -max
report_tns -max

# ------------------------------------------------------------------------------
# Cells and utilization
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ------------------------------------------------------------------------------
# Trial global route
# ------------------------------------------------------------------------------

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
puts $summary [format "%-24s %10.1f um2" macro_area $macro_area]
puts $summary [format "%-24s %10.3f" utilization [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-24s %10d" overflow_edges $overflow]
close $summary
