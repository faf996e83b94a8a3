# ==============================================================================
# config.tcl
# Layout settings of the block, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

set design               $::env(DESIGN)
set build_dir            $::env(BUILD_DIR)
set platform_dir         $::env(PLATFORM_DIR)
set report_dir           [file join $build_dir reports]
set thread_count         8

# ------------------------------------------------------------------------------
# Libraries (synthesis and layout)
# ------------------------------------------------------------------------------

set lib_dir              [file join $platform_dir lib NLDM]
set lef_dir              [file join $platform_dir lef]
set vt_flavors           {LVT RVT SLVT}
set macro_masters        {fakeram7_256x256 fakeram7_256x34 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}

set slow_libs            {}
foreach vt $vt_flavors {
  lappend slow_libs [file join $lib_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
  lappend slow_libs [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  lappend slow_libs [file join $lib_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
  lappend slow_libs [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  lappend slow_libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

set fast_libs            {}
foreach lib $slow_libs {
  lappend fast_libs [string map {_SS_ _FF_} $lib]
}

set macro_libs           {}
set macro_lefs           {}
foreach master $macro_masters {
  lappend macro_libs [file join $lib_dir $master.lib]
  lappend macro_lefs [file join $lef_dir $master.lef]
}

set tech_lef             [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs            {}
foreach tag {R L SL} {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

# Flops without a scan twin of the same output, latches, and the scan flops
# themselves are barred: scan is inserted after the floorplan. DFFASRHQNx1
# stays free, since the reset synchronizers need its asynchronous reset; they
# stay out of scan and are held inactive in test mode. The small x1p and xp
# drive strengths stay barred as in the platform, against congestion.
set dont_use_cells       {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DHLx*
  DLLx*
  SDF*
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline was fixed at RTL freeze, sized for the synthesized cells and
# macros of that RTL at 66% utilization. Later repairs add their cells inside
# it, so the core area is given, not derived.
set frozen_core_area     58786.9
set core_aspect          1.0
set max_aspect           1.4
set core_margin          1.08
set site_name            asap7sc7p5t
set site_width           0.054
set row_height           0.270

# Macro row of each engine: its edge, then for each side of the AHB gap its
# columns from the gap outward, with pins out (the default) or in toward the
# gap. The plan holds two engines, and the floorplan stops at any other
# engine count. Engine 0 takes the south half and engine 1 the north half.
# Their banks, split over both sides of the gap, face the gap, so that the
# channels of the two inner banks meet there and no write or read bus has to
# cross a bank between them.
set row_plan             {
  0 {south {west {bank/in bank/in} east {bank/in calendar_column side_column}}}
  1 {north {west {bank/in bank/in} east {bank/in calendar_column side_column}}}
}

# Macro instances are found by master and by the engine index in their name
set engine_pattern       {engine[^0-9]*([0-9]+)}
set transcoder_pattern   {transcoder}

# Macro row along the north or south edge, from the AHB gap outwards
set ahb_gap              17.0
set bank_channel         10.0
set side_channel         4.5
set stack_gap            0.27
set column_gap           0.54
set row_halo             2.0
set row_min_width        2.0

# Register files and rate table in the band beside the channel mouths
set band_clearance       1.08
set band_pin_gap         5.0
set band_slot_order      {transcoder transcoder transcoder egress rate}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set side_pin_layer       M4
set south_pin_layers     {M5 M7}
set least_pin_tracks     2

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width           0.018
set m5_width             0.12
set m5_spacing           0.072
set m5_pitch             5.4
set m5_offset            0.3
set m6_width             0.544
set m6_spacing           0.096
set m6_pitch             10.8
set m6_offset            0.513
set m8_width             2.0
set m8_spacing           1.2
set m8_pitch             10.8
set m8_offset            3.5
set m9_width             1.6
set m9_spacing           1.1
set m9_pitch             5.4
set m9_offset            1.0
set m6_m9_cut_pitch      {0.29 0.08}
set m6_m9_columns        3
set m8_m9_cut_pitch      0.114
set dense_macro_cells    {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32 fakeram7_256x34}
set macro_m5_width       0.216
set macro_m5_spacing     0.324
set macro_m5_pitch       1.08
set macro_m5_offset      0.2
set m8_resistance        8.4e-3
set m9_resistance        8.9e-3

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set signal_layers        M2-M7
set clock_layers         M4-M7

# Capacity kept back for detailed routing: most on M2, which the cell pins
# crowd, least on M5 to M7, which hold no cell pins
set layer_adjustments    {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_count     40
set scan_chain_limit     1000
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_stripe          10.0
set clock_domains        {core clk_core otn clk_otn fab clk_fab}

# First flop of a synchronizer, the register stage of each two-flop
# synchronizer, which must not end a chain
set sync_first_pattern   {\.stage(\\?\[[0-9]+\\?\])?\$}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density        0.70
set port_buffer_cell     BUFx4_ASAP7_75t_R

# Ports that both modes hold constant, whose nets still need repair
set constant_ports       {scan_en test_mode}
set place_seed           1
set repair_setup_margin  0.0

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set core_clock_port      clk_core
set other_clock_ports    {clk_otn clk_fab}
set scan_clock_port      clk_scan

# Trunk from the root mux to the die centre, and one tap for each engine
set mux_inset            1.0
set trunk_step           3.0
set tap_reach            60.0
set tree_vt              SL
set trunk_cell           BUFx24_ASAP7_75t_SL
set tap_cell             BUFx16f_ASAP7_75t_SL
set trunk_layers         M6-M7

# Trees below the taps; the estimate of clock wires takes M5, where the
# platform's figure is near three times its resistance
set tree_cells           {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set tree_root_cell       BUFx16f_ASAP7_75t_SL
set tree_wire_layer      M5
set tree_max_skew        30
set tree_max_slew        60

# Macro clocks hang on the taps through one buffer an engine and one a macro
set macro_head_cell      BUFx24_ASAP7_75t_SL
set macro_leaf_cell      BUFx12f_ASAP7_75t_SL
set offset_table         [file join [file dirname [info script]] clock_offsets.tcl]
set offset_step_cells    {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set offset_tolerance     8.0
set offset_limit         15.0

# Hold repair: delay cells freed, a margin, and the budget's share of area
set hold_cells           {*/HB*xp67_ASAP7_75t_*}
set hold_margin          10
set hold_area_limit      0.07
set setup_margin         5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Detailed routing starts only from a global route within these misses
set route_gate_setup     25
set route_gate_hold      10
set route_iterations     64

# The ECO brings routed offsets back within this of their plan, and keeps
# smaller setup and hold margins than the stages before routing
set eco_offset_tolerance 8.0
set eco_offset_rounds    6

# Delay steps of the offset tuning on the routed clock, with the delay that
# each adds ahead of a macro leaf buffer at the slow corner, in ps. The
# three flavours of the smallest buffer give the fine steps, about 5 ps
# apart where the routed wire is added.
set offset_steps {
  HB4xp67_ASAP7_75t_L  62
  HB3xp67_ASAP7_75t_L  55
  HB2xp67_ASAP7_75t_L  45
  HB1xp67_ASAP7_75t_L  35
  BUFx2_ASAP7_75t_R    30
  BUFx2_ASAP7_75t_L    24
  BUFx2_ASAP7_75t_SL   19
}
set eco_setup_margin     10

# Flat timing at the top reads hold inside a block a few ps worse than the
# block alone, so the routed block keeps 8 ps
set eco_hold_margin      8

# ------------------------------------------------------------------------------
# Filler and final views
# ------------------------------------------------------------------------------

# Fillers of every threshold, since each row segment takes its neighbours'
set filler_cells         {}
foreach tag {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Cell layouts and the kit's layer map for the GDS; the macros have none
set cell_gds             {}
foreach tag {R L SL} {
  lappend cell_gds [file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds]
}
set layer_map_file       [file join $platform_dir KLayout asap7.lyt]
set empty_cell_pattern   {^fake}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set path_count           40
set picture_resolution   0.25
