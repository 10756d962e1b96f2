# ==============================================================================
# gemm_engine.toml : sign-off configuration of the engine top
# ==============================================================================

include = "signoff/gemm_engine.limits.toml"
design  = "designs/gemm_engine.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/gemm_engine/results/1_2_yosys.v"
odb   = "build/gemm_engine/results/6_final.odb"
gds   = "build/gemm_engine/results/6_final.gds"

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
sdc  = ["constraints/gemm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gemm_engine_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "gemm_tile"
lef  = "build/gemm_tile/views/gemm_tile.lef"
gds  = "build/gemm_tile/results/6_final.gds"

[macro.lib]
slow    = "build/gemm_tile/views/gemm_tile_slow.lib"
typical = "build/gemm_tile/views/gemm_tile_typical.lib"
fast    = "build/gemm_tile/views/gemm_tile_fast.lib"

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The functional budgets are the specification's. Shift mode keeps them, and
# scan ports get half a period of their clock in every mode.
[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "ring_clk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "ring_rst_n"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "act_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "wgt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "fault_flag"
modes     = ["shift"]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ring_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 4.5]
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
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers are not scan flops, so shift keeps the functional reset structure"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring*u_config*request", "u_ring*u_config*acknowledge"]
reason = "toggle request and acknowledge of the ring transfer, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring*u_config*held_word*", "u_ring*u_status*held_word*"]
reason = "configuration and status words stay stable while a toggle is in flight, and are captured by clock gates that follow the synchronized toggles"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload,seed=1"
