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
