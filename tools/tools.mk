SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

export PDK_ROOT ?= /opt/pdk
export LANES
export MACROS

# $(call synthesize,OUT_DIR): netlist $(1)/che.v with stages, hints and reports beside it
define synthesize
rm -rf $(1)
mkdir -p $(1)
env CORE_MHZ=$(SYNTH_MHZ) $(SYNTHESIS) tools/synth.tcl $(1) constraints/che_func.sdc $(RTL) > $(1)/synth.log 2>&1 \
  || { grep -E '^(ERROR|Warning)' $(1)/synth.log | tail -20; exit 1; }
grep -E 'FLOW-040|SEQ-011' $(1)/synth.log
python3 tools/scan_enable_gates.py $(1)/mapped.v $(1)/che.v
endef

# $(call layout,SCRIPT,LOG): one stage of the layout, which takes its clock from the flow's settings
define layout
mkdir -p $(dir $(2))
env BUILD_DIR=$(BUILD) $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }
endef

# $(call view_session,SCRIPT,LOG,VARIABLES): a session on the routed block that writes hand-off
# views; CORE_MHZ is passed only when the caller sets it, so core_clk is at 111.36 MHz otherwise
define view_session
mkdir -p $(dir $(2)) $(BUILD)/views
env BUILD_DIR=$(BUILD) $(3) $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }
endef

# $(call prove,NETLIST,STAGES,WORK_DIR): the netlist against the RTL
define prove
bash tools/eqcheck.sh $(1) $(2) $(3) $(RTL)
endef

# $(call simulate,LOG,TOP,SOURCES,PLUSARGS_FILE,DEFINES): a four-state run from X with the kit's
# models untimed, DEFINES being macros as NAME or NAME=VALUE; it passes on exit 0 with a closing
# line of no failures
define simulate
( mkdir -p $(dir $(1)) && $(SIMULATOR) sim -nospecify -D FUNCTIONAL $(addprefix -D ,$(5)) --top $(2) --seed $(SEED) --threads $(THREADS) \
  $(3) $(if $(4),-f $(4)) +seed=$(SEED) > $(1) 2>&1; status=$$?; cat $(1); \
  test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(1) )
endef

# $(call run_bench,LOG,TOP,SOURCES,PLUSARGS): one run of a bench that prints its own verdict, from X
# with the kit's models untimed; the exit code is the simulator's
define run_bench
$(SIMULATOR) sim -nospecify -D FUNCTIONAL --top $(2) --seed $(SEED) --threads $(THREADS) $(3) $(4) > $(1) 2>&1
endef

# $(call prove_netlists,FROZEN_NETLIST,NETLIST,WORK_DIR): the netlist against the frozen one, with
# scan held off and registers paired by name
define prove_netlists
bash tools/eqcheck_netlists.sh $(1) $(2) $(3)
endef
