# =============================================================================
# config.mk : ORFS settings of the hardened tile
# =============================================================================

LEVEL_DIR   := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = gemm_tile
export DESIGN_NICKNAME = gemm_tile

export VERILOG_FILES = $(PROJECT_DIR)/rtl/gemm_pkg.sv \
                       $(PROJECT_DIR)/rtl/lib/clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export SDC_FILE     ?= $(PROJECT_DIR)/constraints/gemm_tile_flow.sdc

# Slow and fast corners are repaired together; the first Vt gives flops,
# clock buffers, taps and ties.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT   = LVT SLVT RVT

export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/lib/parasitics.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 889

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export CORE_UTILIZATION  = 58
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN       = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL           = $(LEVEL_DIR)/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/lib/scan_stitch.tcl
export SCAN_CHAINS                   = clk:0-7
export PRE_IO_PLACEMENT_TCL          = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

export POST_GLOBAL_PLACE_TCL             = $(PROJECT_DIR)/flow/lib/supplies.tcl
export POST_RESIZE_TCL                   = $(PROJECT_DIR)/flow/lib/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/lib/supplies.tcl

export PLACE_DENSITY     = 0.66
export TNS_END_PERCENT   = 100

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree is built without its default root rule, since repair after the
# tree can stop on it (ODB-0445). Repair keeps a small hold margin for the
# level above, where flat timing reads the block's hold a few ps worse. At
# 5 ps sign-off missed hold by 1.6 ps on three inputs at FF, and at 15 ps up
# to seven hold buffers on each input broke its setup.
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                            -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 8
export CTS_POST_TCL       = $(PROJECT_DIR)/flow/lib/clock_balance.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Sign-off's extraction gave the scan enable tree slews up to 0.38 ns
# against the 0.32 ns limit, where the flow's estimate after global routing
# had met it, so repair after global routing keeps a margin.
export SLEW_MARGIN                  = 20
export CAP_MARGIN                   = 10
export SKIP_REPORT_METRICS          = 1

# -----------------------------------------------------------------------------
# Repair on the routed database
# -----------------------------------------------------------------------------

# Hold repair on the routed database (flow/lib/eco.tcl). The clock tree
# stage has repaired hold to 8 ps, which sign-off read as +1.7 ps at FF
# (R11), so the repair here fixes what the extraction shows under 2 ps and
# adds no hold buffer on a path with less than 35 ps of setup slack in its
# own estimate: in R17 that estimate fell 27 ps short after the route.
export ECO_HOLD_SLACK_MARGIN        = 2
export ECO_SETUP_GUARD              = 35

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# -----------------------------------------------------------------------------
# End
# -----------------------------------------------------------------------------
