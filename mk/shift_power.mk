# Power, static IR drop and charge a quarter period in shift, with every chain toggling

.PHONY: shift-power-slice shift-power-top shift-charge test-shift-charge

SHIFT_POWER := build/shift_power
SHIFT_POWER_SLICE_REPORT ?= $(SHIFT_POWER)/gmtt_slice
SHIFT_POWER_TOP_REPORT ?= $(SHIFT_POWER)/gmtt_top

# Power and IR alone over the bench's shift window, which the shift configurations name
shift-power-slice:
	$(SIGNOFF) run signoff/gmtt_slice_shift.toml --only power,ir -j $(THREADS) --out $(SHIFT_POWER_SLICE_REPORT)

shift-power-top:
	$(SIGNOFF) run signoff/gmtt_top_shift.toml --only power,ir -j $(THREADS) --out $(SHIFT_POWER_TOP_REPORT)

# Charge of each phase group in its quarter period, staggered and with every chain on one edge
shift-charge:
	$(PYTHON) scripts/shift_charge.py --slice-report $(SHIFT_POWER_SLICE_REPORT) --top-report $(SHIFT_POWER_TOP_REPORT) \
		--slice-netlist $(SLICE)/6_final.v --top-netlist $(TOP)/6_final.v --summary $(SHIFT_POWER)/charge.json

test-shift-charge:
	$(PYTHON) tests/test_shift_charge.py
