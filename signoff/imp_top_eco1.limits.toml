# Huningue-IMP specification limits for the imp_top level after ECO 1 (the same limits as imp_top)

kind = "block"
kit  = "asap7"

# Ceiling, twice the estimate of about 85,000 cells: synthesis settings
# alone move the count by half
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256  = 4.0
fakeram7_256x34   = 1.0
fakeram7_256x32   = 1.0
fakeram7_128x64   = 1.0
fakeregfile_64x64 = 1.0

# Clocks
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.640
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk_otn"]
modes          = ["func"]
period_ns      = 1.142857
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk_fab"]
modes          = ["func"]
period_ns      = 2.000
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["shift"]
period_ns      = 5.000
uncertainty_ns = [0.008, 0.100]

# Client lanes
[[timing.port]]
name     = ["client_*"]
modes    = ["func"]
input_ns = [0.0, 0.290]

# Server slices
[[timing.port]]
name     = ["server_ready*"]
modes    = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name      = ["server_*"]
modes     = ["func"]
output_ns = [0.0, 0.570]

# AHB-Lite
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.100]

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Drive and load of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput of the workload run: two engines at 100 Gb/s each
[[goal]]
figure = "bench_client_gbps"
min    = 200

# Outline at the 66% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 60000
