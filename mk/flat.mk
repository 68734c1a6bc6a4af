# Flat timing and the core clock through the hierarchy

.PHONY: flat-timing hier-clock test-flat-timing scan-windows test-scan-windows

# The Makefile includes this before its own first rule, so the default goal is kept as it was
flat_default_goal := $(.DEFAULT_GOAL)

FLAT ?= build/flat
FLAT_SLICE_DIR ?= build/signoff/gmtt_slice
FLAT_TOP_DIR ?= build/signoff/gmtt_top
FLAT_TOP ?= gmtt_top
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_DIR)/layout/final.v
FLAT_MODES ?= func shift capture mbist
FLAT_CORNERS ?= SS FF
FLAT_NO_SPEF ?= 0
FLAT_EXTRA_SDC ?=

# Settings of one session: $(call flat_settings,CORNER)
flat_settings = FLAT_OUT=$(FLAT) FLAT_TOP=$(FLAT_TOP) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_BLOCK_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/parasitics/$(1).spef \
	FLAT_BLOCK_SPEF=$(FLAT_SLICE_DIR)/parasitics/$(1).spef FLAT_NO_SPEF=$(FLAT_NO_SPEF) FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC)

# One session for each mode and corner, then the summary
# A session that can't run fails the target once every other session has run, and so does missed slack, after
# the figures of every mode and corner are reported.
flat-timing:
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.summary $(FLAT)/summary.txt
	@failed=""; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			echo "flat timing: $$mode at $$corner"; \
			{ $(call layout,scripts/flat_timing.tcl,$(FLAT)/$${mode}_$${corner}.log,FLAT_MODE=$$mode FLAT_CORNER=$$corner $(call flat_settings,$$corner)); } \
				|| failed="$$failed $$mode/$$corner"; \
			cat $(FLAT)/$${mode}_$${corner}.summary >> $(FLAT)/summary.txt 2>/dev/null || true; \
		done; \
	done; \
	echo "flat timing: summary in $(FLAT)/summary.txt"; \
	cat $(FLAT)/summary.txt 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "FLAT FAIL: could not run$$failed"; exit 1; fi; \
	awk '{ if (NR == 1 || $$5 < setup) { setup = $$5; setup_at = $$1 " " $$2 } \
		if (NR == 1 || $$10 < hold) { hold = $$10; hold_at = $$1 " " $$2 } \
		if (/no parasitics/) { bare = 1 } } \
		END { printf "FLAT %s: worst setup %.1f ps (%s), worst hold %.1f ps (%s)%s\n", \
			(setup >= 0 && hold >= 0) ? "PASS" : "FAIL", setup, setup_at, hold, hold_at, bare ? ", no parasitics" : ""; \
			exit (setup >= 0 && hold >= 0) ? 0 : 1 }' \
		$(FLAT)/summary.txt

# Insertion and skew of the core clock in func mode at SS
hier-clock:
	@mkdir -p $(FLAT)
	@echo "hierarchy clock: core_clk in func at SS"
	@$(call layout,scripts/hier_clock.tcl,$(FLAT)/hier_clock.log,$(call flat_settings,SS))
	@grep -h "^flat:\|^HIER CLOCK" $(FLAT)/hier_clock.log

# Bad inputs of both scripts
test-flat-timing:
	$(PYTHON) tests/test_flat_timing.py

.DEFAULT_GOAL := $(flat_default_goal)

# Scan port windows, as the integration notes state them in ns from scan_phase_out, against the offset of each
# phase's port reference from that pin in shift and capture at SS, TT and FF
SCAN_WINDOWS ?= --input-from 0.2 --input-to 1.8 --strobe-from 3.2 --strobe-to 4.8 --enable-from 0.2 --enable-to 1.8

scan-windows:
	@mkdir -p $(FLAT)/scan
	@rm -f $(FLAT)/scan/*.offsets
	@for mode in shift capture; do \
		for corner in SS TT FF; do \
			echo "scan windows: $$mode at $$corner"; \
			$(call layout,scripts/scan_windows.tcl,$(FLAT)/scan/$${mode}_$${corner}.log,FLAT_MODE=$$mode FLAT_CORNER=$$corner $(call flat_settings,$$corner) FLAT_OUT=$(FLAT)/scan) \
				|| echo "scan windows: $$mode at $$corner could not run"; \
			grep -h "^scan:" $(FLAT)/scan/$${mode}_$${corner}.log; \
		done; \
	done
	$(PYTHON) scripts/scan_windows.py $(FLAT)/scan $(SCAN_WINDOWS)

test-scan-windows:
	$(PYTHON) tests/test_scan_windows.py
