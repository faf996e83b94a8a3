# ==============================================================================
# place.tcl
# Global placement, scan stitching and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 2_floorplan
load_timing $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set placement_options [list -timing_driven -density $place_density -random_seed $place_seed]
global_placement {*}$placement_options

# ------------------------------------------------------------------------------
# Scan chains by location
# ------------------------------------------------------------------------------

scan_stitch
global_placement -incremental {*}$placement_options

# ------------------------------------------------------------------------------
# Legalize, then repair from legal places
# ------------------------------------------------------------------------------

# Cells that global placement leaves over a macro edge or a channel can land
# tens of microns away in legalization, so timing is repaired after it
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

save_stage 3_place
