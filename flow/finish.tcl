# ==============================================================================
# finish.tcl
# Filler, final DEF and routed netlist
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_3_eco

# Every gap in the rows is filled, as the layout rules want
filler_placement $filler_cells
global_connect
check_placement

save_stage 6_final
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

# Inputs of the GDS merge
set manifest [open [file join $build_dir final.manifest] w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $manifest "lef $lef"
}
foreach gds $cell_gds {
  puts $manifest "gds $gds"
}
puts $manifest "technology $layer_map_file"
puts $manifest "allow_empty $empty_cell_pattern"
close $manifest
