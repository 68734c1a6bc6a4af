# Four-state simulation after reset

.PHONY: xcheck test-xcheck

XCHECK := build/xcheck
XCHECK_THREADS ?= 2
XCHECK_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Run from X in every flop and SRAM word, in zero delay. The script fills in the braces.
xcheck_simulate = $(call simulate,{files},{top},{seed}) -nospecify

# The netlists are read where the flow leaves them and copied first, so these targets never rebuild a stage.
XCHECK_SLICE_NETLIST ?= $(SLICE)/6_final.v
XCHECK_TOP_NETLIST ?= $(TOP)/6_final.v

xcheck test-xcheck: THREADS = $(XCHECK_THREADS)

# The RTL, the slice's final netlist inside the top RTL, and both final netlists
xcheck:
	$(PYTHON) scripts/xcheck.py rtl slice top --top-netlist $(XCHECK_TOP_NETLIST) --slice-netlist $(XCHECK_SLICE_NETLIST) \
		--out $(XCHECK) --cell-models $(XCHECK_CELL_MODELS) --simulate "$(xcheck_simulate)"

test-xcheck:
	XCHECK_SIMULATE="$(xcheck_simulate)" XCHECK_CELL_MODELS=$(XCHECK_CELL_MODELS) \
		$(PYTHON) tests/test_xcheck.py $(XCHECK_TOP_NETLIST) $(XCHECK_SLICE_NETLIST) --out $(XCHECK)/tests
