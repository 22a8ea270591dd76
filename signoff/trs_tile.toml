# ============================================================================
# trs_tile.toml : sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/trs_tile.limits.toml"
design  = "designs/trs_tile.json"

[files]
synth = "build/synth/trs_tile/trs_tile.v"
def   = "build/flow/trs_tile/results/asap7/trs_tile/base/6_final.def"
gds   = "build/flow/trs_tile/results/asap7/trs_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# The tile's share of each top-level path, as derived in the tile's SDC.
[[timing.port]]
name      = "rx_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]

[[timing.port]]
name      = "rx_out_*"
modes     = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "drv_out*"
modes     = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "over_limit"
modes     = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.130]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.130]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.420]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trs_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trs_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The top's bench holds the pattern SRAMs, which use the project's model
# because the kit's model ORs new data into the stored word.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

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
