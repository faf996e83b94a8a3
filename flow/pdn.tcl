# ==============================================================================
# pdn.tcl
# Power grid from the cell rails to the M9 straps
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Local straps
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# Main straps; M8 runs between the M6 pairs, at twice their pitch, so that
# no M8 strap of the other net covers an M6 to M9 via stack
add_pdn_stripe -grid core -layer M8 -width $main_width -spacing $main_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $main_width -spacing $main_spacing -pitch $m9_pitch -offset $m9_offset

# Connections. M7 carries signals only, so M6 reaches M9 by stacked vias;
# two columns of cuts a stack keep their M7 landing narrow, which leaves the
# M7 tracks under an M9 strap free. The cut pitches keep the stacked and the
# M8 to M9 arrays at legal spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $m6_m9_cut_pitch -max_columns $m6_m9_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The M5 straps cross every macro and land on its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report [file join $report_dir 2_floorplan_failed_vias.rpt]
