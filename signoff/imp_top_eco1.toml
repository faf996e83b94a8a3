# ==============================================================================
# imp_top_eco1.toml
# Sign-off configuration of the ECO 1 level
# ==============================================================================

include = ["signoff/imp_top_eco1.limits.toml", "signoff/imp_top_eco1.power.toml"]
design  = "designs/imp_top_eco1.json"

[files]
synth = "build/imp_top_eco1/synth.v"
def   = "build/imp_top_eco1/final.def"
gds   = "build/imp_top_eco1/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout of release 1.0
# ------------------------------------------------------------------------------

# The ECO starts from release 1.0's final layout and adds cells in free
# sites; no released cell moves, and ports, pins, their order and the
# outline stay as released
[frozen]
start = "build/imp_top/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# Size of the change, derived in the run record of the ECO stage (R16)
[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1000

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit ships an empty stub for the rate table and a model with other ports
# for the register file, so every macro takes the project's own model

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot"]
reason = "the AHB-Lite slave takes every transfer as a single one and ignores protection"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "IDLE and BUSY get the same zero-wait OKAY, so only htrans[1] tells a transfer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_otn_n", "rst_fab_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each into its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_otn_n", "rst_fab_n"]
modes  = ["shift"]
reason = "in shift the synchronizers still take the raw resets on the scan clock, with their outputs held inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["g_engine[*].u_engine.u_server_fifo.write_gray", "g_engine[*].u_engine.u_server_fifo.read_gray"]
reason = "server FIFO pointers in Gray code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.held", "u_otn_reset_sync.held", "u_fab_reset_sync.held"]
reason = "reset indications between core and otn and between core and fab, levels"

[[crossing]]
scheme = "synchroniser"
from   = ["g_engine[*].u_engine.u_server_fifo.core_hold", "g_engine[*].u_engine.u_server_fifo.otn_hold", "g_engine[*].u_engine.u_server_fifo.otn_drained"]
reason = "server FIFO reset handshake, levels that each side holds until the other has seen them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_bridge.request", "u_config_bridge.acknowledge"]
reason = "config bridge four-phase request and acknowledge, levels"

[[crossing]]
scheme = "synchroniser"
from   = ["g_engine[*].u_engine.u_config.irq_level"]
reason = "interrupt level of each engine, registered in the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_config_bridge.held_write", "u_config_bridge.held_engine", "u_config_bridge.held_offset", "u_config_bridge.held_wdata"]
reason = "access fields held from before the request rises until the acknowledge falls, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_bridge.response_error", "u_config_bridge.response_rdata"]
reason = "response held while the acknowledge is high, taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["g_engine[*].u_engine.u_server_fifo.g_word[*].word_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"
