# ==============================================================================
# gemm_tile.toml : sign-off configuration of the hardened tile
# ==============================================================================

include = "signoff/gemm_tile.limits.toml"
design  = "designs/gemm_tile.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/gemm_tile/results/1_2_yosys.v"
odb   = "build/gemm_tile/results/6_final.odb"
gds   = "build/gemm_tile/results/6_final.gds"

# ------------------------------------------------------------------------------
# Corners and modes
# ------------------------------------------------------------------------------
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[mode]]
name = "func"
sdc  = ["constraints/gemm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gemm_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Derived from the engine floorplan in constraints/gemm_tile_common.sdc. Scan
# ports get half a period in every mode.
[[timing.port]]
name      = "clk"
driver    = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name      = "act_*"
input_ns  = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "wgt_*"
input_ns  = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rst"
input_ns  = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "sum_*"
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_en"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4445]
output_ns = [0.0, 0.4445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains after global placement"

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------
# The tile is tested where it stands, in the engine's bench, whose SRAMs need
# their models here.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[power]
workload = "test=workload,seed=1"
