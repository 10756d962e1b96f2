# =============================================================================
# Makefile : models and the physical flow of tile and engine
# =============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
NUM_CORES ?= 4

TILE        := gemm_tile
ENGINE      := gemm_engine
TILE_DIR    := $(BUILD)/$(TILE)
ENGINE_DIR  := $(BUILD)/$(ENGINE)
TILE_SDC    ?= $(ROOT)/constraints/$(TILE)_flow.sdc
ENGINE_SDC  ?= $(ROOT)/constraints/$(ENGINE)_flow.sdc

.PHONY: all model tile engine ci-flow FORCE
.PHONY: tile-synth tile-floorplan tile-place tile-checks tile-repair tile-abstract
.PHONY: engine-netlist engine-synth engine-floorplan engine-place engine-repair
.PHONY: clean-tile clean-engine

all: tile engine

model:
	$(MAKE) -C murphi

# -----------------------------------------------------------------------------
# ORFS
# -----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin, RVT is loaded only for the port drivers of
# the constraints, and SLVT is kept out of synthesis so that only timing
# repair brings it in.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* *_ASAP7_75t_R
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# level, constraints, barred cells
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(2) DONT_USE_CELLS='$(3)'

# level, constraints, script, log name, extra variables
orfs_run = $(call orfs,$(1),$(2),$(DONT_USE)) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) $(5)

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
# Tile
# -----------------------------------------------------------------------------

TILE_CONFIG := $(ROOT)/flow/$(TILE)/config.mk
TILE_RTL    := $(ROOT)/rtl/gemm_pkg.sv $(wildcard $(ROOT)/rtl/lib/*.sv $(ROOT)/rtl/tile/*.sv)
TILE_OUT    := $(TILE_DIR)/results

# ORFS reads a copy of the constraints from the results folder, so the files
# that the flow constraints source go there too.
TILE_SDC_ALL := $(TILE_SDC) $(wildcard $(dir $(TILE_SDC))$(TILE)_common.sdc)

$(eval $(call stamp,$(TILE_DIR)/stamps/synth,$(call inputs_hash,$(TILE_CONFIG),Floorplan,$(TILE_RTL))))
$(eval $(call stamp,$(TILE_DIR)/stamps/floorplan,$(call inputs_hash,$(TILE_CONFIG),Placement,\
  $(TILE_SDC_ALL) $(ROOT)/flow/lib/netlist.tcl $(ROOT)/flow/lib/scan_swap.tcl $(ROOT)/flow/lib/parasitics.tcl $(ROOT)/flow/$(TILE)/pdn.tcl)))
$(eval $(call stamp,$(TILE_DIR)/stamps/place,$(call inputs_hash,$(TILE_CONFIG),End,\
  $(ROOT)/flow/lib/scan_stitch.tcl $(ROOT)/flow/lib/supplies.tcl $(ROOT)/flow/$(TILE)/pins.tcl)))

tile: tile-repair tile-abstract
tile-synth: $(TILE_OUT)/1_synth.odb
tile-floorplan: $(TILE_OUT)/2_floorplan.odb
tile-place: $(TILE_OUT)/3_place.odb
tile-checks: $(TILE_DIR)/reports/placed_checks.rpt
tile-repair: $(TILE_DIR)/reports/placement_timing.rpt $(TILE_DIR)/reports/placed.png
tile-abstract: $(TILE_DIR)/views/$(TILE).lef

$(TILE_OUT)/1_synth.odb: $(TILE_DIR)/stamps/synth
	mkdir -p $(TILE_OUT) && cp $(TILE_SDC_ALL) $(TILE_OUT)/
	$(call orfs,$(TILE),$(TILE_SDC),$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys
	$(call orfs_run,$(TILE),$(TILE_SDC),$(ROOT)/flow/lib/netlist.tcl,1_synth)
	$(call orfs_run,$(TILE),$(TILE_SDC),$(ROOT)/flow/lib/report_cells.tcl,1_3_cells)

$(TILE_OUT)/2_floorplan.odb: $(TILE_OUT)/1_synth.odb $(TILE_DIR)/stamps/floorplan
	cp $(TILE_SDC_ALL) $(TILE_OUT)/ && cp $(TILE_SDC) $(TILE_OUT)/1_2_yosys.sdc
	$(call orfs_run,$(TILE),$(TILE_SDC),$(ROOT)/flow/lib/netlist.tcl,1_synth)
	$(call orfs,$(TILE),$(TILE_SDC),$(DONT_USE)) do-floorplan

$(TILE_OUT)/3_3_place_gp.odb: $(TILE_OUT)/2_floorplan.odb $(TILE_DIR)/stamps/place
	$(call orfs,$(TILE),$(TILE_SDC),$(DONT_USE)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_DIR)/reports/placed_checks.rpt: $(TILE_OUT)/3_3_place_gp.odb $(ROOT)/flow/lib/check_placed.tcl
	$(call orfs_run,$(TILE),$(TILE_SDC),$(ROOT)/flow/lib/check_placed.tcl,3_3_checks,CHECK_ODB=3_3_place_gp.odb)

$(TILE_OUT)/3_place.odb: $(TILE_OUT)/3_3_place_gp.odb
	$(call orfs,$(TILE),$(TILE_SDC),$(DONT_USE)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_OUT)/3_6_place_repair_timing.odb: $(TILE_OUT)/3_place.odb
	$(call orfs,$(TILE),$(TILE_SDC),$(DONT_USE)) do-3_6_place_repair_timing

$(TILE_DIR)/reports/placement_timing.rpt: $(TILE_OUT)/3_6_place_repair_timing.odb $(ROOT)/flow/lib/report_placement.tcl
	$(call orfs_run,$(TILE),$(TILE_SDC),$(ROOT)/flow/lib/report_placement.tcl,3_7_report,REPORT_ODB=3_6_place_repair_timing.odb)

$(TILE_DIR)/reports/placed.png: $(TILE_OUT)/3_6_place_repair_timing.odb $(ROOT)/flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs_run,$(TILE),$(TILE_SDC),$(ROOT)/flow/lib/picture.tcl,3_8_picture,\
	  PICTURE_ODB=3_6_place_repair_timing.odb OR_ARGS=-gui)

# One session a corner, each with one corner's Liberty alone.
$(TILE_DIR)/views/$(TILE).lef: $(TILE_OUT)/3_6_place_repair_timing.odb $(ROOT)/flow/lib/abstract.tcl
	mkdir -p $(@D)
	$(call orfs_run,$(TILE),$(TILE_SDC),$(ROOT)/flow/lib/abstract.tcl,4_abstract_slow,\
	  CORNERS=slow ABSTRACT_ODB=3_6_place_repair_timing.odb VIEWS_DIR=$(@D))
	$(call orfs_run,$(TILE),$(TILE_SDC),$(ROOT)/flow/lib/abstract.tcl,4_abstract_fast,\
	  CORNERS=fast ABSTRACT_ODB=3_6_place_repair_timing.odb VIEWS_DIR=$(@D))

clean-tile:
	rm -rf $(TILE_DIR)

# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

ENGINE_CONFIG := $(ROOT)/flow/$(ENGINE)/config.mk
ENGINE_RTL    := $(ROOT)/rtl/gemm_pkg.sv $(wildcard $(ROOT)/rtl/*/*.sv)
ENGINE_OUT    := $(ENGINE_DIR)/results
ENGINE_SDC_ALL := $(ENGINE_SDC) $(wildcard $(dir $(ENGINE_SDC))$(ENGINE)_common.sdc)

$(eval $(call stamp,$(ENGINE_DIR)/stamps/synth,$(call inputs_hash,$(ENGINE_CONFIG),Floorplan,\
  $(ENGINE_RTL) $(ROOT)/flow/$(ENGINE)/tile_blackbox.tcl)))

$(eval $(call stamp,$(ENGINE_DIR)/stamps/floorplan,$(call inputs_hash,$(ENGINE_CONFIG),Placement,\
  $(ENGINE_SDC_ALL) $(ROOT)/flow/lib/netlist.tcl $(ROOT)/flow/lib/scan_swap.tcl $(ROOT)/flow/lib/parasitics.tcl \
  $(addprefix $(ROOT)/flow/$(ENGINE)/,floorplan.tcl geometry.tcl macros.tcl pdn.tcl))))
$(eval $(call stamp,$(ENGINE_DIR)/stamps/place,$(call inputs_hash,$(ENGINE_CONFIG),End,\
  $(ROOT)/flow/lib/scan_stitch.tcl $(ROOT)/flow/lib/supplies.tcl $(ROOT)/flow/$(ENGINE)/pins.tcl)))

TILE_VIEWS := $(TILE_DIR)/views/$(TILE).lef

engine-netlist: $(ENGINE_OUT)/1_2_yosys.v
engine-synth: $(ENGINE_OUT)/1_synth.odb
engine-floorplan: $(ENGINE_OUT)/2_floorplan.odb
engine-place: $(ENGINE_OUT)/3_place.odb
engine-repair: $(ENGINE_DIR)/reports/placement_timing.rpt $(ENGINE_DIR)/reports/placed.png
engine: engine-repair

# The netlist alone needs no tile views, so CI stops here.
$(ENGINE_OUT)/1_2_yosys.v: $(ENGINE_DIR)/stamps/synth
	mkdir -p $(ENGINE_OUT) && cp $(ENGINE_SDC_ALL) $(ENGINE_OUT)/
	$(call orfs,$(ENGINE),$(ENGINE_SDC),$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys

$(ENGINE_OUT)/1_synth.odb: $(ENGINE_OUT)/1_2_yosys.v
	$(call orfs_run,$(ENGINE),$(ENGINE_SDC),$(ROOT)/flow/lib/netlist.tcl,1_synth)
	$(call orfs_run,$(ENGINE),$(ENGINE_SDC),$(ROOT)/flow/lib/report_cells.tcl,1_3_cells)

# The tile's views stand in for the tile from the floorplan on.
$(ENGINE_OUT)/2_floorplan.odb: $(ENGINE_OUT)/1_synth.odb $(ENGINE_DIR)/stamps/floorplan $(TILE_VIEWS)
	cp $(ENGINE_SDC_ALL) $(ENGINE_OUT)/ && cp $(ENGINE_SDC) $(ENGINE_OUT)/1_2_yosys.sdc
	$(call orfs_run,$(ENGINE),$(ENGINE_SDC),$(ROOT)/flow/lib/netlist.tcl,1_synth)
	$(call orfs,$(ENGINE),$(ENGINE_SDC),$(DONT_USE)) do-floorplan

$(ENGINE_OUT)/3_place.odb: $(ENGINE_OUT)/2_floorplan.odb $(ENGINE_DIR)/stamps/place
	$(call orfs,$(ENGINE),$(ENGINE_SDC),$(DONT_USE)) do-place

$(ENGINE_OUT)/3_6_place_repair_timing.odb: $(ENGINE_OUT)/3_place.odb
	$(call orfs,$(ENGINE),$(ENGINE_SDC),$(DONT_USE)) do-3_6_place_repair_timing

$(ENGINE_DIR)/reports/placement_timing.rpt: $(ENGINE_OUT)/3_6_place_repair_timing.odb $(ROOT)/flow/lib/report_placement.tcl
	$(call orfs_run,$(ENGINE),$(ENGINE_SDC),$(ROOT)/flow/lib/report_placement.tcl,3_7_report,REPORT_ODB=3_6_place_repair_timing.odb)

$(ENGINE_DIR)/reports/placed.png: $(ENGINE_OUT)/3_6_place_repair_timing.odb $(ROOT)/flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs_run,$(ENGINE),$(ENGINE_SDC),$(ROOT)/flow/lib/picture.tcl,3_8_picture,\
	  PICTURE_ODB=3_6_place_repair_timing.odb OR_ARGS=-gui)

clean-engine:
	rm -rf $(ENGINE_DIR)

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# The tile through global placement with its checks, and the engine's netlist
# for the early sign-off check.
ci-flow: tile-checks engine-netlist

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh
