# Project checks beside sign-off

BUILD      ?= build
THREADS    ?= 4
CHECKS_DIR ?= $(BUILD)/checks

# Simulator hook and timer
SIMULATE   ?= tools/simulate.sh
FLAT_TIMER ?= $(PNR)
FLAT_LEVEL ?= auto
FLAT_JOBS  ?= 1

.PHONY: scan-sim scan-sim-tile scan-sim-block reset-sim flat-timing

# Shift, capture and shift again through every chain of the routed netlists
SCAN_NETLIST      ?= $(TOP_BUILD)/final.v
SCAN_TILE_NETLIST ?= $(TILE_BUILD)/final.v

scan-sim: scan-sim-tile scan-sim-block

scan-sim-tile:
	python3 scripts/scan_sim.py tile --simulate $(SIMULATE) --netlist $(SCAN_TILE_NETLIST) --out $(CHECKS_DIR)/scan/tile

scan-sim-block:
	python3 scripts/scan_sim.py block --simulate $(SIMULATE) --netlist $(SCAN_NETLIST) --tile-netlist $(SCAN_TILE_NETLIST) \
	  --out $(CHECKS_DIR)/scan/block

# Reset the RTL and the routed netlists from an unknown state
RESET_NETLIST      ?= $(TOP_BUILD)/final.v
RESET_TILE_NETLIST ?= $(TILE_BUILD)/final.v

reset-sim:
	python3 scripts/reset_sim.py --simulate $(SIMULATE) --netlist $(RESET_NETLIST) \
	  --tile-netlist $(RESET_TILE_NETLIST) --out $(CHECKS_DIR)/reset

# Time both levels flat, or the tile alone until the block is routed
flat-timing:
	python3 scripts/flat_timing.py --timer "$(FLAT_TIMER)" --level $(FLAT_LEVEL) --jobs $(FLAT_JOBS) \
	  --threads $(THREADS) --out $(CHECKS_DIR)/flat

# Run every own check on good inputs and on inputs broken on purpose
# The timer gets the check's thread count, because the flow's own count is higher.
.PHONY: selftest

selftest: FLOW_THREADS = $(THREADS)
selftest:
	python3 tests/selftest.py --simulate $(SIMULATE) --timer "$(FLAT_TIMER)" --threads $(THREADS) \
	  --tile-build $(TILE_BUILD) --top-build $(TOP_BUILD) --synth-dir $(SYNTH_DIR) --out $(BUILD)/selftest

# Static drop of both levels in shift mode, from the scan shift activity
.PHONY: shift-ir

shift-ir: FLOW_THREADS = $(THREADS)
shift-ir:
	python3 scripts/shift_ir.py --timer "$(PNR)" --threads $(THREADS) --tile-build $(TILE_BUILD) --top-build $(TOP_BUILD) \
	  --tile-vcd $(CHECKS_DIR)/scan/tile/shift.vcd --block-vcd $(CHECKS_DIR)/scan/block/shift.vcd \
	  --work $(BUILD)/shift_ir --summary $(CHECKS_DIR)/shift_ir/summary.txt
