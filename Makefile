# Gainsboro-MTT build

THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
OPENROAD ?= openroad

SLICE_JSON ?= designs/gmtt_slice.json
TOP_JSON ?= design.json
SLICE := build/gmtt_slice
TOP := build/gmtt_top

# The fragments below define targets of their own, so the default goal is named here
.DEFAULT_GOAL := all

include tools/tools.mk
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
-include $(wildcard mk/*.mk)

.PHONY: all signoff-slice-level signoff-top-level synth-slice floorplan-slice place-slice cts-slice groute-slice final-slice abstract-slice synth-top floorplan-top place-top \
	cts-top groute-top final-top gds check-final signoff \
	early-slice early-top early check-floorplan test-check-floorplan equiv-slice images bumps model bench bench-clock-switch bench-divider-start \
	test-planted-faults \
	signoff-ci signoff-ci-top signoff-ci-slice ci clean-slice clean-top FORCE
.DELETE_ON_ERROR:

all: place-slice place-top

# Stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage reruns on a
# change of content and not on a newer date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "stamp: $@ changed"; fi
endef

FLOW_COMMON := $(wildcard flow/common/*.tcl)

# Slice: synthesis
SLICE_RTL = $(shell $(PYTHON) scripts/design_files.py $(SLICE_JSON))

$(SLICE)/files.f: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/design_files.py $(SLICE_JSON) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(SLICE)/1_synth.inputs: $(SLICE)/files.f FORCE
	$(call stamp,$(SLICE)/files.f $(SLICE_RTL) constraints/gmtt_slice.sdc tools/synth.tcl flow/common/kit.tcl)

$(SLICE)/1_synth.v: $(SLICE)/1_synth.inputs
	@echo "synthesis: gmtt_slice"
	@rm -rf $(SLICE)/stages
	@$(call synthesize,gmtt_slice,$(SLICE)/files.f,constraints/gmtt_slice.sdc,$(SLICE),rst_n)
	@grep -h "^cells\|^area\|worst slack" $(SLICE)/1_synth.log

synth-slice: $(SLICE)/1_synth.v

# Slice: floorplan, scan swap and power grid
SLICE_FLOW := flow/gmtt_slice/setup.tcl $(FLOW_COMMON) constraints/gmtt_slice.sdc

$(SLICE)/2_floorplan.inputs: $(SLICE)/1_synth.v FORCE
	$(call stamp,$(SLICE)/1_synth.v $(SLICE_FLOW) flow/gmtt_slice/floorplan.tcl flow/gmtt_slice/macros.tcl flow/gmtt_slice/pdn.tcl)

$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.inputs
	@echo "floorplan: gmtt_slice"
	@$(call layout,flow/gmtt_slice/floorplan.tcl,$(SLICE)/2_floorplan.log,BUILD_DIR=$(SLICE))
	@grep -h "^figure" $(SLICE)/2_floorplan.log

floorplan-slice: $(SLICE)/2_floorplan.odb

# Slice: placement and scan stitching
$(SLICE)/3_place.inputs: $(SLICE)/2_floorplan.odb FORCE
	$(call stamp,$(SLICE)/2_floorplan.odb $(SLICE_FLOW) flow/gmtt_slice/place.tcl)

$(SLICE)/3_place.odb $(SLICE)/3_place.def $(SLICE)/3_place.v &: $(SLICE)/3_place.inputs
	@echo "placement: gmtt_slice"
	@$(call layout,flow/gmtt_slice/place.tcl,$(SLICE)/3_place.log,BUILD_DIR=$(SLICE))
	@grep -h "^figure" $(SLICE)/3_place.log

place-slice: $(SLICE)/3_place.odb

# Slice: clock tree, and timing repair at both corners
$(SLICE)/4_cts.inputs: $(SLICE)/3_place.odb FORCE
	$(call stamp,$(SLICE)/3_place.odb $(SLICE_FLOW) flow/gmtt_slice/cts.tcl tools/hooks/cts_tree.tcl)

$(SLICE)/4_cts.odb $(SLICE)/4_cts.def $(SLICE)/4_cts.v &: $(SLICE)/4_cts.inputs
	@echo "clock tree: gmtt_slice"
	@$(call layout,flow/gmtt_slice/cts.tcl,$(SLICE)/4_cts.log,BUILD_DIR=$(SLICE))
	@grep -h "^figure" $(SLICE)/4_cts.log

cts-slice: $(SLICE)/4_cts.odb

# Slice: global route, and timing repair on the routes
$(SLICE)/5_groute.inputs: $(SLICE)/4_cts.odb FORCE
	$(call stamp,$(SLICE)/4_cts.odb $(SLICE_FLOW) flow/gmtt_slice/route.tcl tools/hooks/groute_repair.tcl tools/hooks/groute_overflow.tcl)

$(SLICE)/5_groute.odb $(SLICE)/5_groute.def $(SLICE)/5_groute.v $(SLICE)/5_groute.guide &: $(SLICE)/5_groute.inputs
	@echo "global route: gmtt_slice"
	@$(call layout,flow/gmtt_slice/route.tcl,$(SLICE)/5_groute.log,BUILD_DIR=$(SLICE))
	@grep -h "^figure" $(SLICE)/5_groute.log

groute-slice: $(SLICE)/5_groute.odb

# Slice: detailed route, timing repair on extracted wires, fill and layout stream
$(SLICE)/6_final.inputs: $(SLICE)/5_groute.odb FORCE
	$(call stamp,$(SLICE)/5_groute.odb $(SLICE)/5_groute.guide $(SLICE_FLOW) flow/gmtt_slice/final.tcl tools/hooks/route_finish.tcl tools/hooks/route_repair.tcl tools/hooks/final_gds.tcl)

$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.gds &: $(SLICE)/6_final.inputs
	@echo "detailed route: gmtt_slice"
	@$(call layout,flow/gmtt_slice/final.tcl,$(SLICE)/6_final.log,BUILD_DIR=$(SLICE))
	@grep -h "^figure" $(SLICE)/6_final.log

final-slice: $(SLICE)/6_final.odb

# Slice: abstract and timing views of the routed slice, one corner a session
$(SLICE)/gmtt_slice.lef $(SLICE)/gmtt_slice_SS.lib $(SLICE)/gmtt_slice_TT.lib $(SLICE)/gmtt_slice_FF.lib &: \
		$(SLICE)/6_final.inputs $(SLICE)/6_final.odb flow/gmtt_slice/abstract.tcl
	@echo "abstract: gmtt_slice"
	@for corner in SS TT FF; do \
		$(call layout,flow/gmtt_slice/abstract.tcl,$(SLICE)/abstract_$$corner.log,BUILD_DIR=$(SLICE) VIEW_CORNER=$$corner) || exit 1; \
	done

abstract-slice: $(SLICE)/gmtt_slice.lef

# Top: synthesis with the slice as a hard block
TOP_RTL = $(shell $(PYTHON) scripts/design_files.py $(TOP_JSON))

$(TOP)/files.f: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/design_files.py $(TOP_JSON) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(TOP)/1_synth.inputs: $(TOP)/files.f $(SLICE)/gmtt_slice_SS.lib FORCE
	$(call stamp,$(TOP)/files.f $(TOP_RTL) constraints/gmtt_top.sdc tools/synth.tcl flow/common/kit.tcl $(SLICE)/gmtt_slice_SS.lib)

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	@echo "synthesis: gmtt_top"
	@rm -rf $(TOP)/stages
	@$(call synthesize,gmtt_top,$(TOP)/files.f,constraints/gmtt_top.sdc,$(TOP),core_rst_n ring_rst_n,gmtt_slice,$(CURDIR)/$(SLICE)/gmtt_slice_SS.lib)
	@grep -h "^cells\|^area\|worst slack" $(TOP)/1_synth.log

synth-top: $(TOP)/1_synth.v

# Top: floorplan, slices, scan swap and power grid
TOP_FLOW := flow/gmtt_top/setup.tcl $(FLOW_COMMON) constraints/gmtt_top.sdc

$(TOP)/2_floorplan.inputs: $(TOP)/1_synth.v $(SLICE)/gmtt_slice.lef FORCE
	$(call stamp,$(TOP)/1_synth.v $(SLICE)/gmtt_slice.lef $(SLICE)/gmtt_slice_SS.lib $(TOP_FLOW) flow/gmtt_top/floorplan.tcl flow/gmtt_top/macros.tcl flow/gmtt_top/pins.tcl flow/gmtt_top/pdn.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	@echo "floorplan: gmtt_top"
	@$(call layout,flow/gmtt_top/floorplan.tcl,$(TOP)/2_floorplan.log,BUILD_DIR=$(TOP) SLICE_DIR=$(SLICE))
	@grep -h "^figure" $(TOP)/2_floorplan.log

floorplan-top: $(TOP)/2_floorplan.odb

# Top: placement of its own cells and scan stitching
$(TOP)/3_place.inputs: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(TOP)/2_floorplan.odb $(TOP_FLOW) flow/gmtt_top/place.tcl flow/gmtt_top/pins.tcl)

$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/3_place.inputs
	@echo "placement: gmtt_top"
	@$(call layout,flow/gmtt_top/place.tcl,$(TOP)/3_place.log,BUILD_DIR=$(TOP) SLICE_DIR=$(SLICE))
	@grep -h "^figure" $(TOP)/3_place.log

place-top: $(TOP)/3_place.odb

# Top: clock trees balanced to the slice views, and timing repair at both corners
TOP_VIEWS := $(SLICE)/gmtt_slice.lef $(SLICE)/gmtt_slice_SS.lib $(SLICE)/gmtt_slice_FF.lib

$(TOP)/4_cts.inputs: $(TOP)/3_place.odb FORCE
	$(call stamp,$(TOP)/3_place.odb $(TOP_VIEWS) $(TOP_FLOW) flow/gmtt_top/cts.tcl flow/gmtt_top/cts_capture.tcl tools/hooks/cts_tree.tcl)

$(TOP)/4_cts.odb $(TOP)/4_cts.def $(TOP)/4_cts.v &: $(TOP)/4_cts.inputs
	@echo "clock tree: gmtt_top"
	@$(call layout,flow/gmtt_top/cts.tcl,$(TOP)/4_cts.log,BUILD_DIR=$(TOP) SLICE_DIR=$(SLICE))
	@grep -h "^figure" $(TOP)/4_cts.log
	@echo "capture hold: gmtt_top"
	@$(call layout,flow/gmtt_top/cts_capture.tcl,$(TOP)/4_cts_capture.log,BUILD_DIR=$(TOP) SLICE_DIR=$(SLICE))
	@grep -h "^figure" $(TOP)/4_cts_capture.log

cts-top: $(TOP)/4_cts.odb

# Top: global route, and timing repair on the routes
$(TOP)/5_groute.inputs: $(TOP)/4_cts.odb FORCE
	$(call stamp,$(TOP)/4_cts.odb $(TOP_VIEWS) $(TOP_FLOW) flow/gmtt_top/route.tcl tools/hooks/groute_repair.tcl tools/hooks/groute_overflow.tcl)

$(TOP)/5_groute.odb $(TOP)/5_groute.def $(TOP)/5_groute.v $(TOP)/5_groute.guide &: $(TOP)/5_groute.inputs
	@echo "global route: gmtt_top"
	@$(call layout,flow/gmtt_top/route.tcl,$(TOP)/5_groute.log,BUILD_DIR=$(TOP) SLICE_DIR=$(SLICE))
	@grep -h "^figure" $(TOP)/5_groute.log

groute-top: $(TOP)/5_groute.odb

# Top: detailed route, timing repair on extracted wires, fill and layout stream with the slice's layout
$(TOP)/6_final.inputs: $(TOP)/5_groute.odb $(SLICE)/6_final.gds FORCE
	$(call stamp,$(TOP)/5_groute.odb $(TOP)/5_groute.guide $(TOP_VIEWS) $(SLICE)/6_final.gds $(TOP_FLOW) flow/gmtt_top/final.tcl tools/hooks/route_finish.tcl tools/hooks/route_repair.tcl tools/hooks/final_gds.tcl)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.gds &: $(TOP)/6_final.inputs
	@echo "detailed route: gmtt_top"
	@$(call layout,flow/gmtt_top/final.tcl,$(TOP)/6_final.log,BUILD_DIR=$(TOP) SLICE_DIR=$(SLICE))
	@grep -h "^figure" $(TOP)/6_final.log

final-top: $(TOP)/6_final.odb

# Both levels to GDS
gds: $(SLICE)/6_final.gds $(TOP)/6_final.gds

# Floorplan, utilization, SLVT, channel and chain targets of both routed levels
check-final: $(SLICE)/6_final.def $(TOP)/6_final.def
	$(PYTHON) scripts/check_floorplan.py slice $(SLICE)/6_final.def
	$(PYTHON) scripts/check_floorplan.py top $(TOP)/6_final.def

# Whole sign-off: both levels to GDS, the sign-off of the slice and then of the top, and the project's own checks
# Every part runs, and the target fails if any of them failed.
SIGNOFF_JOBS ?= 4
OWN_CHECKS ?= check-final flat-timing hier-clock scan-windows ir-sum idle-slice idle-top idle-power shift-power-slice shift-power-top ir-sum-shift shift-charge shift-slice shift-top xcheck

# Each level's sign-off records its exit status. With SIGNOFF_LEVEL_JOBS=2 the slice's runs beside the top's layout
# and sign-off, and the top's levels check, which reads the slice's report, comes last in it; two sign-offs side by
# side need more than 48 GB at the top's rtl check, so one at a time is the default.
SIGNOFF_LEVEL_JOBS ?= 1

signoff-slice-level: $(SLICE)/6_final.gds $(SLICE)/gmtt_slice.lef
	@mkdir -p build/signoff
	@rm -f build/signoff/gmtt_slice.status
	@$(SIGNOFF) run signoff/gmtt_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/gmtt_slice; echo $$? > build/signoff/gmtt_slice.status

signoff-top-level: $(TOP)/6_final.gds
	@mkdir -p build/signoff
	@rm -f build/signoff/gmtt_top.status
	@$(SIGNOFF) run signoff/gmtt_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/gmtt_top; echo $$? > build/signoff/gmtt_top.status

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory -j$(SIGNOFF_LEVEL_JOBS) signoff-slice-level signoff-top-level || failed="$$failed layout"; \
	for level in gmtt_slice gmtt_top; do \
		[ "$$(cat build/signoff/$$level.status 2>/dev/null)" = 0 ] || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# Early sign-off checks on the placed layouts
early-slice: $(SLICE)/3_place.def
	$(SIGNOFF) run signoff/gmtt_slice.toml -j $(THREADS) --early $(SLICE)/3_place.def

early-top: $(TOP)/3_place.def
	$(SIGNOFF) run signoff/gmtt_top.toml -j $(THREADS) --early $(TOP)/3_place.def

early: early-slice early-top

# Floorplan, bump and scan targets of both levels, and the check's own failing cases
check-floorplan: $(SLICE)/3_place.def $(TOP)/3_place.def
	$(PYTHON) scripts/check_floorplan.py slice $(SLICE)/3_place.def --log $(SLICE)/3_place.log
	$(PYTHON) scripts/check_floorplan.py top $(TOP)/3_place.def --log $(TOP)/3_place.log

test-check-floorplan: $(SLICE)/3_place.def $(TOP)/3_place.def
	$(PYTHON) tests/test_check_floorplan.py

# Equivalence of the slice's last flow netlist with its RTL, scan outputs off and scan_en at 0
equiv-slice: $(SLICE)/3_place.v $(SLICE)/files.f
	@$(call prove,gmtt_slice,$(SLICE)/files.f,$(SLICE)/3_place.v,$(SLICE)/stages,$(SLICE)/equiv,clk,scan_out,scan_en)

# Pictures of the routed layouts
images: doc/images/gmtt_slice.png doc/images/gmtt_top.png

doc/images/gmtt_slice.png: $(SLICE)/6_final.def flow/common/image.tcl scripts/shrink_png.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(SLICE)/6_final_full.png IMAGE_WIDTH=2400 IMAGE_LEFS="" \
		$(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(SLICE)/image.log 2>&1 || (tail $(SLICE)/image.log; false)
	$(PYTHON) scripts/shrink_png.py $(SLICE)/6_final_full.png $@ --factor 3

doc/images/gmtt_top.png: $(TOP)/6_final.def $(SLICE)/gmtt_slice.lef flow/common/image.tcl scripts/shrink_png.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(TOP)/6_final_full.png IMAGE_WIDTH=4800 IMAGE_LEFS="$(CURDIR)/$(SLICE)/gmtt_slice.lef" \
		$(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(TOP)/image.log 2>&1 || (tail $(TOP)/image.log; false)
	$(PYTHON) scripts/shrink_png.py $(TOP)/6_final_full.png $@ --factor 6

# Bump map of the top and the feed points of its sign-off configuration, from the placed die
bumps: $(TOP)/3_place.def
	$(PYTHON) scripts/bumps.py $< signoff/gmtt_top.toml --map flow/gmtt_top/bumps.csv

# Protocol models, outside CI
model:
	models/run.sh

# Testbench in Verilator, file list from the design description, with the checkers that bind into the slice;
# RUN="+test=NAME" makes one run of your choice. The sign-off's bench may not reach inside the design, so it
# runs without the checkers.
BENCH_CHECKERS ?= tb/gmtt_inval_check.sv

bench:
	$(PYTHON) scripts/run_bench.py $(TOP_JSON) --threads $(THREADS) --out $(TOP)/bench $(addprefix --bind ,$(BENCH_CHECKERS)) \
		$(if $(RUN),--run "$(RUN)")

# Branch clock runs, with the pulse checker bound into the test clock control. The sign-off's bench must not
# reach inside the design, so the checker is built in here alone.
CLOCK_RUNS ?= clock_switch_ring clock_switch_core

bench-clock-switch:
	$(PYTHON) scripts/run_bench.py $(TOP_JSON) --threads $(THREADS) --out $(TOP)/bench_clock \
		--extra tb/gmtt_tb_clock_check.sv $(foreach run,$(CLOCK_RUNS),--run "+test=$(run) +seed=1")

# Entry to test mode with the sequencer's clock 650 ps after the divider's, test_mode swept over the scan_clk
# period. One module has one scan_clk net, so the late clock is split off in a copy of gmtt_test in the build folder,
# made on every run from the RTL as it stands.
DIVIDER_START := $(TOP)/divider_start
DIVIDER_START_FILES := tb/gmtt_divider_start_tb.sv tb/models/asap7_cells.sv rtl/common/gmtt_sync.sv \
	rtl/common/gmtt_reset_sync.sv rtl/common/gmtt_clock_gate.sv rtl/common/gmtt_clock_mux.sv

bench-divider-start: THREADS = 1

bench-divider-start:
	@mkdir -p $(DIVIDER_START)
	$(PYTHON) scripts/late_sequencer.py rtl/top/gmtt_test.sv $(DIVIDER_START)/gmtt_test.sv
	@printf '%s\n' $(DIVIDER_START_FILES) $(DIVIDER_START)/gmtt_test.sv > $(DIVIDER_START)/files.f
	@$(call simulate,$(DIVIDER_START)/files.f,gmtt_divider_start_tb,1) > $(DIVIDER_START)/sim.log 2>&1; status=$$?; \
	grep -h "after scan_clk:.*edges\|entry times" $(DIVIDER_START)/sim.log; \
	echo "bench-divider-start: $$(grep -c "Scope: " $(DIVIDER_START)/sim.log) assertion failures, log in $(DIVIDER_START)/sim.log"; \
	[ $$status = 0 ] && [ "$$(tail -1 $(DIVIDER_START)/sim.log)" = "BENCH PASS" ]

# Planted faults that the design's assertions must catch in a functional run
test-planted-faults:
	THREADS=$(THREADS) $(PYTHON) tests/test_planted_faults.py

# Sign-off groups that CI runs
signoff-ci: signoff-ci-top signoff-ci-slice

signoff-ci-top:
	$(SIGNOFF) run signoff/gmtt_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

signoff-ci-slice:
	$(SIGNOFF) run signoff/gmtt_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice

# CI sequence; make -j 2 ci runs the slice's early check and equivalence side by side
ci: signoff-ci place-slice early-slice equiv-slice place-top early-top check-floorplan test-check-floorplan \
	test-ir-sum test-idle-power test-shift-sim test-planted-faults test-shift-charge bench-divider-start test-scan-windows

# The shift simulation's own failing cases break copies of the placed slice
test-shift-sim: $(SLICE)/3_place.v

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

FORCE:
