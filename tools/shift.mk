# Scan shift simulation

.PHONY: shift-slice shift-top test-shift-sim

SHIFT := build/shift
SHIFT_THREADS ?= 2
SHIFT_SEED ?= 1
SHIFT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Latest netlist of each level with its chains stitched
SHIFT_SLICE_NETLIST ?= $(or $(lastword $(wildcard $(SLICE)/3_place.v $(SLICE)/4_cts.v $(SLICE)/5_groute.v $(SLICE)/6_final.v)),$(SLICE)/3_place.v)
SHIFT_TOP_NETLIST ?= $(or $(lastword $(wildcard $(TOP)/3_place.v $(TOP)/4_cts.v $(TOP)/5_groute.v $(TOP)/6_final.v)),$(TOP)/6_final.v)

# Zero-delay run of the generated testbench. The script fills in the braces.
shift_simulate = $(call simulate,{files},{top},{seed}) -nospecify

# The netlists are read where the flow leaves them and copied first, so these targets never rebuild a stage.
shift-slice shift-top test-shift-sim: THREADS = $(SHIFT_THREADS)

shift-slice:
	$(PYTHON) scripts/shift_sim.py slice $(SHIFT_SLICE_NETLIST) --out $(SHIFT)/slice --seed $(SHIFT_SEED) \
		--cell-models $(SHIFT_CELL_MODELS) --simulate "$(shift_simulate)"

shift-top:
	$(PYTHON) scripts/shift_sim.py top $(SHIFT_TOP_NETLIST) --slice-netlist $(SHIFT_SLICE_NETLIST) --out $(SHIFT)/top \
		--seed $(SHIFT_SEED) --cell-models $(SHIFT_CELL_MODELS) --simulate "$(shift_simulate)"

test-shift-sim:
	SHIFT_SIMULATE="$(shift_simulate)" SHIFT_CELL_MODELS=$(SHIFT_CELL_MODELS) \
		$(PYTHON) tests/test_shift_sim.py $(SHIFT_SLICE_NETLIST) --out $(SHIFT)/tests
