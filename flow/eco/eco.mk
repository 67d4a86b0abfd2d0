# Metal-only ECO on the released block, made with its spare cells

ECO_PATCH   ?= eco/error_overflow.patch
ECO_SRC     := $(ECO_BUILD)/src
ECO_TOP     := $(ECO_BUILD)/top
ECO_SYNTH   := $(ECO_SYNTH_DIR)/baroque_iq
ECO_CHECKS  := $(ECO_BUILD)/checks
ECO_RELEASE := $(TOP_BUILD)/final.odb
ECO_LEFS    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef) $(TILE_BUILD)/iq_tile.lef
ECO_LIBERTY := $(foreach flavour,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*))

.PHONY: eco-sources eco-synth eco-plan eco-route eco-final eco-views eco-gds eco-report eco-timing

eco-sources: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)/synth.v
eco-plan: $(ECO_BUILD)/plan.tcl
eco-route: $(ECO_TOP)/final.odb
eco-gds: $(ECO_TOP)/final.gds
eco-views: $(ECO_TOP)/baroque_iq.lef
eco-report: $(ECO_TOP)/reports/final_summary.txt
# The sign-off of the ECO reads the patched copy and its synthesis besides the layout
eco-final: eco-sources eco-synth eco-gds eco-views eco-report $(ECO_TOP)/bumps.toml

# Copy the frozen sources and patch the copy
$(ECO_BUILD)/sources.inputs: $(ECO_PATCH) flow/eco/copy_sources.py design.json $(RTL_COMMON) $(RTL_TILE) $(RTL_SPINE) \
    $(wildcard tb/*) $(MODELS) $(wildcard constraints/*.sdc) FORCE
	$(record_inputs)

$(ECO_SRC)/design.json: $(ECO_BUILD)/sources.inputs
	python3 flow/eco/copy_sources.py $(ECO_PATCH) $(ECO_SRC)

# The released netlist and DEF come with the released database
$(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb ;

# Find the nets to tap in the released netlist and check the planned gates
$(ECO_BUILD)/plan.inputs: $(TOP_BUILD)/final.v flow/eco/spare_plan.py flow/eco/patch_netlist.py FORCE
	$(record_inputs)

$(ECO_BUILD)/plan.tcl: $(ECO_BUILD)/plan.inputs
	python3 flow/eco/spare_plan.py --netlist $(TOP_BUILD)/final.v $(addprefix --lef ,$(ECO_LEFS)) \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --tcl $@ --summary $(ECO_BUILD)/plan.json > $(ECO_BUILD)/plan.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/plan.log; exit 1)
	@cat $(ECO_BUILD)/plan.log

# Rewire the spares and route the touched nets on the released database
$(ECO_TOP)/spare.inputs: $(ECO_BUILD)/plan.tcl $(ECO_RELEASE) $(TILE_VIEWS) flow/eco/spare_eco.tcl \
    $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(ECO_TOP)/final.odb: $(ECO_TOP)/spare.inputs
	TOP_BUILD=$(ECO_TOP) ECO_RELEASE_DB=$(ECO_RELEASE) ECO_PLAN=$(ECO_BUILD)/plan.tcl \
	  $(call run_stage,flow/eco/spare_eco.tcl)

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spares $(ECO_TOP)/eco_spares.txt \
    $(ECO_TOP)/eco_moves.txt $(ECO_TOP)/eco_registers.txt: $(ECO_TOP)/final.odb ;

# The released stages from here on: GDS, views, report and feed points
$(ECO_TOP)/gds.inputs: $(ECO_TOP)/final.def $(TILE_BUILD)/iq_tile.lef $(TILE_BUILD)/final.gds flow/top/gds.py FORCE
	$(record_inputs)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.inputs
	$(KLAYOUT) -zz -rd def_file=$(ECO_TOP)/final.def -rd gds_file=$@ -rd design=baroque_iq \
	  -rd macro_lefs="$(TILE_BUILD)/iq_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef" \
	  -rd macro_gds=$(TILE_BUILD)/final.gds -rd allow_empty="fake*" -r flow/top/gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep "^gds:" $(@D)/gds.log

$(TOP_BUILD)/bumps_VDD.csv $(TOP_BUILD)/bumps_VSS.csv: $(TOP_BUILD)/floorplan.odb ;

$(ECO_TOP)/bumps_%.csv: $(TOP_BUILD)/bumps_%.csv $(ECO_TOP)/final.def
	cp -p $< $@

$(ECO_TOP)/bumps.toml: $(ECO_TOP)/final.def $(ECO_TOP)/bumps_VDD.csv $(ECO_TOP)/bumps_VSS.csv scripts/bump_sources.py
	python3 scripts/bump_sources.py $(ECO_TOP)/final.def $(ECO_TOP) $@

$(ECO_TOP)/views.inputs: $(ECO_TOP)/final.odb $(TILE_VIEWS) $(TILE_BUILD)/iq_tile_tt.lib flow/top/views.tcl \
    $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(ECO_TOP)/baroque_iq.lef: $(ECO_TOP)/views.inputs
	@for corner in slow typical fast; do \
	  echo "VIEW_CORNER=$$corner $(PNR) flow/top/views.tcl"; \
	  TOP_BUILD=$(ECO_TOP) VIEW_CORNER=$$corner $(PNR) flow/top/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	  grep -E "^(worst slack|saved)" $(@D)/views_$$corner.log; \
	done

$(ECO_TOP)/baroque_iq_ss.lib $(ECO_TOP)/baroque_iq_tt.lib $(ECO_TOP)/baroque_iq_ff.lib: $(ECO_TOP)/baroque_iq.lef ;

$(ECO_TOP)/report.inputs: $(ECO_TOP)/final.odb $(ECO_TOP)/bumps.toml $(TILE_VIEWS) flow/top/final_report.tcl \
    scripts/vt_mix.py $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(ECO_TOP)/reports/final_summary.txt: $(ECO_TOP)/report.inputs
	TOP_BUILD=$(ECO_TOP) $(call run_stage,flow/top/final_report.tcl)

# Time the touched paths in each mode, on the released block and on the ECO's
ECO_MODES := func shift capture
ECO_TIMING := $(ECO_BUILD)/timing

$(ECO_TIMING)/summary.txt: $(ECO_TOP)/final.odb $(ECO_RELEASE) flow/eco/touched_timing.tcl $(TOP_SETTINGS) $(TOP_CLOSING)
	@mkdir -p $(@D)
	@for mode in $(ECO_MODES); do \
	  for side in release:$(TOP_BUILD) eco:$(ECO_TOP); do \
	    echo "timing of the touched paths: $$mode, $${side%%:*}"; \
	    TOP_BUILD=$${side#*:} TOP_SDC=constraints/baroque_iq.$$mode.sdc ECO_SPARES=$(ECO_TOP)/eco_spares.txt \
	      ECO_TIMING_OUT=$(@D)/$${side%%:*}.$$mode.txt $(PNR) flow/eco/touched_timing.tcl \
	      > $(@D)/$${side%%:*}.$$mode.log 2>&1 || { tail -20 $(@D)/$${side%%:*}.$$mode.log; exit 1; }; \
	  done; \
	done
	python3 flow/eco/timing_table.py $(@D) $(ECO_MODES) > $@
	@cat $@

eco-timing: $(ECO_TIMING)/summary.txt

# Sign-off of the ECO and the project's own checks on its layout
.PHONY: signoff-eco eco-checks eco-scan-sim eco-reset-sim eco-flat-timing eco-shift-ir eco-layout-check \
    eco-netlist-bench eco-netlist-mbist

signoff-eco:
	signoff run signoff/baroque_iq_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)

ECO_CHECK_STEPS := eco-scan-sim eco-reset-sim eco-flat-timing eco-shift-ir eco-layout-check eco-netlist-bench \
    eco-netlist-mbist eco-timing

eco-checks:
	$(MAKE) -k $(ECO_CHECK_STEPS)

eco-scan-sim:
	python3 scripts/scan_sim.py block --simulate $(SIMULATE) --netlist $(ECO_TOP)/final.v \
	  --tile-netlist $(TILE_BUILD)/final.v --out $(ECO_CHECKS)/scan/block

eco-reset-sim:
	python3 scripts/reset_sim.py --simulate $(SIMULATE) --rtl-root $(ECO_SRC) --netlist $(ECO_TOP)/final.v \
	  --tile-netlist $(TILE_BUILD)/final.v --out $(ECO_CHECKS)/reset

eco-flat-timing:
	python3 scripts/flat_timing.py --timer "$(FLAT_TIMER)" --level block --jobs $(FLAT_JOBS) --threads $(THREADS) \
	  --top-netlist $(ECO_TOP)/final.v --top-build $(ECO_TOP) --out $(ECO_CHECKS)/flat

eco-shift-ir: FLOW_THREADS = $(THREADS)
eco-shift-ir:
	python3 scripts/shift_ir.py --timer "$(PNR)" --threads $(THREADS) --tile-build $(TILE_BUILD) --top-build $(ECO_TOP) \
	  --tile-vcd $(CHECKS_DIR)/scan/tile/shift.vcd --block-vcd $(ECO_CHECKS)/scan/block/shift.vcd \
	  --work $(ECO_BUILD)/shift_ir --summary $(ECO_CHECKS)/shift_ir/summary.txt

eco-layout-check:
	python3 scripts/check_targets.py top $(ECO_TOP)/final.def --spares $(ECO_TOP)/final.spares \
	  --used $(ECO_TOP)/eco_spares.txt
	python3 scripts/vt_mix.py $(ECO_TOP)/final.def

eco-netlist-bench:
	THREADS=$(THREADS) python3 scripts/netlist_sim.py bench --simulate $(SIMULATE) --design $(ECO_SRC)/design.json \
	  --netlist $(ECO_TOP)/final.v --tile-netlist $(TILE_BUILD)/final.v --timeout $(NETLIST_SIM_WALL) \
	  --out $(ECO_CHECKS)/netlist/bench

eco-netlist-mbist:
	THREADS=$(THREADS) python3 scripts/netlist_sim.py mbist --simulate $(SIMULATE) --design $(ECO_SRC)/design.json \
	  --netlist $(ECO_TOP)/final.v --tile-netlist $(TILE_BUILD)/final.v --timeout $(NETLIST_SIM_WALL) \
	  --out $(ECO_CHECKS)/netlist/mbist

# The rewired spares in red and the wires of their nets by layer
PICTURE_NAMES += baroque_iq_eco_spares

layout-pictures: $(PICTURES)/baroque_iq_eco_spares.png

$(PICTURES)/baroque_iq_eco_spares.png: $(ECO_TOP)/final.def $(ECO_TOP)/eco_spares.txt flow/eco/spare_picture.py \
    flow/floorplan_picture.py
	@mkdir -p $(@D)
	python3 flow/eco/spare_picture.py $(ECO_TOP)/final.def $(ECO_TOP)/eco_spares.txt $(ECO_TOP)/eco_nets.txt $@ \
	  $(addprefix --lef ,$(PICTURE_LEF_FILES) $(TILE_BUILD)/iq_tile.lef)
