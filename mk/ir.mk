# Static IR drop of slice and top at 1.25 times the workload's power
IR_SLICE_REPORT ?= build/signoff/gmtt_slice
IR_TOP_REPORT ?= build/signoff/gmtt_top

.PHONY: ir-sum test-ir-sum

ir-sum:
	$(PYTHON) scripts/ir_sum.py --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT) --summary build/ir/ir_sum.json

test-ir-sum:
	$(PYTHON) tests/test_ir_sum.py
