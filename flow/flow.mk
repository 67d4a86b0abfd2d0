# Layout flow

PNR ?= openroad -exit -no_init
PICTURE ?= env QT_QPA_PLATFORM=offscreen openroad -exit -no_init
FLOW_THREADS ?= $(if $(THREADS),$(THREADS),4)

TILE_NETLIST ?= build/synth/iq_tile/synth.v
TILE_SDC ?= constraints/iq_tile.func.sdc
TILE_BUILD ?= build/tile
TOP_NETLIST ?= build/synth/baroque_iq/synth.v
TOP_SDC ?= constraints/baroque_iq.func.sdc
TOP_BUILD ?= build/top
export FLOW_THREADS TILE_NETLIST TILE_SDC TILE_BUILD TOP_NETLIST TOP_SDC TOP_BUILD

FLOW_SHARED := flow/common.tcl flow/pins.tcl flow/report.tcl flow/scan_swap.tcl flow/scan_stitch.tcl
TILE_SETTINGS := flow/tile/settings.tcl $(FLOW_SHARED)
TOP_SETTINGS := flow/top/settings.tcl $(FLOW_SHARED)

.PHONY: tile-floorplan tile-global-place tile-place tile-abstract top-floorplan top-place layout-pictures layout-check FORCE
FORCE:

tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-global-place: $(TILE_BUILD)/global_place.odb
tile-place: $(TILE_BUILD)/place.odb
tile-abstract: $(TILE_BUILD)/iq_tile.lef
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb

# Record the content of a stage's inputs and the command that runs it. The file changes only when
# one of them does, so dates never trigger a rerun, and a database of another tool is never reused.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "command: $(PNR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Run one stage script and keep its log
define run_stage
	$(PNR) $(1) > $(@D)/$(basename $(notdir $(1))).log 2>&1 || (tail -20 $(@D)/$(basename $(notdir $(1))).log; exit 1)
	@grep -E "^(utilization|worst slack|tns|path slack|scan chain|scan:|pins:|core |netlist:|die |tile |spine |saved)" $(@D)/$(basename $(notdir $(1))).log || true
endef

# Tile stages
$(TILE_BUILD)/floorplan.inputs: $(TILE_NETLIST) $(TILE_SDC) flow/tile/floorplan.tcl flow/tile/pins.tcl \
    flow/tile/pdn.tcl $(TILE_SETTINGS) FORCE
	$(record_inputs)

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.inputs
	$(call run_stage,flow/tile/floorplan.tcl)

$(TILE_BUILD)/global_place.inputs: $(TILE_BUILD)/floorplan.odb flow/tile/global_place.tcl $(TILE_SETTINGS) FORCE
	$(record_inputs)

$(TILE_BUILD)/global_place.odb: $(TILE_BUILD)/global_place.inputs
	$(call run_stage,flow/tile/global_place.tcl)

$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/global_place.odb flow/tile/place.tcl $(TILE_SETTINGS) FORCE
	$(record_inputs)

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.inputs
	$(call run_stage,flow/tile/place.tcl)

$(TILE_BUILD)/abstract.inputs: $(TILE_BUILD)/place.odb flow/tile/abstract.tcl $(TILE_SETTINGS) FORCE
	$(record_inputs)

$(TILE_BUILD)/iq_tile.lef: $(TILE_BUILD)/abstract.inputs
	$(call run_stage,flow/tile/abstract.tcl)

# Block stages
$(TOP_BUILD)/floorplan.inputs: $(TOP_NETLIST) $(TOP_SDC) $(TILE_BUILD)/iq_tile.lef $(TILE_BUILD)/iq_tile_ss.lib \
    flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl $(TOP_SETTINGS) FORCE
	$(record_inputs)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call run_stage,flow/top/floorplan.tcl)

$(TOP_BUILD)/global_place.inputs: $(TOP_BUILD)/floorplan.odb flow/top/global_place.tcl $(TOP_SETTINGS) FORCE
	$(record_inputs)

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/global_place.inputs
	$(call run_stage,flow/top/global_place.tcl)

$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/global_place.odb flow/top/place.tcl $(TOP_SETTINGS) FORCE
	$(record_inputs)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	$(call run_stage,flow/top/place.tcl)

# Pictures of the placed levels
layout-pictures: runs/iq_tile_place.png runs/baroque_iq_place.png

runs/iq_tile_place.png: $(TILE_BUILD)/place.odb flow/picture.tcl
	PICTURE_DEF=$(TILE_BUILD)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=400 $(PICTURE) flow/picture.tcl > $(TILE_BUILD)/picture.log 2>&1

runs/baroque_iq_place.png: $(TOP_BUILD)/place.odb flow/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=1200 PICTURE_LEFS=$(TILE_BUILD)/iq_tile.lef $(PICTURE) flow/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# Floorplan, scan and layer targets of both placed levels
layout-check: $(TILE_BUILD)/place.odb $(TOP_BUILD)/place.odb
	python3 scripts/check_targets.py tile $(TILE_BUILD)/place.def
	python3 scripts/check_targets.py top $(TOP_BUILD)/place.def
	python3 scripts/vt_mix.py $(TILE_BUILD)/place.def $(TOP_BUILD)/place.def
