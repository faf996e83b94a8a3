# ==============================================================================
# views_merged_corners.tcl
# Functional SDC view timed at all corners in one session
# ==============================================================================

# The view as release 1.0 wrote it: with the three corners loaded together,
# one reference register for each clock serves every corner
source flow/config.tcl
source flow/corners.tcl
set_thread_count $::env(VIEW_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners [dict keys $corner_libs]
read_verilog $::env(NETLIST)
link_design $design

set_mode func
foreach corner [dict keys $corner_libs] {
  define_scene $corner -mode func -liberty [corner_liberty $corner]
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
write_sdc -mode func $::env(BAD_SDC)
