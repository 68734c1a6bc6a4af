# Static IR drop of slice and top at 1.25 times the workload's power
IR_SLICE_REPORT ?= build/signoff/gmtt_slice
IR_TOP_REPORT ?= build/signoff/gmtt_top

.PHONY: ir-sum ir-sum-shift test-ir-sum

ir-sum:
	$(PYTHON) scripts/ir_sum.py --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT) --summary build/ir/ir_sum.json

test-ir-sum:
	$(PYTHON) tests/test_ir_sum.py

# The same sum in shift with every chain toggling, from the shift power runs (mk/shift_power.mk)
ir-sum-shift:
	$(PYTHON) scripts/ir_sum.py --run +test=shift_power --slice $(SHIFT_POWER_SLICE_REPORT) --top $(SHIFT_POWER_TOP_REPORT) \
		--top-config signoff/gmtt_top_shift.toml --summary build/ir/ir_sum_shift.json
