# Baroque-IQ build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD   ?= build
THREADS ?= 4

# Installed flow, whose ASAP7 platform holds the kit's views
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LEVELS  := iq_tile baroque_iq
FUNCTION_TARGETS := $(addprefix function-,$(LEVELS))

RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_TILE   := $(sort $(wildcard rtl/tile/*.v))
RTL_SPINE  := $(sort $(wildcard rtl/spine/*.v))
MODELS     := models/fakeregfile_64x64.v

# Tool-specific commands live in tools/
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/netlist_sim.mk
-include model/model.mk

.PHONY: help lint ci ci-layout ci-equiv signoff-function $(FUNCTION_TARGETS) signoff-early check-targets handoff signoff \
    signoff-tile signoff-block clean

help:
	@echo "make ci          the test command: function checks, tile flow to global placement, equivalence, early checks, targets"
	@echo "make synth       synthesis of both levels"
	@echo "make tile-place  tile floorplan and placement"
	@echo "make top-place   block floorplan and placement"
	@echo "make model       Murphi models of the replay protocol"
	@echo "make signoff     every level from a clean checkout to GDS, then the full sign-off"
	@echo "make handoff     hand-off views"

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-TIMESCALEMOD scripts/lint.vlt \
	  --top-module baroque_iq $(RTL_COMMON) $(RTL_TILE) $(RTL_SPINE) $(MODELS) \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# Run the function checks at both levels
CI_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_THREADS ?= 6

signoff-function: $(FUNCTION_TARGETS)

$(FUNCTION_TARGETS): function-%:
	@echo "== function checks of $*"
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(FUNCTION_THREADS) --out $(BUILD)/signoff/$*.function

# Judge constraints and taps before routing
signoff-early: $(TILE_BUILD)/global_place.odb $(SYNTH_DIR)/baroque_iq/synth.v
	signoff run signoff/iq_tile.toml --early $(TILE_BUILD)/global_place.def -j $(THREADS)
	signoff run signoff/baroque_iq.toml --early $(SYNTH_DIR)/baroque_iq/synth.v -j $(THREADS) -D tile_views=$(EARLY_TILE_VIEWS)

# The block's early run takes the tile without views unless a routed tile is named here
EARLY_TILE_VIEWS ?= $(BUILD)/no_tile_views

# Hold the placed tile to the floorplan and scan targets
check-targets: $(TILE_BUILD)/global_place.odb
	python3 scripts/check_targets.py tile $(TILE_BUILD)/global_place.def
	python3 scripts/vt_mix.py $(TILE_BUILD)/global_place.def

# Prove the tile's last netlist equal to the RTL
ci-equiv: $(TILE_BUILD)/global_place.odb
	$(MAKE) equiv-tile EQUIV_TILE_NETLIST=$(TILE_BUILD)/global_place.v

# Place the tile and judge it and both levels' constraints, one step after another
ci-layout:
	$(MAKE) tile-global-place
	$(MAKE) check-targets
	$(MAKE) ci-equiv
	$(MAKE) signoff-early

# Run the function checks of both levels beside the layout steps, each with its own output
ci:
	$(MAKE) -j 4 --output-sync=target $(FUNCTION_TARGETS) ci-layout
	@echo "ci: all steps passed"

# Rebuild every level to GDS and run the full sign-off and the project's checks
# Each step runs even where an earlier one failed, and make then exits with an error
SIGNOFF_STEPS := signoff-tile signoff-block scan-sim reset-sim flat-timing shift-ir layout-check mutant-proofs \
    netlist-bench netlist-mbist

signoff: tile-final top-final layout-pictures
	$(MAKE) -k $(SIGNOFF_STEPS)

# The tile runs first, since the block reads the tile's power and verdict from its run
# SIGNOFF_ARGS=--record writes a run's figures into runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff-tile:
	signoff run signoff/iq_tile.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-block:
	signoff run signoff/baroque_iq.toml -j $(THREADS) $(SIGNOFF_ARGS)

# Prove the block's surviving mutants that were read as equivalent
.PHONY: mutant-proofs

mutant-proofs:
	python3 scripts/mutant_proofs.py --out $(BUILD)/mutant_proofs

# Collect the hand-off views of both levels
# Each mode's constraints are written in a session of their own, resolved on the routed clock tree.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift capture

handoff: tile-final top-final
	@mkdir -p $(HANDOFF)/iq_tile $(HANDOFF)/baroque_iq
	cp $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.v $(TILE_BUILD)/iq_tile.lef $(TILE_BUILD)/iq_tile_*.lib $(TILE_BUILD)/iq_tile_*.spef $(HANDOFF)/iq_tile/
	cp $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/baroque_iq.lef $(TOP_BUILD)/baroque_iq_*.lib \
	  $(TOP_BUILD)/baroque_iq_*.spef $(HANDOFF)/baroque_iq/
	@for mode in $(HANDOFF_MODES); do \
	  for level in tile:iq_tile:$(TOP_BUILD) top:baroque_iq:$(TOP_BUILD); do \
	    name=$$(echo $$level | cut -d: -f2); \
	    out=$(HANDOFF)/$$name/$$name.$$mode.sdc; \
	    TOP_BUILD=$$(echo $$level | cut -d: -f3) HANDOFF_LEVEL=$${level%%:*} HANDOFF_MODE=$$mode HANDOFF_SDC=$$out \
	      $(PNR) flow/handoff_sdc.tcl > $(HANDOFF)/$$name.$$mode.sdc.log 2>&1 \
	      || { tail -20 $(HANDOFF)/$$name.$$mode.sdc.log; exit 1; }; \
	    echo "handoff: $$out"; \
	  done; \
	done
	@echo "handoff: views in $(HANDOFF)"

clean:
	rm -rf $(BUILD)/*
