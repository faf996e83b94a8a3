# ==============================================================================
# shift.sdc
# Scan shift mode constraints of imp_top
# ==============================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_scan -period 5000.000 [get_ports clk_scan]

set_clock_uncertainty -setup 100 [get_clocks clk_scan]
set_clock_uncertainty -hold  8   [get_clocks clk_scan]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every clock mux passes the scan clock
set_case_analysis 1 [get_ports test_mode]

# Shift mode: flops take their scan inputs and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# The functional clocks only reach the deselected clock mux inputs in this mode
set_case_analysis 0 [get_ports {clk_core clk_otn clk_fab}]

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
# Ports (clk_scan)
# ------------------------------------------------------------------------------

# The tester drives and samples every data port on the scan clock
source /opt/signoff/sdc.tcl

set scan_clock   [at_mean_arrival clk_scan]
set scan_inputs  [get_ports {scan_in[*] client_valid[*] client_flow[*] client_block[*] server_ready[*] ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]}]
set scan_outputs [get_ports {scan_out[*] server_valid[*] server_sof[*] server_data[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$scan_clock -max 1000 $scan_inputs
set_input_delay  {*}$scan_clock -min 0    $scan_inputs
set_output_delay {*}$scan_clock -max 1000 $scan_outputs
set_output_delay {*}$scan_clock -min 0    $scan_outputs

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

# The synchronizers still assert asynchronously in shift, though their outputs
# are held inactive. The bounds are those of functional mode, for one layout.

# Core reset input, bounded by the core period
set_max_delay -ignore_clock_latency 640.000  -from [get_ports rst_core_n]
# Otn reset input, bounded by the otn period
set_max_delay -ignore_clock_latency 1142.857 -from [get_ports rst_otn_n]
# Fab reset input, bounded by the fab period
set_max_delay -ignore_clock_latency 2000.000 -from [get_ports rst_fab_n]
# An asynchronous reset input has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_otn_n rst_fab_n}]
