# ==============================================================================
# route.tcl
# Global route, repair on its wires, then detailed route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]

load_stage 4_cts
set ::clock_tree_built 1
set modes [load_timing]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
unset_dont_use [get_lib_cells $hold_cells]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info procs hook_net_layers] ne ""} {
  lassign [clock_root $core_clock_port] core_mux core_root
  set trunk_nets [list [$core_root getName]]
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clk_core_trunk* [$net getName]]} {
      lappend trunk_nets [$net getName]
    }
  }
  hook_net_layers $trunk_nets $trunk_layers
}

# ------------------------------------------------------------------------------
# Global route; overflow stops the run
# ------------------------------------------------------------------------------

global_route -congestion_report_file [file join $report_dir 5_1_grt.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------

# The constant ports' nets are repaired with the constants lifted, as in
# placement
global_route -start_incremental
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports $constant_ports]
}
repair_design
read_constraints
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 5_1_grt.congestion.rpt]
estimate_parasitics -global_routing
check_placement

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set summary [open [file join $report_dir 5_1_grt.summary.txt] w]
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts $summary [format "%-12s setup %8.1f ps  hold %8.1f ps" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
puts $summary [format "%-24s %10.1f um2" hold_cell_area [hold_cell_area]]
puts $summary [format "%-24s %10.2f %%" hold_cell_share [expr {100.0 * [hold_cell_area] / [cell_area]}]]
close $summary
write_guides [file join $build_dir 5_1_grt.guide]
save_stage 5_1_grt

# Detailed routing is worth its time only on a route that nearly meets
if {$setup_wns < -$route_gate_setup || $hold_wns < -$route_gate_hold} {
  error [format "Global route misses timing (setup %.1f ps, hold %.1f ps): not routing in detail" $setup_wns $hold_wns]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc [file join $report_dir 5_2_route.drc.rpt] \
  -droute_end_iter $route_iterations \
  -verbose 1
set violations [detailed_route_num_drvs]
set channel [open [file join $report_dir 5_2_route.router.txt] w]
puts $channel $violations
close $channel
save_stage 5_2_route

if {$violations > 0} {
  error "Detailed route leaves $violations violations"
}
