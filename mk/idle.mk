# Idle standard-cell power of slice and top against their full load

.PHONY: idle-slice idle-top idle-power test-idle-power

IDLE := build/idle
IDLE_SLICE_REPORT ?= $(IDLE)/gmtt_slice
IDLE_TOP_REPORT ?= $(IDLE)/gmtt_top
LOAD_SLICE_REPORT ?= build/signoff/gmtt_slice
LOAD_TOP_REPORT ?= build/signoff/gmtt_top

# Power alone over the bench's idle window, which the idle configurations name
idle-slice:
	$(SIGNOFF) run signoff/gmtt_slice_idle.toml --only power -j $(THREADS) --out $(IDLE_SLICE_REPORT)

idle-top:
	$(SIGNOFF) run signoff/gmtt_top_idle.toml --only power -j $(THREADS) --out $(IDLE_TOP_REPORT)

idle-power:
	$(PYTHON) scripts/idle_power.py --slice-idle $(IDLE_SLICE_REPORT) --slice-load $(LOAD_SLICE_REPORT) \
		--top-idle $(IDLE_TOP_REPORT) --top-load $(LOAD_TOP_REPORT) --summary $(IDLE)/idle_power.json

test-idle-power:
	$(PYTHON) tests/test_idle_power.py
