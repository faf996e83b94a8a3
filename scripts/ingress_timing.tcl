# ==============================================================================
# ingress_timing.tcl
# Setup slack of the ingress crossings at the slow corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count [expr {min($thread_count, 4)}]

foreach name {DEF_FILE SPEF_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "ingress_timing: no readable $name"
    exit 1
  }
}

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
read_spef $::env(SPEF_FILE)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

proc cells {engine args} {
  set found {}
  foreach pattern $args {
    foreach cell [get_cells -quiet "*$pattern"] {
      if {[string match "g_engine\\\[$engine\\\].*" [string map {\\ ""} [get_full_name $cell]]]} {
        lappend found $cell
      }
    }
  }
  return $found
}

foreach engine {0 1} {
  foreach {label from to} [list \
    lane_flow   [get_ports "client_flow*"] [cells $engine u_engine.input_flow*] \
    lane_block  [get_ports "client_block*"] [cells $engine u_engine.input_block*] \
    select      [cells $engine u_engine.input_flow* u_engine.lane_flow*] [cells $engine u_ingress.decode_*] \
    return      [cells $engine u_ingress.decode_* u_ingress.last_*] [cells $engine u_ingress.blk_*] \
    rate_source [cells $engine u_scheduler.*] [cells $engine u_scheduler.rate_wr_*] \
    token_loop  [cells $engine u_ingress.decode_* u_ingress.last_*] [cells $engine u_ingress.tokens*] ] {
    foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
      puts [format "engine %d %-12s slack %7.1f ps  to %s" $engine $label [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
  }
}
