# Hand-off views of both levels

.PHONY: handoff check-handoff test-check-handoff

HANDOFF ?= build/handoff
HANDOFF_SLICE := $(HANDOFF)/gmtt_slice
HANDOFF_TOP := $(HANDOFF)/gmtt_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func mbist shift capture

SLICE_VIEWS := $(HANDOFF_SLICE)/gmtt_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/gmtt_slice_$(corner).lib \
	$(HANDOFF_SLICE)/gmtt_slice_$(corner).spef)
TOP_VIEWS_OUT := $(HANDOFF_TOP)/gmtt_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/gmtt_top_$(corner).lib \
	$(HANDOFF_TOP)/gmtt_top_$(corner).spef)
TOP_MODE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/gmtt_top_$(mode).sdc)

# Slice: timing views and parasitics with the extracted wires, one corner a session, and the abstract
$(SLICE_VIEWS) &: $(SLICE)/6_final.inputs $(SLICE)/6_final.odb flow/gmtt_slice/abstract.tcl constraints/gmtt_slice.sdc
	@mkdir -p $(HANDOFF_SLICE) $(HANDOFF_LOGS)
	@for corner in $(HANDOFF_CORNERS); do \
		echo "hand-off views: gmtt_slice at $$corner"; \
		$(call layout,flow/gmtt_slice/abstract.tcl,$(HANDOFF_LOGS)/gmtt_slice_$$corner.log,BUILD_DIR=$(SLICE) VIEW_DIR=$(HANDOFF_SLICE) VIEW_CORNER=$$corner) || exit 1; \
	done

# Top: timing views and parasitics on the slice's hand-off views, one corner a session, and the abstract
$(TOP_VIEWS_OUT) &: $(TOP)/6_final.inputs $(TOP)/6_final.odb $(SLICE)/gmtt_slice.lef $(SLICE_VIEWS) \
		flow/gmtt_top/abstract.tcl constraints/gmtt_top.sdc
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	@for corner in $(HANDOFF_CORNERS); do \
		echo "hand-off views: gmtt_top at $$corner"; \
		$(call layout,flow/gmtt_top/abstract.tcl,$(HANDOFF_LOGS)/gmtt_top_$$corner.log,BUILD_DIR=$(TOP) SLICE_DIR=$(SLICE) SLICE_VIEW_DIR=$(HANDOFF_SLICE) VIEW_DIR=$(HANDOFF_TOP) VIEW_CORNER=$$corner) || exit 1; \
	done

# Top: the constraints of each mode, resolved on the routed layout
$(HANDOFF_TOP)/gmtt_top_%.sdc: $(HANDOFF_TOP)/gmtt_top_SS.spef $(TOP)/6_final.odb flow/gmtt_top/modes.tcl constraints/gmtt_top.sdc
	@echo "hand-off constraints: gmtt_top in $*"
	@$(call layout,flow/gmtt_top/modes.tcl,$(HANDOFF_LOGS)/gmtt_top_$*.log,BUILD_DIR=$(TOP) SLICE_DIR=$(SLICE) SLICE_VIEW_DIR=$(HANDOFF_SLICE) VIEW_DIR=$(HANDOFF_TOP) VIEW_MODE=$*)

# Layouts and final netlists of both levels
$(HANDOFF_SLICE)/gmtt_slice.gds: $(SLICE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/gmtt_slice.v: $(SLICE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/gmtt_top.gds: $(TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/gmtt_top.v: $(TOP)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES := $(SLICE_VIEWS) $(HANDOFF_SLICE)/gmtt_slice.gds $(HANDOFF_SLICE)/gmtt_slice.v \
	$(TOP_VIEWS_OUT) $(TOP_MODE_SDCS) $(HANDOFF_TOP)/gmtt_top.gds $(HANDOFF_TOP)/gmtt_top.v

# Every view, then the check of each level
handoff: $(HANDOFF_FILES)
	@$(MAKE) --no-print-directory check-handoff

# Files, pins, arcs, clocks and layout structures of every view
# The timing views are written in func, so the ports that its case analysis holds need no arc, and neither
# do the unread inputs and constant outputs that each level's sign-off configuration lists. scan_phase_out is
# phase 0 ANDed with test_mode, so it is held at 0 in func too.
check-handoff:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_SLICE) --design gmtt_slice --corners $(HANDOFF_CORNERS) --spef \
		--allow signoff/gmtt_slice.toml
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_TOP) --design gmtt_top --block gmtt_slice --corners $(HANDOFF_CORNERS) --spef \
		--allow signoff/gmtt_top.toml --view-mode func --held scan_phase_out \
		--mode func=core_clk,ring_clk --mode mbist=core_clk,ring_clk \
		--mode shift=scan_clk,scan_ph0,scan_ph1,scan_ph2,scan_ph3 --mode capture=scan_clk,scan_ph0,scan_ph1,scan_ph2,scan_ph3

# The check's own failing cases
test-check-handoff:
	$(PYTHON) tests/test_check_handoff.py

ci: test-check-handoff
