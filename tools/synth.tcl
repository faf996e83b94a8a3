# ==============================================================================
# synth.tcl
# Gate synthesis of the block at the slow corner
# ==============================================================================

source flow/config.tcl

set netlist $::env(NETLIST)
set stem    [file rootname $netlist]

# Slow corner cells of every threshold, then the macros' typical views
read_liberty -dont_use $dont_use_cells {*}$slow_libs
read_liberty {*}$macro_libs
set_thread_count $thread_count

# Registers stay as written, each with its own polarity, and every constant
# output gets a tie cell of its own, which scan stitching takes away
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Design
read_rtl -top $design {*}$::env(RTL_FILES)
link_design $design
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build, with the inner stages that guide the equivalence check
synthesize -stages $stem.stages
write_netlist $netlist
write_register_record $stem.registers.tsv

# Reports
file mkdir $report_dir
report_cell_usage > [file join $report_dir 1_synth.cells.rpt]
report_checks -path_delay max -group_path_count 20 > [file join $report_dir 1_synth.setup.rpt]
report_design_area
report_wns
report_tns
