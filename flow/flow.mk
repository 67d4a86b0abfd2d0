# Layout flow

PNR ?= openroad -exit -no_init
PICTURE ?= env QT_QPA_PLATFORM=offscreen openroad -exit -no_init
KLAYOUT ?= klayout
# Layout runs repeat exactly only at one thread count, so it is fixed here
FLOW_THREADS := 8

TILE_NETLIST ?= build/synth/iq_tile/synth.v
TILE_SDC ?= constraints/iq_tile.func.sdc
TILE_SHIFT_SDC ?= constraints/iq_tile.shift.sdc
TILE_BUILD ?= build/tile
TOP_NETLIST ?= build/synth/baroque_iq/synth.v
TOP_SDC ?= constraints/baroque_iq.func.sdc
TOP_BUILD ?= build/top
export FLOW_THREADS TILE_NETLIST TILE_SDC TILE_SHIFT_SDC TILE_BUILD TOP_NETLIST TOP_SDC TOP_BUILD

FLOW_SHARED := flow/common.tcl flow/pins.tcl flow/report.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl
TILE_SETTINGS := flow/tile/settings.tcl $(FLOW_SHARED)
TILE_CLOSING := flow/closing.tcl flow/tile/closure_settings.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) constraints/iq_tile.ports.sdc
TOP_SETTINGS := flow/top/settings.tcl $(FLOW_SHARED)
TOP_CLOSING := flow/closing.tcl flow/top/closure_settings.tcl flow/top/closing.tcl
TILE_SLOW_VIEWS := $(TILE_BUILD)/iq_tile.lef $(TILE_BUILD)/iq_tile_ss.lib
TILE_VIEWS := $(TILE_SLOW_VIEWS) $(TILE_BUILD)/iq_tile_ff.lib

.PHONY: tile-floorplan tile-global-place tile-place tile-cts tile-route tile-eco tile-gds tile-views tile-abstract tile-report \
    tile-final top-floorplan top-place top-cts top-route top-eco top-gds top-views top-report top-picture top-final layout-pictures runs-pictures \
    layout-check bump-sources FORCE
FORCE:

tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-global-place: $(TILE_BUILD)/global_place.odb
tile-place: $(TILE_BUILD)/place.odb
tile-cts: $(TILE_BUILD)/cts.odb
tile-route: $(TILE_BUILD)/route.odb
tile-eco: $(TILE_BUILD)/final.odb
tile-gds: $(TILE_BUILD)/final.gds
tile-views: $(TILE_BUILD)/iq_tile.lef
tile-abstract: tile-views
tile-report: $(TILE_BUILD)/reports/final_summary.txt
tile-final: tile-gds tile-views tile-report
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-report: $(TOP_BUILD)/reports/final_summary.txt
top-picture: $(TOP_BUILD)/route.png
top-views: $(TOP_BUILD)/baroque_iq.lef
top-final: top-gds top-report top-views $(TOP_BUILD)/bumps.toml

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
	@grep -E "^(utilization|worst slack|tns|path slack|scan chain|scan:|pins:|ports:|core |netlist:|die |tile |spine |saved|scan_en|global route|router|parasitics|func |shift |setup |hold |clock |cells:|vt mix|eco:|antenna:)" \
	  $(@D)/$(basename $(notdir $(1))).log || true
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

$(TILE_BUILD)/cts.inputs: $(TILE_BUILD)/place.odb flow/tile/cts.tcl $(TILE_SETTINGS) $(TILE_CLOSING) FORCE
	$(record_inputs)

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.inputs
	$(call run_stage,flow/tile/cts.tcl)

$(TILE_BUILD)/route.inputs: $(TILE_BUILD)/cts.odb flow/tile/route.tcl $(TILE_SETTINGS) $(TILE_CLOSING) FORCE
	$(record_inputs)

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.inputs
	$(call run_stage,flow/tile/route.tcl)

# Repair on the extracted wires, the stage through which every later fix lands
$(TILE_BUILD)/eco.inputs: $(TILE_BUILD)/route.odb flow/tile/eco.tcl $(TILE_SETTINGS) $(TILE_CLOSING) FORCE
	$(record_inputs)

$(TILE_BUILD)/final.odb: $(TILE_BUILD)/eco.inputs
	$(call run_stage,flow/tile/eco.tcl)

$(TILE_BUILD)/gds.inputs: $(TILE_BUILD)/final.odb flow/gds.py FORCE
	$(record_inputs)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/gds.inputs
	$(KLAYOUT) -zz -rd def_file=$(TILE_BUILD)/final.def -rd gds_file=$@ -rd design=iq_tile -r flow/gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep "^gds:" $(@D)/gds.log

# One session for each corner, since a view written with several corners loaded takes the slow clock-to-output
$(TILE_BUILD)/views.inputs: $(TILE_BUILD)/final.odb flow/tile/views.tcl $(TILE_SETTINGS) $(TILE_CLOSING) FORCE
	$(record_inputs)

$(TILE_BUILD)/iq_tile.lef: $(TILE_BUILD)/views.inputs
	@for corner in slow typical fast; do \
	  echo "VIEW_CORNER=$$corner $(PNR) flow/tile/views.tcl"; \
	  VIEW_CORNER=$$corner $(PNR) flow/tile/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	  grep -E "^(worst slack|saved)" $(@D)/views_$$corner.log; \
	done

$(TILE_BUILD)/iq_tile_ss.lib $(TILE_BUILD)/iq_tile_tt.lib $(TILE_BUILD)/iq_tile_ff.lib: $(TILE_BUILD)/iq_tile.lef ;

$(TILE_BUILD)/report.inputs: $(TILE_BUILD)/final.odb flow/tile/final_report.tcl scripts/vt_mix.py $(TILE_SETTINGS) \
    $(TILE_CLOSING) FORCE
	$(record_inputs)

$(TILE_BUILD)/reports/final_summary.txt: $(TILE_BUILD)/report.inputs
	$(call run_stage,flow/tile/final_report.tcl)

# Block stages
$(TOP_BUILD)/floorplan.inputs: $(TOP_NETLIST) $(TOP_SDC) $(TILE_SLOW_VIEWS) flow/top/floorplan.tcl flow/top/pins.tcl \
    flow/top/pdn.tcl $(TOP_SETTINGS) FORCE
	$(record_inputs)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call run_stage,flow/top/floorplan.tcl)

$(TOP_BUILD)/global_place.inputs: $(TOP_BUILD)/floorplan.odb $(TILE_SLOW_VIEWS) flow/top/global_place.tcl \
    $(TOP_SETTINGS) FORCE
	$(record_inputs)

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/global_place.inputs
	$(call run_stage,flow/top/global_place.tcl)

$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/global_place.odb $(TILE_SLOW_VIEWS) flow/top/place.tcl $(TOP_SETTINGS) FORCE
	$(record_inputs)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	$(call run_stage,flow/top/place.tcl)

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/place.odb $(TILE_VIEWS) flow/top/cts.tcl $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(call run_stage,flow/top/cts.tcl)

# Capture and shift get a repair session each, since constraints can't be unloaded
$(TOP_BUILD)/capture.inputs: $(TOP_BUILD)/cts.odb $(TILE_VIEWS) flow/top/test_modes.tcl \
    constraints/baroque_iq.capture.sdc $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(TOP_BUILD)/capture.odb: $(TOP_BUILD)/capture.inputs
	TEST_MODE=capture $(PNR) flow/top/test_modes.tcl > $(@D)/capture.log 2>&1 || (tail -20 $(@D)/capture.log; exit 1)
	@grep -E "^(capture|saved)" $(@D)/capture.log

$(TOP_BUILD)/shift.inputs: $(TOP_BUILD)/capture.odb $(TILE_VIEWS) flow/top/test_modes.tcl constraints/baroque_iq.shift.sdc \
    $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(TOP_BUILD)/shift.odb: $(TOP_BUILD)/shift.inputs
	TEST_MODE=shift $(PNR) flow/top/test_modes.tcl > $(@D)/shift.log 2>&1 || (tail -20 $(@D)/shift.log; exit 1)
	@grep -E "^(shift|saved)" $(@D)/shift.log

$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/shift.odb $(TILE_VIEWS) flow/top/route.tcl $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs
	$(call run_stage,flow/top/route.tcl)

# Hold in shift on the extracted wires, in a session of its own
$(TOP_BUILD)/shift_eco.inputs: $(TOP_BUILD)/route.odb $(TILE_VIEWS) flow/top/shift_eco.tcl constraints/baroque_iq.shift.sdc \
    $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(TOP_BUILD)/shift_eco.odb: $(TOP_BUILD)/shift_eco.inputs
	$(call run_stage,flow/top/shift_eco.tcl)

# Repair on the extracted wires, the stage through which every later fix lands
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/shift_eco.odb $(TILE_VIEWS) flow/top/eco.tcl $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.inputs
	$(call run_stage,flow/top/eco.tcl)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.odb ;

# The SRAM model has no layout, so its cell stays empty in the GDS
$(TOP_BUILD)/gds.inputs: $(TOP_BUILD)/final.def $(TILE_BUILD)/iq_tile.lef $(TILE_BUILD)/final.gds flow/top/gds.py FORCE
	$(record_inputs)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs
	$(KLAYOUT) -zz -rd def_file=$(TOP_BUILD)/final.def -rd gds_file=$@ -rd design=baroque_iq \
	  -rd macro_lefs="$(TILE_BUILD)/iq_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef" \
	  -rd macro_gds=$(TILE_BUILD)/final.gds -rd allow_empty="fake*" -r flow/top/gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep "^gds:" $(@D)/gds.log

# Feed points of the drop analysis under the bumps; bump-sources renews the committed copy
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $(TOP_BUILD)/final.def $(TOP_BUILD) $@

bump-sources: $(TOP_BUILD)/bumps.toml
	cp $< signoff/baroque_iq.bumps.toml

# One session for each corner, as for the tile
$(TOP_BUILD)/views.inputs: $(TOP_BUILD)/final.odb $(TILE_VIEWS) $(TILE_BUILD)/iq_tile_tt.lib flow/top/views.tcl \
    $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(TOP_BUILD)/baroque_iq.lef: $(TOP_BUILD)/views.inputs
	@for corner in slow typical fast; do \
	  echo "VIEW_CORNER=$$corner $(PNR) flow/top/views.tcl"; \
	  VIEW_CORNER=$$corner $(PNR) flow/top/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	  grep -E "^(worst slack|saved)" $(@D)/views_$$corner.log; \
	done

$(TOP_BUILD)/baroque_iq_ss.lib $(TOP_BUILD)/baroque_iq_tt.lib $(TOP_BUILD)/baroque_iq_ff.lib: $(TOP_BUILD)/baroque_iq.lef ;

$(TOP_BUILD)/report.inputs: $(TOP_BUILD)/final.odb $(TILE_VIEWS) flow/top/final_report.tcl scripts/vt_mix.py \
    $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(TOP_BUILD)/reports/final_summary.txt: $(TOP_BUILD)/report.inputs
	$(call run_stage,flow/top/final_report.tcl)

$(TOP_BUILD)/route.png: $(TOP_BUILD)/final.odb flow/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 PICTURE_LEFS=$(TILE_BUILD)/iq_tile.lef \
	  $(PICTURE) flow/picture.tcl > $(TOP_BUILD)/route_picture.log 2>&1

# Pictures of the placed levels, the routed block and the block's floorplan, written into the build
# runs-pictures copies them into runs/, so that a build never changes the checkout.
PICTURES := $(BUILD)/pictures
PICTURE_LEF_FILES := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
PICTURE_NAMES := iq_tile_place baroque_iq_place baroque_iq_route baroque_iq_floorplan iq_tile_floorplan

layout-pictures: $(addprefix $(PICTURES)/,$(addsuffix .png,$(PICTURE_NAMES)))

runs-pictures: layout-pictures
	cp $(addprefix $(PICTURES)/,$(addsuffix .png,$(PICTURE_NAMES))) runs/

$(PICTURES)/baroque_iq_route.png: $(TOP_BUILD)/final.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$(TOP_BUILD)/route_small.png PICTURE_WIDTH=1000 \
	  PICTURE_LEFS=$(TILE_BUILD)/iq_tile.lef $(PICTURE) flow/picture.tcl > $(TOP_BUILD)/route_picture.log 2>&1
	convert $(TOP_BUILD)/route_small.png -colors 32 PNG8:$@

$(PICTURES)/iq_tile_place.png: $(TILE_BUILD)/place.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(TILE_BUILD)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=400 $(PICTURE) flow/picture.tcl > $(TILE_BUILD)/picture.log 2>&1

$(PICTURES)/baroque_iq_place.png: $(TOP_BUILD)/place.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=1200 PICTURE_LEFS=$(TILE_BUILD)/iq_tile.lef $(PICTURE) flow/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

$(PICTURES)/baroque_iq_floorplan.png: $(TOP_BUILD)/final.def $(TILE_BUILD)/iq_tile.lef flow/floorplan_picture.py
	@mkdir -p $(@D)
	python3 flow/floorplan_picture.py $(TOP_BUILD)/final.def $@ --highlight spare_ \
	  $(addprefix --lef ,$(PICTURE_LEF_FILES) $(TILE_BUILD)/iq_tile.lef)

# The tile's floorplan, with its spare groups in red
$(PICTURES)/iq_tile_floorplan.png: $(TILE_BUILD)/final.def flow/floorplan_picture.py
	@mkdir -p $(@D)
	python3 flow/floorplan_picture.py $(TILE_BUILD)/final.def $@ --highlight spare_ $(addprefix --lef ,$(PICTURE_LEF_FILES))

# Floorplan, scan and layer targets of both placed levels, and the spare targets again on the routed ones
layout-check: $(TILE_BUILD)/place.odb $(TOP_BUILD)/place.odb $(TILE_BUILD)/final.odb $(TOP_BUILD)/final.odb
	python3 scripts/check_targets.py tile $(TILE_BUILD)/place.def
	python3 scripts/check_targets.py top $(TOP_BUILD)/place.def
	python3 scripts/check_targets.py tile $(TILE_BUILD)/final.def --spares-only
	python3 scripts/check_targets.py top $(TOP_BUILD)/final.def --spares-only
	python3 scripts/vt_mix.py $(TILE_BUILD)/place.def $(TOP_BUILD)/place.def
