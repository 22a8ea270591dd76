# ============================================================================
# trs_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/trs_top.limits.toml", "flow/top/bumps.toml"]
design  = "design.json"
patience = 2

[files]
synth = "build/synth/trs_top/trs_top.v"
def   = "build/flow/trs_top/results/asap7/trs_top/base/6_final.def"
gds   = "build/flow/trs_top/results/asap7/trs_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trs_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trs_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.130]
output_ns = [0.0, 0.130]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.360]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs new data into the stored word, which breaks BIST and
# the read-modify-write of a table entry.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "trs_tile"
lef  = "build/flow/trs_tile/trs_tile.lef"
gds  = "build/flow/trs_tile/results/asap7/trs_tile/base/6_final.gds"
lib  = { slow = "build/flow/trs_tile/trs_tile_slow.lib", typical = "build/flow/trs_tile/trs_tile_typ.lib", fast = "build/flow/trs_tile/trs_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and release through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the resets stay inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_level_q", "u_bridge.ack_level_q"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_write_q", "u_bridge.hold_address_q", "u_bridge.hold_wdata_q"]
reason = "held from the rise of the request level and loaded into clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.rdata_q"]
reason = "loaded once per access before the acknowledge rises and captured on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after placement; functional mode holds scan_en and test_mode low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The table loads run at the clock period here, since power is taken with clk
# at its period throughout; the burst at width 1 adds +workload_width=1.
[vars]
power_workload = "test=workload +load_period_ns=0.66667"

[power]
workload = "$power_workload"
mode     = "func"
# Peak load is the window in which every channel bursts, a reload runs and
# the receive bus toggles; the bench prints its bounds.
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
