# Synthesis, layout, simulation and equivalence tools

# Tool commands
GATESYN ?= gatesyn
PNR      = laypnr -exit -no_init -threads $(FLOW_THREADS)
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Synthesis
SYNTH_DIR        ?= $(BUILD)/synth
SYNTH_THREADS    ?= $(THREADS)
SYNTH_PARAMETERS ?=
SYNTH_INPUTS     := $(RTL_COMMON) $(RTL_TILE) $(RTL_SPINE) tools/synth.tcl

.PHONY: synth synth-tile synth-top equiv equiv-tile equiv-top

synth: synth-tile synth-top

synth-tile: $(SYNTH_DIR)/iq_tile/synth.v

synth-top: $(SYNTH_DIR)/baroque_iq/synth.v

$(SYNTH_DIR)/%/synth.v: $(SYNTH_INPUTS) constraints/%.func.sdc constraints/%.ports.sdc
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $* $(@D) $(SYNTH_THREADS) $(SYNTH_PARAMETERS) 2>&1 | tee $(@D)/synth.log; exit $${PIPESTATUS[0]}

# Equivalence with the RTL
EQUIV_DIR          ?= $(SYNTH_DIR)/equiv
EQUIV_WALL_S       ?= 1800
EQUIV_THREADS      ?= $(THREADS)
EQUIV_TILE_NETLIST ?= $(SYNTH_DIR)/iq_tile/synth.v
EQUIV_TOP_NETLIST  ?= $(SYNTH_DIR)/baroque_iq/synth.v
export GATESYN EQCHECK EQUIV_THREADS

equiv: equiv-tile equiv-top

equiv-tile: $(EQUIV_TILE_NETLIST) $(SYNTH_DIR)/iq_tile/synth.v
	tools/equiv.sh iq_tile $(EQUIV_TILE_NETLIST) $(SYNTH_DIR)/iq_tile $(EQUIV_DIR)/iq_tile $(EQUIV_WALL_S) clk

equiv-top: $(EQUIV_TOP_NETLIST) $(SYNTH_DIR)/baroque_iq/synth.v
	tools/equiv.sh baroque_iq $(EQUIV_TOP_NETLIST) $(SYNTH_DIR)/baroque_iq $(EQUIV_DIR)/baroque_iq $(EQUIV_WALL_S) clk pclk scan_clk

# Synthesis of the ECO's patched copy, run inside the copy
ECO_SYNTH_DIR ?= $(ECO_BUILD)/synth

$(ECO_SYNTH_DIR)/baroque_iq/synth.v: $(ECO_BUILD)/src/design.json tools/synth.tcl
	@mkdir -p $(@D)
	cd $(ECO_BUILD)/src && $(GATESYN) $(CURDIR)/tools/synth.tcl baroque_iq $(abspath $(@D)) $(SYNTH_THREADS) 2>&1 \
	  | tee $(abspath $(@D))/synth.log; exit $${PIPESTATUS[0]}

# Equivalence of the ECO's final netlist with the synthesis of the patched RTL, and of that with the RTL
.PHONY: equiv-eco equiv-eco-fault

ECO_EQUIV_ENV = SOURCE_ROOT=$(ECO_BUILD)/src TIE_SPARE_FLOPS=1 REGISTER_NAMES=$(ECO_BUILD)/top/eco_registers.txt \
    GOLDEN_NETLIST=$(ECO_SYNTH_DIR)/baroque_iq/synth.v

equiv-eco: $(ECO_BUILD)/top/final.v $(ECO_SYNTH_DIR)/baroque_iq/synth.v
	SOURCE_ROOT=$(ECO_BUILD)/src tools/equiv.sh baroque_iq $(ECO_SYNTH_DIR)/baroque_iq/synth.v $(ECO_SYNTH_DIR)/baroque_iq \
	  $(ECO_BUILD)/equiv_synth $(EQUIV_WALL_S) clk pclk scan_clk
	$(ECO_EQUIV_ENV) tools/equiv.sh baroque_iq $(ECO_BUILD)/top/final.v $(ECO_SYNTH_DIR)/baroque_iq \
	  $(ECO_BUILD)/equiv $(EQUIV_WALL_S) clk pclk scan_clk

# The same proof on a copy of the ECO's netlist with one rewire left out, which must find a difference
equiv-eco-fault: $(ECO_BUILD)/top/final.v $(ECO_SYNTH_DIR)/baroque_iq/synth.v
	@mkdir -p $(ECO_BUILD)/equiv_fault
	python3 tests/leave_out_rewire.py $(ECO_BUILD)/top/final.v $(ECO_BUILD)/top/eco_moves.txt \
	  $(ECO_BUILD)/equiv_fault/final.v
	@if $(ECO_EQUIV_ENV) tools/equiv.sh baroque_iq $(ECO_BUILD)/equiv_fault/final.v $(ECO_SYNTH_DIR)/baroque_iq \
	    $(ECO_BUILD)/equiv_fault/work $(EQUIV_WALL_S) clk pclk scan_clk > $(ECO_BUILD)/equiv_fault/equiv.log 2>&1; then \
	  echo "equiv-eco-fault: FAIL, the netlist with a rewire left out was proved equal"; exit 1; \
	elif grep -q "FAILED (exit 1)" $(ECO_BUILD)/equiv_fault/equiv.log; then \
	  tail -3 $(ECO_BUILD)/equiv_fault/equiv.log; \
	  echo "equiv-eco-fault: the netlist with a rewire left out is not equivalent, as it must be"; \
	else \
	  tail -20 $(ECO_BUILD)/equiv_fault/equiv.log; echo "equiv-eco-fault: FAIL, the proof ended without a difference"; exit 1; \
	fi
