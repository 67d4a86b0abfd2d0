# Release 2.1 ECO: synthesis of the patched copy and equivalence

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
