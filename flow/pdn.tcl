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

# Local straps. M6 is of the widest width in the layer's table, so that
# each M5 crossing and each stack to M9 gets more cuts.
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# Main straps. M8 runs in the gap between two M6 pairs, once a pair, so that
# no M8 strap covers an M6 to M9 via stack. M9 carries a pair every half M6
# pitch, so that every M6 strap meets an M9 strap of its net each 5.4 um.
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Connections. M7 carries signals only, so M6 reaches M9 by stacked vias of
# three columns of cuts. The deck allows an M7 shape at most 640 nm wide
# across the strap (M7.W.2): at a column pitch of 0.29 um the landing is
# 0.612 um wide (0.712 at 0.34 broke the rule). The cut pitches keep the
# stacked and the M8 to M9 arrays at legal spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $m6_m9_cut_pitch -max_columns $m6_m9_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The register files, the rate table, the calendar and the side memories
# draw the macros' power through a few um of M4 supply pins. Dense M5
# straps over each land on every pin a micron apart and meet the core's M6.
define_pdn_grid -name dense_macros -voltage_domains CORE -macro -cells $dense_macro_cells -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_stripe -grid dense_macros -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}

# The banks: the core's M5 straps cross each and land on its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report [file join $report_dir 2_floorplan_failed_vias.rpt]
