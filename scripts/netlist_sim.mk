# Bench runs on the routed netlists

NETLIST_SIM_DIR  ?= $(CHECKS_DIR)/netlist
NETLIST_SIM_TOP  ?= $(TOP_BUILD)/final.v
NETLIST_SIM_TILE ?= $(TILE_BUILD)/final.v
NETLIST_SIM_WALL ?= 1800

.PHONY: netlist-bench netlist-mbist

# Run every line of the bench's run list on the block with its eight tiles
netlist-bench:
	THREADS=$(THREADS) python3 scripts/netlist_sim.py bench --simulate $(SIMULATE) --netlist $(NETLIST_SIM_TOP) \
	  --tile-netlist $(NETLIST_SIM_TILE) --timeout $(NETLIST_SIM_WALL) --out $(NETLIST_SIM_DIR)/bench

# Run the MBIST lines alone, the fault runs among them
netlist-mbist:
	THREADS=$(THREADS) python3 scripts/netlist_sim.py mbist --simulate $(SIMULATE) --netlist $(NETLIST_SIM_TOP) \
	  --tile-netlist $(NETLIST_SIM_TILE) --timeout $(NETLIST_SIM_WALL) --out $(NETLIST_SIM_DIR)/mbist
