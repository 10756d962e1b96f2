# =============================================================================
# Makefile : models and the physical flow of tile and engine
# =============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
NUM_CORES ?= 4

TILE       := gemm_tile
tile_VIEWS_SOURCE   ?= 6_final
engine_VIEWS_SOURCE ?= 6_final
ENGINE     := gemm_engine
TILE_SDC   ?= $(ROOT)/constraints/$(TILE)_flow.sdc
ENGINE_SDC ?= $(ROOT)/constraints/$(ENGINE)_flow.sdc

.PHONY: all model formal ci-flow FORCE

all: tile engine

model:
	$(MAKE) -C murphi

# The surviving mutants of the row checker and of tile 4's product_valid,
# proved equivalent, and each proof's self-test on mutants that are not.
formal:
	python3 formal/base_exponent_mutant.py
	python3 formal/base_exponent_mutant.py --self-test
	python3 formal/product_valid_mutant.py
	python3 formal/product_valid_mutant.py --self-test

# -----------------------------------------------------------------------------
# ORFS
# -----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin, RVT is loaded only for the port drivers of
# the constraints, and SLVT is kept out of synthesis so that only timing
# repair brings it in.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* *_ASAP7_75t_R
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# level, constraints, barred cells. The stock flow's steps of one stage are
# goals of one call with no order among them, so it runs one job at a time
# even under make -j.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(2) DONT_USE_CELLS='$(3)'

# level, constraints, script, log name, extra variables
orfs_run = $(call orfs,$(1),$(2),$(DONT_USE)) run RUN_SCRIPT=$(ROOT)/flow/lib/$(3) RUN_LOG_NAME_STEM=$(4) $(5)

# -----------------------------------------------------------------------------
# Stage stamps
# -----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never for a date
# alone. Its inputs are the level's config.mk up to the title of the next
# stage and the files listed.
inputs_hash = $(firstword $(shell { awk '/^\# $(2)$$/{exit} {print}' $(1); cat $(3); } | sha1sum))

define stamp
$(1): $(if $(filter-out $(file < $(1)),$(2)),FORCE)
	@mkdir -p $$(@D)
	@echo $(2) > $$@
endef

# -----------------------------------------------------------------------------
# Stages of a level
# -----------------------------------------------------------------------------

# level, target prefix, constraints, RTL, synthesis scripts, floorplan
# scripts, placement scripts, views of the blocks inside, clock tree
# scripts, timing views of the blocks inside, constraints from the clock tree
# on (the first constraints if empty), repair script on the routed database
# (none if empty; the first file named is run, and every file named counts
# as its input)
define level
$(2)_DIR     := $(BUILD)/$(1)
$(2)_OUT     := $(BUILD)/$(1)/results
$(2)_CONFIG  := $(ROOT)/flow/$(1)/config.mk

# ORFS reads a copy of the constraints from the results folder, so the files
# that the flow constraints source go there too.
$(2)_SDC_ALL := $(3) $(wildcard $(dir $(3))$(1)_common.sdc)

# A level whose config has a section "Slew buffers" buffers the routed wires
# still over its slew limit after its last repair round, and one with a
# section "Threshold swaps" then makes threshold swaps, each as a stage of
# its own (see Repair below). The repair rounds hash the config up to the
# first of these sections, and the slew buffers up to the swaps.
$(2)_ECO_SLEW := $$(shell grep -x '\# Slew buffers' $$($(2)_CONFIG))
$(2)_ECO_SWAP := $$(shell grep -x '\# Threshold swaps' $$($(2)_CONFIG))
$(2)_ECO_END  := $$(if $$($(2)_ECO_SLEW),Slew buffers,$$(if $$($(2)_ECO_SWAP),Threshold swaps,End))

$$(eval $$(call stamp,$$($(2)_DIR)/stamps/synth,$$(call inputs_hash,$$($(2)_CONFIG),Floorplan,$(4) $(5))))
$$(eval $$(call stamp,$$($(2)_DIR)/stamps/netlist,$$(call inputs_hash,$$($(2)_CONFIG),Floorplan,\
  $$($(2)_SDC_ALL) $(ROOT)/flow/lib/netlist.tcl $(ROOT)/flow/lib/scan_swap.tcl $$(wildcard $(8)))))
$$(eval $$(call stamp,$$($(2)_DIR)/stamps/floorplan,$$(call inputs_hash,$$($(2)_CONFIG),Placement,\
  $(ROOT)/flow/lib/parasitics.tcl $(6) $$(wildcard $(10)))))
$$(eval $$(call stamp,$$($(2)_DIR)/stamps/place,$$(call inputs_hash,$$($(2)_CONFIG),Clock tree,\
  $(ROOT)/flow/lib/scan_stitch.tcl $(ROOT)/flow/lib/supplies.tcl $(7) $$(wildcard $(10)))))
$$(eval $$(call stamp,$$($(2)_DIR)/stamps/cts,$$(call inputs_hash,$$($(2)_CONFIG),Routing,\
  $(ROOT)/flow/lib/cts.tcl $(9) $(11) $$(wildcard $(10)))))
$$(eval $$(call stamp,$$($(2)_DIR)/stamps/route,$$(call inputs_hash,$$($(2)_CONFIG),Repair on the routed database,/dev/null)))
$$(eval $$(call stamp,$$($(2)_DIR)/stamps/eco,$$(call inputs_hash,$$($(2)_CONFIG),$$($(2)_ECO_END),\
  $(12) $(if $(strip $(11)),$$($(2)_SDC_ALL) $(11)))))
$$(eval $$(call stamp,$$($(2)_DIR)/stamps/views,$$($(2)_VIEWS_SOURCE)))

.PHONY: $(2) $(2)-synth $(2)-netlist $(2)-floorplan $(2)-place $(2)-checks $(2)-repair $(2)-abstract clean-$(2)
.PHONY: $(2)-cts $(2)-grt $(2)-route $(2)-final $(2)-gds

$(2): $(2)-repair $(2)-gds $(2)-abstract
$(2)-cts: $$($(2)_OUT)/4_cts.odb
$(2)-grt: $$($(2)_OUT)/5_1_grt.odb
$(2)-route: $$($(2)_OUT)/5_route.odb
$(2)-final: $$($(2)_OUT)/6_final.odb
$(2)-gds: $$($(2)_OUT)/6_final.gds
$(2)-netlist: $$($(2)_OUT)/1_2_yosys.v
$(2)-synth: $$($(2)_OUT)/1_synth.odb
$(2)-floorplan: $$($(2)_OUT)/2_floorplan.odb
$(2)-place: $$($(2)_OUT)/3_place.odb
$(2)-checks: $$($(2)_DIR)/reports/placed_checks.rpt
$(2)-repair: $$($(2)_DIR)/reports/placement_timing.rpt $$($(2)_DIR)/reports/placed.png
$(2)-abstract: $$($(2)_DIR)/views/$(1).lef

$$($(2)_OUT)/1_2_yosys.v: $$($(2)_DIR)/stamps/synth
	mkdir -p $$($(2)_OUT) && cp $$($(2)_SDC_ALL) $$($(2)_OUT)/
	$$(call orfs,$(1),$(3),$$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys

# The netlist step swaps in the scan flops ahead of the constraints.
$$($(2)_OUT)/1_synth.odb: $$($(2)_OUT)/1_2_yosys.v $$($(2)_DIR)/stamps/netlist | $(8)
	cp $$($(2)_SDC_ALL) $$($(2)_OUT)/ && cp $(3) $$($(2)_OUT)/1_2_yosys.sdc
	$$(call orfs_run,$(1),$(3),netlist.tcl,1_synth)
	$$(call orfs_run,$(1),$(3),report_cells.tcl,1_3_cells)

$$($(2)_OUT)/2_floorplan.odb: $$($(2)_OUT)/1_synth.odb $$($(2)_DIR)/stamps/floorplan
	$$(call orfs,$(1),$(3),$$(DONT_USE)) do-floorplan

$$($(2)_OUT)/3_3_place_gp.odb: $$($(2)_OUT)/2_floorplan.odb $$($(2)_DIR)/stamps/place
	$$(call orfs,$(1),$(3),$$(DONT_USE)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(2)_DIR)/reports/placed_checks.rpt: $$($(2)_OUT)/3_3_place_gp.odb $(ROOT)/flow/lib/check_placed.tcl
	$$(call orfs_run,$(1),$(3),check_placed.tcl,3_3_checks,CHECK_ODB=3_3_place_gp.odb)

$$($(2)_OUT)/3_place.odb: $$($(2)_OUT)/3_3_place_gp.odb
	$$(call orfs,$(1),$(3),$$(DONT_USE)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$$($(2)_OUT)/3_6_place_repair_timing.odb: $$($(2)_OUT)/3_place.odb
	$$(call orfs,$(1),$(3),$$(DONT_USE)) do-3_6_place_repair_timing

$$($(2)_DIR)/reports/placement_timing.rpt: $$($(2)_OUT)/3_6_place_repair_timing.odb $(ROOT)/flow/lib/report_placement.tcl
	$$(call orfs_run,$(1),$(3),report_placement.tcl,3_7_report,REPORT_ODB=3_6_place_repair_timing.odb)

$$($(2)_DIR)/reports/placed.png: $$($(2)_OUT)/3_6_place_repair_timing.odb $(ROOT)/flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen $$(call orfs_run,$(1),$(3),picture.tcl,3_8_picture,\
	  PICTURE_ODB=3_6_place_repair_timing.odb OR_ARGS=-gui)

# The flow SDC is read again after the tree, against the built clock.
$$($(2)_OUT)/4_cts.odb: $$($(2)_OUT)/3_6_place_repair_timing.odb $$($(2)_DIR)/stamps/cts
	$$(call orfs_run,$(1),$(3),cts.tcl,4_1_cts,CTS_ODB=3_6_place_repair_timing.odb FLOW_SDC=$(strip $(or $(11),$(3))))
	cp $$($(2)_OUT)/4_1_cts.odb $$@

$$($(2)_OUT)/5_1_grt.odb: $$($(2)_OUT)/4_cts.odb $$($(2)_DIR)/stamps/route
	$$(call orfs,$(1),$(3),$$(DONT_USE)) do-5_1_grt

# With a repair script, the routed and filled database is kept as
# 5_3_routed.odb and the script's result becomes 5_route.odb, as a stage of
# its own: a change to the repair alone starts from the routed database. A
# failed repair takes 5_route.odb away, so that the next call repeats it.
ifeq ($(strip $(12)),)
$$($(2)_OUT)/5_route.odb: $$($(2)_OUT)/5_1_grt.odb
	$$(call orfs,$(1),$(3),$$(DONT_USE)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
else
$$($(2)_OUT)/5_3_routed.odb: $$($(2)_OUT)/5_1_grt.odb
	$$(call orfs,$(1),$(3),$$(DONT_USE)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$($(2)_OUT)/5_route.odb $$@

# A level whose config sets ECO_ROUNDS repairs again from each round's
# result, up to four rounds.
$(2)_ECO_ROUNDS := $$(or $$(shell awk '$$$$1 == "export" && $$$$2 == "ECO_ROUNDS" {print $$$$4}' $$($(2)_CONFIG)),1)

# A level whose config sets ECO_SKIP_BUFFER_REMOVAL = 1 repairs without
# removing buffers. The flow's own variable would reach every stage of the
# level, so it is set for the repair rounds alone.
# A level with constraints from the clock tree on reads them in its repair
# rounds after the extraction (FLOW_SDC). The tile's rounds still read the
# routing stage's written SDC.
$(2)_ECO_SDC := $(if $(strip $(11)),FLOW_SDC=$(strip $(11)))

$(2)_ECO_VARS := $$(if $$(shell awk '$$$$1 == "export" && $$$$2 == "ECO_SKIP_BUFFER_REMOVAL" && $$$$4 == "1"' $$($(2)_CONFIG)),SKIP_BUFFER_REMOVAL=1)

# With slew buffers or threshold swaps, the rounds' result is kept as
# 5_4_eco.odb, the slew buffers (flow/lib/eco_slew.tcl) write 5_5_slew.odb
# if swaps follow, and the swaps (flow/lib/eco_swap.tcl), which move no cell
# and no wire, write 5_route.odb, so that a change to a later stage alone
# starts from the earlier one's result. Both read the constraints from the
# clock tree on afresh.
$(2)_ECO_OUT := $$(if $$($(2)_ECO_SLEW)$$($(2)_ECO_SWAP),5_4_eco.odb,5_route.odb)
$(2)_ECO_SPEF := $$(if $$(filter 1,$$($(2)_ECO_ROUNDS)),5_4_eco,5_4_eco_$$($(2)_ECO_ROUNDS))_after.spef

$$($(2)_OUT)/$$($(2)_ECO_OUT): $$($(2)_OUT)/5_3_routed.odb $$($(2)_DIR)/stamps/eco
	$$(call orfs_run,$(1),$(3),$(notdir $(firstword $(12))),5_4_eco,ECO_ODB=5_3_routed.odb $$($(2)_ECO_VARS) $$($(2)_ECO_SDC)) || { rm -f $$@; exit 1; }
	$$(foreach round,$$(wordlist 2,$$($(2)_ECO_ROUNDS),1 2 3 4),\
	  cp $$($(2)_OUT)/5_route.odb $$($(2)_OUT)/5_4_eco_$$(round)_input.odb && \
	  $$(call orfs_run,$(1),$(3),$(notdir $(firstword $(12))),5_4_eco_$$(round),\
	    ECO_ODB=5_4_eco_$$(round)_input.odb ECO_NAME=5_4_eco_$$(round) $$($(2)_ECO_VARS) $$($(2)_ECO_SDC)) &&) true || { rm -f $$@; exit 1; }
	$$(if $$($(2)_ECO_SLEW)$$($(2)_ECO_SWAP),mv $$($(2)_OUT)/5_route.odb $$@)

ifneq ($$($(2)_ECO_SLEW),)
$(2)_SLEW_OUT := $$(if $$($(2)_ECO_SWAP),5_5_slew.odb,5_route.odb)
$$(eval $$(call stamp,$$($(2)_DIR)/stamps/slew,$$(call inputs_hash,$$($(2)_CONFIG),$$(if $$($(2)_ECO_SWAP),Threshold swaps,End),\
  $(ROOT)/flow/lib/eco_slew.tcl $(ROOT)/flow/lib/eco_extract.tcl $(ROOT)/flow/lib/eco_timing.tcl \
  $(ROOT)/flow/lib/eco_size.tcl $(ROOT)/flow/lib/eco_leaves.tcl $$($(2)_SDC_ALL) $(11))))

$$($(2)_OUT)/$$($(2)_SLEW_OUT): $$($(2)_OUT)/5_4_eco.odb $$($(2)_DIR)/stamps/slew
	$$(call orfs_run,$(1),$(3),eco_slew.tcl,5_5_slew,ECO_ODB=5_4_eco.odb FLOW_SDC=$(strip $(or $(11),$(3))) \
	  ECO_SWAP_SPEF=$$($(2)_ECO_SPEF)) || { rm -f $$@; exit 1; }
	$$(if $$($(2)_ECO_SWAP),mv $$($(2)_OUT)/5_route.odb $$@)
endif

ifneq ($$($(2)_ECO_SWAP),)
$(2)_SWAP_IN   := $$(if $$($(2)_ECO_SLEW),5_5_slew.odb,5_4_eco.odb)
$(2)_SWAP_SPEF := $$(if $$($(2)_ECO_SLEW),5_5_slew_after.spef,$$($(2)_ECO_SPEF))
$$(eval $$(call stamp,$$($(2)_DIR)/stamps/swap,$$(call inputs_hash,$$($(2)_CONFIG),End,\
  $(ROOT)/flow/lib/eco_swap.tcl $(ROOT)/flow/lib/eco_timing.tcl $$($(2)_SDC_ALL) $(11))))

$$($(2)_OUT)/5_route.odb: $$($(2)_OUT)/$$($(2)_SWAP_IN) $$($(2)_DIR)/stamps/swap
	$$(call orfs_run,$(1),$(3),eco_swap.tcl,5_5_swap,ECO_ODB=$$($(2)_SWAP_IN) FLOW_SDC=$(strip $(or $(11),$(3))) \
	  ECO_SWAP_SPEF=$$($(2)_SWAP_SPEF)) || { rm -f $$@; exit 1; }
endif
endif

$$($(2)_OUT)/6_final.odb: $$($(2)_OUT)/5_route.odb
	$$(call orfs,$(1),$(3),$$(DONT_USE)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(2)_OUT)/6_final.gds: $$($(2)_OUT)/6_final.odb
	$$(call orfs,$(1),$(3),$$(DONT_USE)) do-gds

# One session a corner, each with one corner's Liberty alone. The views come
# from the final layout unless $(2)_VIEWS_SOURCE names an earlier stage.
$$($(2)_DIR)/views/$(1).lef: $$($(2)_OUT)/$$($(2)_VIEWS_SOURCE).odb $$($(2)_DIR)/stamps/views $(ROOT)/flow/lib/abstract.tcl
	mkdir -p $$(@D)
	$$(foreach corner,slow typical fast,$$(call orfs_run,$(1),$(3),abstract.tcl,7_abstract_$$(corner),\
	  CORNERS=$$(corner) ABSTRACT_ODB=$$($(2)_VIEWS_SOURCE).odb VIEWS_DIR=$$(@D)) &&) true

# The run notes stay.
clean-$(2):
	rm -rf $$(addprefix $$($(2)_DIR)/,results logs reports objects stamps views)
endef

# -----------------------------------------------------------------------------
# Tile and engine
# -----------------------------------------------------------------------------

$(eval $(call level,$(TILE),tile,$(TILE_SDC),\
  $(ROOT)/rtl/gemm_pkg.sv $(wildcard $(ROOT)/rtl/lib/*.sv $(ROOT)/rtl/tile/*.sv),,\
  $(ROOT)/flow/$(TILE)/pdn.tcl,\
  $(ROOT)/flow/$(TILE)/pins.tcl,,\
  $(ROOT)/flow/lib/clock_balance.tcl,,,\
  $(addprefix $(ROOT)/flow/lib/,eco.tcl eco_extract.tcl)))

# The tile's views stand in for the tile from the netlist step on. Its
# abstract enters the stages up to placement, and its timing views enter the
# floorplan and every stage after it: global placement is timing-driven.
$(eval $(call level,$(ENGINE),engine,$(ENGINE_SDC),\
  $(ROOT)/rtl/gemm_pkg.sv $(wildcard $(ROOT)/rtl/*/*.sv),$(ROOT)/flow/$(ENGINE)/tile_blackbox.tcl,\
  $(addprefix $(ROOT)/flow/$(ENGINE)/,floorplan.tcl geometry.tcl macros.tcl pdn.tcl),\
  $(ROOT)/flow/$(ENGINE)/pins.tcl,\
  $(BUILD)/$(TILE)/views/$(TILE).lef,\
  $(addprefix $(ROOT)/flow/$(ENGINE)/,tile_clock_off.tcl sram_clock_early.tcl tile_clock_tree.tcl ring_clock_root.tcl) \
  $(addprefix $(ROOT)/flow/lib/,clock_balance.tcl clock_far_sinks.tcl clock_far_retap.tcl clock_leaf_balance.tcl scan_reorder.tcl),\
  $(addprefix $(BUILD)/$(TILE)/views/$(TILE)_,slow.lib typical.lib fast.lib),\
  $(ROOT)/constraints/$(ENGINE)_tree.sdc,\
  $(addprefix $(ROOT)/flow/lib/,eco.tcl eco_extract.tcl)))

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# The tile through global placement with its checks, and the engine's Yosys
# netlist for the early sign-off check, which needs no tile views.
ci-flow: tile-checks engine-netlist

.PHONY: ci signoff handoff acceptance
ci:
	bash scripts/ci.sh

# The fault-injection workload on the RTL and on the final netlists, after
# the self-test of its own checks.
acceptance:
	python3 scripts/acceptance.py --self-test
	python3 scripts/acceptance.py

# Hand-off views of both levels from the final databases that sign-off
# judged, named by the run that built them (make handoff RUN=R40).
handoff:
	python3 scripts/handoff.py --run $(RUN) --build $(BUILD) --threads $(NUM_CORES)

# Both levels to GDS and views, the sign-off command on each, and the own
# checks; the list of next work goes to build/signoff/next_work.txt. With
# RECORD=1 the sign-off run of each level whose layout passed writes its
# figures to runs/signoff.csv, which is needed once after a change that
# moves them.
RECORD ?= 0

signoff:
	NUM_CORES=$(NUM_CORES) RECORD=$(RECORD) bash scripts/signoff.sh
