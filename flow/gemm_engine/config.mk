# =============================================================================
# config.mk : ORFS settings of the engine top
# =============================================================================

LEVEL_DIR   := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
TILE_VIEWS  := $(PROJECT_DIR)/build/gemm_tile/views
KIT         := $(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = gemm_engine
export DESIGN_NICKNAME = gemm_engine

export VERILOG_FILES = $(PROJECT_DIR)/rtl/gemm_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/center/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/ring/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv))
export SDC_FILE     ?= $(PROJECT_DIR)/constraints/gemm_engine_flow.sdc

# The SRAMs have one typical view, used at both corners. The tile's views
# exist once the tile is placed; synthesis needs only its name.
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_128x64.lef \
                         $(wildcard $(TILE_VIEWS)/gemm_tile.lef)
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram7_128x64.lib

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(TILE_VIEWS)/gemm_tile_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(TILE_VIEWS)/gemm_tile_fast.lib)
export ASAP7_USE_VT   = LVT SLVT RVT

export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/lib/parasitics.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The tile is a hardened macro: its RTL is listed but never synthesized here.
export SYNTH_BLACKBOXES        = gemm_tile
export SYNTH_CANONICALIZE_TCL  = $(LEVEL_DIR)/tile_blackbox.tcl
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 889

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline follows the tile's size (floorplan.tcl, geometry.tcl).
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Chains 0 to 14 run through four or five tile chains each (wired in the
# RTL) and take the engine's clk flops after them; chain 15 holds ring_clk.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/lib/scan_stitch.tcl
export SCAN_CHAINS                   = clk:0-14 ring_clk:15
export SCAN_BLOCK_CHAINS             = $(shell awk '$$1 == "chain_length" {print $$2}' $(TILE_VIEWS)/gemm_tile.scan 2>/dev/null)

export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

export POST_GLOBAL_PLACE_TCL             = $(PROJECT_DIR)/flow/lib/supplies.tcl
export POST_RESIZE_TCL                   = $(PROJECT_DIR)/flow/lib/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/lib/supplies.tcl

# The placer's own congestion estimate saw a quarter of the die overflowed
# and spent 44 rounds of inflation on it, while the global router found no
# overflow at 13% use on the same placement; routability mode is left off.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY          = 0.40
export TNS_END_PERCENT = 100

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tiles' clock pins are taken off before the tree and get a trunk of
# their own after it, balanced so that their registers (by the insertion in
# their timing views) meet the engine's clk registers (tile_clock_tree.tcl).
# Register clock pins far from their leaf buffer get a buffer of their own
# (clock_far_sinks.tcl), and early leaves get delay buffers up to the 90th
# percentile of their clock's leaves (clock_leaf_balance.tcl). The SRAM clock
# pins are then moved up the register tree until they arrive 100 ps ahead of
# the input register (sram_clock_early.tcl). Hold at the west inputs counts
# from the reference register's early clock arrival to the capture
# register's late one, and takes most of the stage's hold buffers (9,303 of
# 10,016 in R41), so repair may add more than its default share.
# The ring_clk root wire is buffered through a tile channel
# (ring_clock_root.tcl), and the scan chains are then put in the order of
# the built tree (scan_reorder.tcl).
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                            -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export CTS_PRE_TCL        = $(LEVEL_DIR)/tile_clock_off.tcl
export CTS_POST_TCL       = $(addprefix $(PROJECT_DIR)/flow/lib/,clock_balance.tcl clock_far_sinks.tcl clock_far_retap.tcl clock_leaf_balance.tcl) \
                            $(addprefix $(LEVEL_DIR)/,sram_clock_early.tcl tile_clock_tree.tcl ring_clock_root.tcl) \
                            $(PROJECT_DIR)/flow/lib/scan_reorder.tcl
export CTS_REPAIR_ARGS    = -max_buffer_percent 40
# Repair keeps a small margin against the difference between the flow's
# estimates and sign-off's extraction.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The global router assigns layers by resistance on the nets that limit
# timing (ENABLE_RESISTANCE_AWARE), here and in the repair stages. On R42's
# tree database, a global route with the stock assignment used 0.6% of M7
# and read setup -130.7 ps before repair, on the replay and weight paths to
# the far tiles. With the assignment by resistance, setup read -29.0 ps, on
# paths inside the center, and the guides of nets over 80 um of
# half-perimeter held 33.0 mm of M7 and 172.6 mm of M6, against 4.0 mm and
# 119.7 mm (R43 probe). On R42's routed database, a 93 um M4 net of the
# worst path stepped to M3 and back at each pair of the supply grid's
# M2-to-M5 via stacks, which M6 and M7 do not cross.
export ENABLE_RESISTANCE_AWARE = 1

# M8 and M9 carry no resistance in the platform, which stops the final drop
# analysis, so they get the extraction rules' values first.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Sign-off's extraction gave the scan enable tree slews up to 0.38 ns
# against the 0.32 ns limit, where the flow's estimate after global routing
# had met it, so repair after global routing keeps a margin.
export SLEW_MARGIN                  = 20
export CAP_MARGIN                   = 10

# Timing repair after global routing worked through 4,241 endpoints, most
# of them scan-enable pins that sign-off holds constant, at about a hundred
# iterations a minute without moving the worst slack (R13). From the clock
# tree on, scan enable is out of the flow's timing (gemm_engine_tree.sdc),
# and the repair runs.
export SKIP_REPORT_METRICS          = 1
export PRE_FINAL_REPORT_TCL         = $(LEVEL_DIR)/upper_layers.tcl

# The stream takes the routed tile's GDS. The kit's SRAMs have no layout and
# stay as their abstracts.
export ADDITIONAL_GDS  = $(PROJECT_DIR)/build/gemm_tile/results/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# -----------------------------------------------------------------------------
# Repair on the routed database
# -----------------------------------------------------------------------------

# Global routing after the repair may leave overflow to detailed routing,
# and the routing check judges the result (R19).
export ECO_ALLOW_CONGESTION         = 1

# The repair's new nets take their placement estimate (R20, flow/lib/eco.tcl).
export ECO_PRICE_NEW_NETS           = 1

# Hold misses on the routed database are taken first by swapping BUFx2 on
# their paths for its RVT twin, which has the same footprint and pins. In a
# probe of the hold steps alone on R19's routed database, 1,443 swaps left
# 543 hold buffers to insert, 150 of them at the west pins; without swaps,
# after the wire repair, the hold step had inserted 1,226 there, 413 at the
# west pins. 3 ps is the expected gain a swap at FF.
export ECO_HOLD_SWAP                = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R 3

# R25's repair met setup on its own estimate (+10.1 ps) and read -73.3 ps
# once every net was routed again: the length rule had put 2,384 buffers on
# routed long wires, and the nets it left alone took new routes. The repair
# breaks no wire by length here, and only the nets whose pins it changed or
# moved are routed again.
export ECO_MAX_WIRE_LENGTH          = 0
export ECO_KEEP_WIRES               = 1

# In R28, 11 of the 13 slew pins after the round were on nets that the setup
# repair had made by removing a buffer: place27793 and place30319 went, and
# their drivers then reached the next cell across the old span (place27792/A,
# 0.437 ns against 0.32 ns), and likewise at nine tile inputs (place28870 and
# place32464 among the buffers, 0.214 and 0.189 ns against 0.100 ns). The new nets are priced
# by the placement estimate and routed after it. The round therefore keeps
# every buffer (repair_timing -skip_buffer_removal, set by the Makefile for
# the round alone).
export ECO_SKIP_BUFFER_REMOVAL      = 1

# The engine repairs in two rounds, the second on the first's extraction.
# In R43 the first round read setup -79.0 ps before repair and reached
# +10.0 ps on its own view, where the 285 buffers of its slew repair and
# the nets they drive were priced by the placement estimate; once they were
# routed, extraction read -71.1 ps. On the worst path
# (u_replay_mux/slice_select[7] to u_tile_7/act_data[10]) the repair's new
# net into place26881 took 105 um of M2 to M4 with 58 vias. A second round
# starts from every net extracted. In R27 a second round's route stopped on
# DRT-1231, which the round now handles by routing that pin's net again.
export ECO_ROUNDS                   = 2

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(TILE_VIEWS)/gemm_tile_typical.lib)

# -----------------------------------------------------------------------------
# Slew buffers
# -----------------------------------------------------------------------------

# After the repair round, a routed wire with a load over 300 ps at SS, 20 ps
# inside sign-off's limit, gets a buffer halfway along (flow/lib/eco_slew.tcl).
export ECO_SLEW_LIMIT               = 300
export ECO_SLEW_BUFFER              = BUFx6f_ASAP7_75t_SL

# Before the slew buffers, on the same extraction: a buffer on the worst
# path of an endpoint under 5 ps at SS takes the drive that gains most
# (flow/lib/eco_size.tcl), the swap stage's setup target, since the repair
# rounds priced the long nets by the placement estimate (R43 record,
# section 4).
export ECO_SIZE_TARGET              = 5
export ECO_SIZE_HOLD_GUARD          = 5
export ECO_SIZE_BUFFERS             = BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f
# A leaf of clk with a port register more than 38 ps from the mean at SS or
# FF moves up its chain if late, or takes a delay buffer if early
# (flow/lib/eco_leaves.tcl): 38 ps as for the swap stage's leaves. The step
# of a BUFx12 delay buffer is the clock tree stage's (24 ps at SS, 14 ps at
# FF). Hold keeps 8 ps and setup 10 ps on the predicted steps, and a new
# input wire is at most 60 um long.
export ECO_LEAF_CLOCK               = clk
export ECO_LEAF_TARGET              = 38
export ECO_LEAF_HOLD_GUARD          = 8
export ECO_LEAF_SETUP_GUARD         = 10
export ECO_LEAF_WIRE_UM             = 60
export ECO_LEAF_STEP                = 24 14
export ECO_LEAF_DELAY_BUFFER        = BUFx12_ASAP7_75t_L
export ECO_LEAF_SKIP_PORTS          = scan_en

# -----------------------------------------------------------------------------
# Threshold swaps
# -----------------------------------------------------------------------------

# After the repair round, threshold swaps on the routed database (flow/lib/
# eco_swap.tcl): no cell moves and no wire changes. On R28's database, with
# the SPEF read for each corner, the flow read setup -19.5 ps and fast-corner
# hold -4.4 ps, as sign-off did; 135 swaps to SLVT and 165 to slower twins
# then left +3.1 ps and +2.3 ps (R29 probe). Targets and guards in ps.
export ECO_SWAP_SETUP_TARGET        = 5
export ECO_SWAP_HOLD_TARGET         = 6
export ECO_SWAP_SETUP_GUARD         = 5
export ECO_SWAP_HOLD_GUARD          = 3
# The RVT exclusive-OR and half-adder cells have timing arcs at FF that their
# SS views lack (STA-1111 as the libraries load): a session with both
# corners cannot pair those arcs, so the swaps leave these twins out.
export ECO_SWAP_BARRED              = X*OR2*_ASAP7_75t_R HA*_ASAP7_75t_R
# Leaves of clk more than 38 ps before the mean at SS take slower twins
# first, 6.5 ps inside sign-off's 44.5 ps for the port registers, since the
# swap stage's offsets from the mean read up to 3.3 ps off sign-off's
# (R32 probe on R31's database).
export ECO_SWAP_CLOCK               = clk
export ECO_SWAP_CLOCK_TARGET        = 38
# A buffer shared with other leaves takes a slower twin for the early ones
# only if every other leaf below it stays 10 ps inside the target, about
# two steps of a BUFx12 from LVT to RVT at SS (6.3 ps, R32 probe).
export ECO_SWAP_CLOCK_ROOM          = 10

# -----------------------------------------------------------------------------
# End
# -----------------------------------------------------------------------------
