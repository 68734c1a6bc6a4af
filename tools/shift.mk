# Scan shift simulation

.PHONY: shift-slice shift-top test-shift-sim test-shift-top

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
shift-slice shift-top test-shift-sim test-shift-top: THREADS = $(SHIFT_THREADS)

shift-slice:
	$(PYTHON) scripts/shift_sim.py slice $(SHIFT_SLICE_NETLIST) --out $(SHIFT)/slice --seed $(SHIFT_SEED) \
		--cell-models $(SHIFT_CELL_MODELS) --simulate "$(shift_simulate)"

# Load, capture and unload of all 36 chains from both reset alignments, with the capture predicted from the
# cell functions of the kit's Liberty
SHIFT_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

shift-top:
	$(PYTHON) scripts/shift_sim.py top $(SHIFT_TOP_NETLIST) --slice-netlist $(SHIFT_SLICE_NETLIST) --out $(SHIFT)/top \
		--seed $(SHIFT_SEED) --cell-models $(SHIFT_CELL_MODELS) --liberty $(SHIFT_LIBERTY) --alignments 0,1 \
		--simulate "$(shift_simulate)"

test-shift-sim:
	SHIFT_SIMULATE="$(shift_simulate)" SHIFT_CELL_MODELS=$(SHIFT_CELL_MODELS) \
		$(PYTHON) tests/test_shift_sim.py $(SHIFT_SLICE_NETLIST) --out $(SHIFT)/tests

# The top session's own failing cases, on the routed netlists and outside CI
test-shift-top:
	SHIFT_SIMULATE="$(shift_simulate)" SHIFT_CELL_MODELS=$(SHIFT_CELL_MODELS) \
		$(PYTHON) tests/test_shift_top.py $(SHIFT_TOP_NETLIST) $(SHIFT_SLICE_NETLIST) --out $(SHIFT)/top_tests
