# Tool layer: the commands behind synthesis, layout, simulation and equivalence

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Synthesis of one level: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,RESET[,BLACKBOXES,BLACKBOX_LIBS])
synthesize = SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow SCAN_FREE=1 THREADS=$(THREADS) SYNTH_RESET="$(5)" \
	SYNTH_BLACKBOX="$(6)" SYNTH_EXTRA_LIBS="$(7)" \
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(4)/1_synth.log 2>&1 || (tail -30 $(4)/1_synth.log; false)

# One layout stage script: $(call layout,SCRIPT,LOG[,ENV])
export FLOW_HOOKS := $(CURDIR)/tools/hooks
# A stage also fails where a constraint or query matched nothing.
layout = { $(3) $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); false; }; } && \
	{ ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|there is no )' $(2) || { echo "layout: a name matched nothing in $(1)"; false; }; }

# Simulation of a file list: $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3)

# Equivalence of a layout netlist with the RTL: $(call prove,TOP,FILE_LIST,NETLIST,STAGES,WORK_DIR,CLOCKS,SCAN_OUTPUTS,SCAN_ENABLE)
prove = THREADS=$(THREADS) tools/prove.sh $(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)" "$(8)"
