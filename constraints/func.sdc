# ==============================================================================
# func.sdc
# Functional mode constraints of imp_top
# ==============================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 640.000  [get_ports clk_core]
create_clock -name clk_otn  -period 1142.857 [get_ports clk_otn]
create_clock -name clk_fab  -period 2000.000 [get_ports clk_fab]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_otn]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_otn clk_fab}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: every clock mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan shift is off and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# The scan clock only reaches the deselected clock mux inputs in this mode
set_case_analysis 0 [get_ports clk_scan]

# Scan inputs only reach the scan pins of the flops, which shift mode times
set_case_analysis 0 [get_ports {scan_in[*]}]

# ------------------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x34 */fakeram7_256x32 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Client lanes (clk_core)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock    [at_mean_arrival clk_core]
set client_inputs [get_ports {client_valid[*] client_flow[*] client_block[*]}]
set_input_delay {*}$core_clock -max 290 $client_inputs
set_input_delay {*}$core_clock -min 0   $client_inputs

# ------------------------------------------------------------------------------
# Server slices (clk_otn)
# ------------------------------------------------------------------------------

set otn_clock      [at_mean_arrival clk_otn]
set server_inputs  [get_ports {server_ready[*]}]
set server_outputs [get_ports {server_valid[*] server_sof[*] server_data[*]}]
set_input_delay  {*}$otn_clock -max 520 $server_inputs
set_input_delay  {*}$otn_clock -min 0   $server_inputs
set_output_delay {*}$otn_clock -max 570 $server_outputs
set_output_delay {*}$otn_clock -min 0   $server_outputs

# ------------------------------------------------------------------------------
# AHB-Lite (clk_fab)
# ------------------------------------------------------------------------------

set fab_clock   [at_mean_arrival clk_fab]
set ahb_inputs  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$fab_clock -max 1000 $ahb_inputs
set_input_delay  {*}$fab_clock -min 0    $ahb_inputs
set_output_delay {*}$fab_clock -max 1100 $ahb_outputs
set_output_delay {*}$fab_clock -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# The scan outputs are tied low until the chains are stitched after placement.
# Once scan flops are in, nothing samples the outputs in this mode: the bound
# keeps the wire from the last register of each chain short, and shift mode
# times the chains.
if {[llength [get_pins -quiet {*/SI}]]} {
  # Scan outputs bounded by the fab period, the longest functional one
  set_max_delay -ignore_clock_latency 2000 -to [get_ports {scan_out[*]}]
  # Scan outputs carry no functional data, so they have no hold requirement
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

# Each reset asserts asynchronously at its domain's synchronizer and is
# released through it, so the input is bounded by one period of that domain

# Core reset input, bounded by the core period
set_max_delay -ignore_clock_latency 640.000  -from [get_ports rst_core_n]
# Otn reset input, bounded by the otn period
set_max_delay -ignore_clock_latency 1142.857 -from [get_ports rst_otn_n]
# Fab reset input, bounded by the fab period
set_max_delay -ignore_clock_latency 2000.000 -from [get_ports rst_fab_n]
# An asynchronous reset input has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_otn_n rst_fab_n}]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_otn
# ------------------------------------------------------------------------------

# Every crossing is bounded by the core period, the smaller of its two clocks,
# without clock latency, so that successive source values never overlap at the
# receiving register. A crossing has no hold relation, so hold is not checked.

set write_gray      [get_cells {g_engine[*].u_engine.u_server_fifo.write_gray[*]*}]
set write_stage     [get_cells {g_engine[*].u_engine.u_server_fifo.u_write_pointer.stage[*]*}]
set read_gray       [get_cells {g_engine[*].u_engine.u_server_fifo.read_gray[*]*}]
set read_stage      [get_cells {g_engine[*].u_engine.u_server_fifo.u_read_pointer.stage[*]*}]
set fifo_words      [get_cells {g_engine[*].u_engine.u_server_fifo.g_word[*].word_data[*]*}]
set core_status     [get_cells {u_core_reset_sync.held* g_engine[*].u_engine.u_server_fifo.core_hold*}]
set core_stage      [get_cells {g_engine[*].u_engine.u_server_fifo.u_core_status.stage[*]*}]
set otn_status      [get_cells {u_otn_reset_sync.held* g_engine[*].u_engine.u_server_fifo.otn_hold* g_engine[*].u_engine.u_server_fifo.otn_drained*}]
set otn_stage       [get_cells {g_engine[*].u_engine.u_server_fifo.u_otn_status.stage[*]*}]

# Gray write pointer into the otn synchronizer
set_max_delay -ignore_clock_latency 640 -from $write_gray -to $write_stage
# Gray write pointer, no hold relation
set_false_path -hold -from $write_gray -to $write_stage

# Gray read pointer into the core synchronizer
set_max_delay -ignore_clock_latency 640 -from $read_gray -to $read_stage
# Gray read pointer, no hold relation
set_false_path -hold -from $read_gray -to $read_stage

# FIFO words, read on the otn side only once the synchronized write pointer
# shows them written, and not rewritten until the read pointer has passed them
set_max_delay -ignore_clock_latency 640 -from $fifo_words -to [get_clocks clk_otn]
# FIFO words, no hold relation
set_false_path -hold -from $fifo_words -to [get_clocks clk_otn]

# Core reset indication and FIFO hold into the otn synchronizer
set_max_delay -ignore_clock_latency 640 -from $core_status -to $core_stage
# Core status into otn, no hold relation
set_false_path -hold -from $core_status -to $core_stage

# Otn reset indication, hold and drain status into the core synchronizer
set_max_delay -ignore_clock_latency 640 -from $otn_status -to $otn_stage
# Otn status into core, no hold relation
set_false_path -hold -from $otn_status -to $otn_stage

# ------------------------------------------------------------------------------
# Crossings between clk_fab and clk_core
# ------------------------------------------------------------------------------

# Bounded by the core period like the crossings above

set request         [get_cells {u_config_bridge.request$*}]
set request_stage   [get_cells {u_config_bridge.u_request_sync.stage*}]
set acknowledge     [get_cells {u_config_bridge.acknowledge*}]
set ack_stage       [get_cells {u_config_bridge.u_ack_sync.stage*}]
set held_access     [get_cells {u_config_bridge.held_write* u_config_bridge.held_engine* u_config_bridge.held_offset* u_config_bridge.held_wdata*}]
set access_take     [get_cells {u_config_bridge.cfg_req[*]* u_config_bridge.access_engine* u_config_bridge.cfg_write* u_config_bridge.cfg_addr[*]* u_config_bridge.cfg_wdata[*]*}]
set held_response   [get_cells {u_config_bridge.response_error* u_config_bridge.response_rdata*}]
set response_take   [get_cells {u_ahb_slave.state* u_ahb_slave.ahb_hresp* u_ahb_slave.ahb_hreadyout* u_ahb_slave.ahb_hrdata*}]
set core_reset      [get_cells {u_core_reset_sync.held*}]
set core_reset_fab  [get_cells {u_config_bridge.u_core_reset_sync.stage*}]
set fab_reset       [get_cells {u_fab_reset_sync.held*}]
set fab_reset_core  [get_cells {u_config_bridge.u_fab_reset_sync.stage*}]
set irq_level       [get_cells {g_engine[*].u_engine.u_config.irq_level*}]
set irq_stage       [get_cells {u_irq_sync.stage*}]

# Bridge request into the core synchronizer
set_max_delay -ignore_clock_latency 640 -from $request -to $request_stage
# Bridge request, no hold relation
set_false_path -hold -from $request -to $request_stage

# Bridge acknowledge into the fab synchronizer
set_max_delay -ignore_clock_latency 640 -from $acknowledge -to $ack_stage
# Bridge acknowledge, no hold relation
set_false_path -hold -from $acknowledge -to $ack_stage

# Held access fields, written no later than the request rises and held until
# the acknowledge falls, taken by the core side on the synchronized request
set_max_delay -ignore_clock_latency 640 -from $held_access -to $access_take
# Held access fields, no hold relation
set_false_path -hold -from $held_access -to $access_take

# Held response, stable while the acknowledge is high, taken by the AHB slave
# on the synchronized acknowledge
set_max_delay -ignore_clock_latency 640 -from $held_response -to $response_take
# Held response, no hold relation
set_false_path -hold -from $held_response -to $response_take

# Core reset indication into the fab synchronizer
set_max_delay -ignore_clock_latency 640 -from $core_reset -to $core_reset_fab
# Core reset indication into fab, no hold relation
set_false_path -hold -from $core_reset -to $core_reset_fab

# Fab reset indication into the core synchronizer
set_max_delay -ignore_clock_latency 640 -from $fab_reset -to $fab_reset_core
# Fab reset indication into core, no hold relation
set_false_path -hold -from $fab_reset -to $fab_reset_core

# Interrupt levels into the fab synchronizer
set_max_delay -ignore_clock_latency 640 -from $irq_level -to $irq_stage
# Interrupt levels, no hold relation
set_false_path -hold -from $irq_level -to $irq_stage
