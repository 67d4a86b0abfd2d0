# Functional ECO on the released block

ECO_PATCH   ?= eco/dispatch_throttle.patch
ECO_SRC     := $(ECO_BUILD)/src
ECO_TOP     := $(ECO_BUILD)/top
ECO_SYNTH   := $(ECO_SYNTH_DIR)/baroque_iq
ECO_CHECKS  := $(ECO_BUILD)/checks
ECO_RELEASE := $(TOP_BUILD)/final.odb
ECO_LEFS    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef) $(TILE_BUILD)/iq_tile.lef
ECO_LIBERTY := $(foreach flavour,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*))
ECO_STAGE_ENV := TOP_BUILD=$(ECO_TOP) ECO_RELEASE_DB=$(ECO_RELEASE) ECO_EDITS=$(ECO_BUILD)/edits.tcl

.PHONY: eco-sources eco-synth eco-edits eco-route eco-final eco-views eco-gds eco-report

eco-sources: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)/synth.v
eco-edits: $(ECO_BUILD)/edits.tcl
eco-route: $(ECO_TOP)/route.odb
eco-gds: $(ECO_TOP)/final.gds
eco-views: $(ECO_TOP)/baroque_iq.lef
eco-report: $(ECO_TOP)/reports/final_summary.txt
eco-final: eco-gds eco-views eco-report $(ECO_TOP)/bumps.toml $(ECO_BUILD)/frozen.toml

# Copy the frozen sources and patch the copy
$(ECO_BUILD)/sources.inputs: $(ECO_PATCH) flow/eco/copy_sources.py design.json $(RTL_COMMON) $(RTL_TILE) $(RTL_SPINE) \
    $(wildcard tb/*) $(MODELS) $(wildcard constraints/*.sdc) FORCE
	$(record_inputs)

$(ECO_SRC)/design.json: $(ECO_BUILD)/sources.inputs
	python3 flow/eco/copy_sources.py $(ECO_PATCH) $(ECO_SRC)

# The released netlist comes with the released database
$(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb ;

# Find the changed cones and write the edits of the released database
$(ECO_BUILD)/edits.inputs: $(ECO_SYNTH)/synth.v $(SYNTH_DIR)/baroque_iq/synth.v $(TOP_BUILD)/final.v \
    flow/eco/patch_netlist.py FORCE
	$(record_inputs)

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/edits.inputs
	python3 flow/eco/patch_netlist.py --old $(SYNTH_DIR)/baroque_iq/synth.v --new $(ECO_SYNTH)/synth.v \
	  --routed $(TOP_BUILD)/final.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --tcl $@ --summary $(ECO_BUILD)/edits.json > $(ECO_BUILD)/edits.log 2>&1 || (tail -20 $(ECO_BUILD)/edits.log; exit 1)
	@grep -v "^eco: changed" $(ECO_BUILD)/edits.log

# The sign-off's frozen table, with the removed cells as its exceptions; eco-frozen-table renews the committed copy
$(ECO_BUILD)/frozen.toml: $(ECO_BUILD)/edits.tcl flow/eco/frozen_table.py
	python3 flow/eco/frozen_table.py $(ECO_BUILD)/edits.json $(TOP_BUILD)/final.def $@

.PHONY: eco-frozen-table

eco-frozen-table: $(ECO_BUILD)/frozen.toml
	cp $< signoff/baroque_iq_eco.frozen.toml

# Apply the edits, place the new cells among the held ones and route them
$(ECO_TOP)/functional.inputs: $(ECO_BUILD)/edits.tcl $(ECO_RELEASE) $(TILE_VIEWS) flow/eco/functional.tcl \
    $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(ECO_TOP)/functional.odb: $(ECO_TOP)/functional.inputs
	$(ECO_STAGE_ENV) $(call run_stage,flow/eco/functional.tcl)

# Repair the new logic in capture and then in shift, each in a session of its own
$(ECO_TOP)/capture.inputs: $(ECO_TOP)/functional.odb $(TILE_VIEWS) flow/eco/mode_repair.tcl \
    constraints/baroque_iq.capture.sdc $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(ECO_TOP)/capture_repair.odb: $(ECO_TOP)/capture.inputs
	TOP_BUILD=$(ECO_TOP) TEST_MODE=capture ECO_MODE_INPUT=functional ECO_MODE_OUTPUT=capture_repair \
	  $(PNR) flow/eco/mode_repair.tcl > $(@D)/capture_repair.log 2>&1 || (tail -20 $(@D)/capture_repair.log; exit 1)
	@grep -E "^(capture|eco:|global route|router|saved)" $(@D)/capture_repair.log

$(ECO_TOP)/shift.inputs: $(ECO_TOP)/capture_repair.odb $(TILE_VIEWS) flow/eco/mode_repair.tcl \
    constraints/baroque_iq.shift.sdc $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(ECO_TOP)/route.odb: $(ECO_TOP)/shift.inputs
	TOP_BUILD=$(ECO_TOP) TEST_MODE=shift ECO_MODE_INPUT=capture_repair ECO_MODE_OUTPUT=route \
	  $(PNR) flow/eco/mode_repair.tcl > $(@D)/shift_repair.log 2>&1 || (tail -20 $(@D)/shift_repair.log; exit 1)
	@grep -E "^(shift|eco:|global route|router|saved)" $(@D)/shift_repair.log

# The released stages from here on: repair on extracted wires, GDS, views and report
$(ECO_TOP)/eco.inputs: $(ECO_TOP)/route.odb $(TILE_VIEWS) flow/top/eco.tcl $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco.inputs
	$(ECO_STAGE_ENV) $(call run_stage,flow/top/eco.tcl)

$(ECO_TOP)/final.def $(ECO_TOP)/final.v: $(ECO_TOP)/final.odb ;

$(ECO_TOP)/gds.inputs: $(ECO_TOP)/final.def $(TILE_BUILD)/iq_tile.lef $(TILE_BUILD)/final.gds flow/top/gds.py FORCE
	$(record_inputs)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.inputs
	$(KLAYOUT) -zz -rd def_file=$(ECO_TOP)/final.def -rd gds_file=$@ -rd design=baroque_iq \
	  -rd macro_lefs="$(TILE_BUILD)/iq_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef" \
	  -rd macro_gds=$(TILE_BUILD)/final.gds -rd allow_empty="fake*" -r flow/top/gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep "^gds:" $(@D)/gds.log

# The ECO keeps the released grid and bumps, whose feed points the block's floorplan writes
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

# The report's drop analysis reads the feed points under the bumps
$(ECO_TOP)/report.inputs: $(ECO_TOP)/final.odb $(ECO_TOP)/bumps.toml $(TILE_VIEWS) flow/top/final_report.tcl \
    scripts/vt_mix.py $(TOP_SETTINGS) $(TOP_CLOSING) FORCE
	$(record_inputs)

$(ECO_TOP)/reports/final_summary.txt: $(ECO_TOP)/report.inputs
	$(ECO_STAGE_ENV) $(call run_stage,flow/top/final_report.tcl)

# Sign-off of the ECO and the project's own checks on its layout
.PHONY: signoff-eco eco-checks eco-scan-sim eco-reset-sim eco-flat-timing eco-shift-ir eco-layout-check \
    eco-netlist-bench eco-netlist-mbist

signoff-eco:
	signoff run signoff/baroque_iq_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)

ECO_CHECK_STEPS := eco-scan-sim eco-reset-sim eco-flat-timing eco-shift-ir eco-layout-check eco-netlist-bench \
    eco-netlist-mbist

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
	python3 scripts/check_targets.py top $(ECO_TOP)/final.def
	python3 scripts/vt_mix.py $(ECO_TOP)/final.def

eco-netlist-bench:
	THREADS=$(THREADS) python3 scripts/netlist_sim.py bench --simulate $(SIMULATE) --design $(ECO_SRC)/design.json \
	  --netlist $(ECO_TOP)/final.v --tile-netlist $(TILE_BUILD)/final.v --timeout $(NETLIST_SIM_WALL) \
	  --out $(ECO_CHECKS)/netlist/bench

eco-netlist-mbist:
	THREADS=$(THREADS) python3 scripts/netlist_sim.py mbist --simulate $(SIMULATE) --design $(ECO_SRC)/design.json \
	  --netlist $(ECO_TOP)/final.v --tile-netlist $(TILE_BUILD)/final.v --timeout $(NETLIST_SIM_WALL) \
	  --out $(ECO_CHECKS)/netlist/mbist
