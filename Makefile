LANES ?= 2
THREADS ?= 4

# synthesis works against the 115.2 MHz revision, the layout stages against the base's clock
SYNTH_MHZ := 115.2

BUILD := build/che
RTL := $(sort $(wildcard rtl/*.sv))
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/sg13g2_sram/$(1)/$(2))
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(call view,lib,$(macro)_slow_1p08V_125C.lib))

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
EQUIV_NETLIST ?= $(BUILD)/placed.v

include tools/tools.mk

.PHONY: faster-clocks synth floorplan place cts route gds views equivalence early check-floorplan pin-order check-pin-order current-density supply-feed paths antenna-strict antenna-probe \
  scan-sim xprop-sim signoff-ci \
  signoff-run signoff-eco-run signoff-base signoff-eco signoff-antennas signoff model-test ci clean FORCE
.DELETE_ON_ERROR:

# stage inputs by content: a digest file changes only when the content of its inputs does, so a
# fresh checkout over an existing build folder redoes only the stages whose inputs changed
DIGESTS := $(BUILD)/digests

define digest_rule
$(DIGESTS)/$(1): FORCE
	@mkdir -p $(DIGESTS)
	@tmp=$$$$(mktemp $$@.XXXXXX); sha256sum $(2) > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

SYNTH_INPUTS := $(RTL) constraints/che_func.sdc tools/synth.tcl tools/scan_enable_gates.py tools/tools.mk
LAYOUT_INPUTS := flow/settings.tcl constraints/che_func.sdc constraints/che_shift.sdc
$(eval $(call digest_rule,synth,$(SYNTH_INPUTS)))
$(eval $(call digest_rule,floorplan,$(LAYOUT_INPUTS) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl))
$(eval $(call digest_rule,place,$(LAYOUT_INPUTS) flow/place.tcl flow/scan.tcl))
$(eval $(call digest_rule,cts,$(LAYOUT_INPUTS) flow/cts.tcl))
$(eval $(call digest_rule,route,$(LAYOUT_INPUTS) flow/route.tcl))
$(eval $(call digest_rule,gds,scripts/merge_gds.py))

FORCE:

# synthesis
synth: $(BUILD)/synth/che.v $(BUILD)/synth/units.txt

$(BUILD)/synth/che.v: $(DIGESTS)/synth
	$(call synthesize,$(BUILD)/synth)

$(BUILD)/synth/units.txt: $(BUILD)/synth/che.v scripts/cells_by_unit.py
	python3 scripts/cells_by_unit.py $< $(addprefix --lib ,$(SLOW_LIBS)) --expand u_estimator --expand u_fit > $@
	cat $@

# layout
floorplan: $(BUILD)/floorplan.def

$(BUILD)/floorplan.def: $(BUILD)/synth/che.v $(DIGESTS)/floorplan
	$(call layout,flow/floorplan.tcl,$(BUILD)/logs/floorplan.log)

place: $(BUILD)/placed.def

$(BUILD)/placed.def $(BUILD)/placed.v &: $(BUILD)/floorplan.def $(DIGESTS)/place
	$(call layout,flow/place.tcl,$(BUILD)/logs/place.log)

cts: $(BUILD)/cts.def

$(BUILD)/cts.def: $(BUILD)/placed.def $(DIGESTS)/cts
	$(call layout,flow/cts.tcl,$(BUILD)/logs/cts.log)

route: $(BUILD)/final.def

$(BUILD)/routed.def $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/cts.def $(DIGESTS)/route
	$(call layout,flow/route.tcl,$(BUILD)/logs/route.log)

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.def $(DIGESTS)/gds
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --gds $@ --top che

# hand-off views of the routed block
VIEWS := $(BUILD)/views
VIEW_SCRATCH := build/views_scratch
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SDC := $(VIEW_SCRATCH)/che_views.sdc

views: $(addprefix $(VIEWS)/,che.gds che.lef che.v che.sdc che_shift.sdc che_pin_order.csv) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/che_$(corner).lib $(VIEWS)/che_$(corner).spef)

$(VIEWS)/che.gds: $(BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/che.v: $(BUILD)/final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/che.sdc: constraints/che_func.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/che_shift.sdc: constraints/che_shift.sdc
	mkdir -p $(@D)
	cp $< $@

# the pin order from the routed DEF, held to the committed one
$(VIEWS)/che_pin_order.csv: $(BUILD)/final.def scripts/pin_order.py doc/pin_order.csv
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --check doc/pin_order.csv
	python3 scripts/pin_order.py --def $< --rst $(@D)/che_pin_order.rst --csv $@

$(VIEWS)/che.lef: $(BUILD)/final.def flow/abstract.tcl flow/settings.tcl
	$(call view_session,flow/abstract.tcl,$(VIEW_SCRATCH)/abstract.log)

# the timing models leave out the inputs' driving cell, which they would count into every arc
$(VIEW_SDC): constraints/che_func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'driving_cell' $@

$(VIEWS)/che_%.lib $(VIEWS)/che_%.spef: $(BUILD)/final.def $(VIEW_SDC) flow/timing_model.tcl flow/settings.tcl
	$(call view_session,flow/timing_model.tcl,$(VIEW_SCRATCH)/timing_model_$*.log,VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC) VIEW_SCRATCH=$(VIEW_SCRATCH))

# checks of the placed block
equivalence: $(EQUIV_NETLIST) $(BUILD)/synth/che.v
	$(call prove,$(EQUIV_NETLIST),$(BUILD)/synth/stages,$(BUILD)/equivalence)

early: $(BUILD)/placed.def
	signoff run signoff/che.toml --early $(BUILD)/placed.def -j $(THREADS)

FLOORPLAN_DEF ?= $(BUILD)/placed.def

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF)

PIN_ORDER_DEF ?= $(BUILD)/final.def

pin-order: $(BUILD)/pin_order.rst $(BUILD)/pin_order.csv

$(BUILD)/pin_order.rst $(BUILD)/pin_order.csv &: $(PIN_ORDER_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py --def $(PIN_ORDER_DEF) --rst $(BUILD)/pin_order.rst --csv $(BUILD)/pin_order.csv

# both revisions keep the committed pin order
check-pin-order: $(PIN_ORDER_DEF)
	python3 scripts/pin_order.py --def $(PIN_ORDER_DEF) --check doc/pin_order.csv

# current density of every grid segment and via, from the sign-off run's IR analysis
SIGNOFF_OUT ?= build/signoff/che

current-density: $(BUILD)/final.def
	python3 scripts/check_current_density.py --run $(SIGNOFF_OUT) --def $(BUILD)/final.def \
	  --feeds signoff/che_supply.toml --feed-cuts 10

# feed points of the top's TopMetal2 straps on the block's TopMetal1 straps
supply-feed: $(BUILD)/final.def
	python3 scripts/supply_feed.py --def $(BUILD)/final.def > $(BUILD)/che_supply.toml
	diff $(BUILD)/che_supply.toml signoff/che_supply.toml

# worst paths of the routed block by class, one timing session a case on sign-off's
# parasitics; a case is mode-corner-core_clk in MHz
PATHS_DIR ?= $(BUILD)/paths
PATH_COUNT ?= 10
PATH_CASES := func-slow_1p08V_125C-111.36 func-fast_1p32V_m40C-111.36 func-slow_1p08V_125C-115.2 \
  shift-slow_1p08V_125C-111.36 shift-fast_1p32V_m40C-111.36

paths: $(foreach case,$(PATH_CASES),$(PATHS_DIR)/$(case)/setup.rst)

$(PATHS_DIR)/%/setup.rst: $(BUILD)/final.def $(BUILD)/final.v $(SIGNOFF_OUT)/report.json flow/report_paths.tcl \
  flow/settings.tcl constraints/che_func.sdc constraints/che_shift.sdc scripts/path_classes.py
	mkdir -p $(@D)
	set -- $(subst -, ,$*); env BUILD_DIR=$(BUILD) PATHS_MODE=$$1 PATHS_CORNER=$$2 CORE_MHZ=$$3 \
	  PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$$2.spef PATHS_DIR=$(@D) PATHS_COUNT=$(PATH_COUNT) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/report_paths.tcl > $(@D)/session.log 2>&1 \
	  || { tail -20 $(@D)/session.log; exit 1; }
	python3 scripts/path_classes.py --netlist $(BUILD)/final.v --count $(PATH_COUNT) $(@D)/setup.tsv $(@D)/hold.tsv

# slack of the routed base at faster clocks for a later speed grade, timed by the layout tool on
# the flow's own parasitics: setup at the slow corner and hold at the fast one, func mode, with
# the constraints' own shares of each period; the ten worst paths and every failing endpoint
# (115.2 MHz, which sign-off times too, for comparison)
FASTER_MHZ := 115.2 122.88 128
FASTER_DIR := $(BUILD)/faster_clocks
FASTER_CASES := $(foreach mhz,$(FASTER_MHZ),setup-slow_1p08V_125C-$(mhz) hold-fast_1p32V_m40C-$(mhz))

faster-clocks: $(FASTER_DIR)/faster_clocks.rst

$(FASTER_DIR)/%/done: $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef flow/report_paths.tcl flow/settings.tcl \
  constraints/che_func.sdc scripts/path_classes.py
	rm -rf $(@D)
	mkdir -p $(@D)/worst $(@D)/failing
	set -- $(subst -, ,$*); for list in worst failing; do \
	  env BUILD_DIR=$(BUILD) PATHS_MODE=func PATHS_CORNER=$$2 CORE_MHZ=$$3 PATHS_CHECKS=$$1 \
	    PATHS_SPEF=$(BUILD)/final.spef PATHS_DIR=$(@D)/$$list PATHS_COUNT=10 PATHS_FAILING=$$([ $$list = failing ] && echo 1 || echo 0) \
	    $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/report_paths.tcl > $(@D)/$$list/session.log 2>&1 \
	    || { tail -20 $(@D)/$$list/session.log; exit 1; }; \
	done; \
	python3 scripts/path_classes.py --netlist $(BUILD)/final.v --count 10 $(@D)/worst/$$1.tsv > /dev/null && \
	python3 scripts/path_classes.py --netlist $(BUILD)/final.v --failing $(@D)/failing/$$1.tsv > /dev/null
	touch $@

$(FASTER_DIR)/faster_clocks.rst: $(foreach case,$(FASTER_CASES),$(FASTER_DIR)/$(case)/done)
	{ echo ".. generated by make faster-clocks from the routed base $(BUILD)/final.def"; echo; \
	  echo "======================"; echo "Slack at faster clocks"; echo "======================"; echo; \
	  echo "The routed base timed by the layout tool on the flow's own parasitics ($(BUILD)/final.spef),"; \
	  echo "func mode, setup at slow_1p08V_125C and hold at fast_1p32V_m40C, with the constraints' shares"; \
	  echo "of each period (3% setup uncertainty, port budgets), 5% OCV and core_clk at $(FASTER_MHZ) MHz."; echo; \
	  for case in $(FASTER_CASES); do check=$${case%%-*}; \
	    cat $(FASTER_DIR)/$$case/failing/$${check}_failing.rst; echo; \
	    [ $$check = hold ] || { cat $(FASTER_DIR)/$$case/worst/$$check.rst; echo; }; \
	  done; } > $@

# the PDK's antenna deck made stricter, on the final GDS; about half an hour on one thread
antenna-strict: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $< --top che --work $(BUILD)/antenna_strict --threads 1

# the same deck with a 1,000 um wire out of each input pin, as long as the top's wire into a
# port may be; also about half an hour on one thread
antenna-probe: $(BUILD)/final.gds $(BUILD)/final.def
	$(PYTHON_EXE) scripts/antenna_probe.py --gds $< --def $(BUILD)/final.def --top che --work $(BUILD)/antenna_probe --threads 1

# own simulations from X, on the kit's cell and SRAM models
SIM_NETLIST ?= $(BUILD)/placed.v
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_RTL ?= $(DESIGN_FILES)
SEED ?= 1
CELL_MODELS := $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
  $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(MACROS)))

scan-sim: $(SIM_NETLIST)
	python3 tests/scan/scan_chains.py --netlist $< --plusargs build/scan/chains.args
	@$(call simulate,build/scan/shift.log,scan_shift_tb,$(CELL_MODELS) $< tests/scan/scan_shift_tb.sv,build/scan/chains.args)

# both runs report before either fails
xprop-sim: $(SIM_NETLIST)
	@status=0; \
	echo "four-state run on the RTL"; \
	$(call simulate,build/xprop/rtl.log,xprop_tb,$(CELL_MODELS) $(SIM_RTL) tests/xprop/xprop_tb.sv) || status=1; \
	echo "four-state run on $<"; \
	$(call simulate,build/xprop/netlist.log,xprop_tb,$(CELL_MODELS) $< tests/xprop/xprop_tb.sv) || status=1; \
	exit $$status

# the bench's runs at LANES = 3, which the sign-off bench can't set; every run reports before any fails
LANES3 := build/lanes3
LANES3_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
LANES3_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
LANES3_SECONDS ?= 60

$(LANES3)/obj/che_tb: $(CELL_MODELS) $(DESIGN_FILES) tb/che_tb.sv
	mkdir -p $(LANES3)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DCHE_LANES=3 \
	  --x-initial unique --x-assign unique -j $(THREADS) --Mdir $(@D) --top-module che_tb -o che_tb \
	  $(CELL_MODELS) $(DESIGN_FILES) tb/che_tb.sv > $(LANES3)/build.log 2>&1 \
	  || { grep -E '^%Error' $(LANES3)/build.log | head -20; exit 1; }

lanes3-sim: $(LANES3)/obj/che_tb
	@$(if $(LANES3_RUNS),,$(error no bench runs in design.json))status=0; \
	for run in $(LANES3_RUNS); do \
	  log=$(LANES3)/run.$$(echo $$run | tr -d +).log; \
	  timeout $(LANES3_SECONDS) $< $$(echo $$run | tr , ' ') +period_ns=$(LANES3_PERIOD) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -Eq '^ERROR|BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "lanes3-sim: $$run passed $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "lanes3-sim: $$run failed with exit $$code, last line '$$last'"; \
	    grep -E '^ERROR|BENCH FAIL|%Error|Assertion failed' $$log | head -5; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: lanes3-sim

# continuous integration
signoff-ci:
	signoff run signoff/che.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci -j $(THREADS)

model-test:
	python3 -m pytest -q model

CI_STEPS := signoff-ci model-test lanes3-sim place equivalence early check-floorplan \
  "check-pin-order PIN_ORDER_DEF=$(BUILD)/placed.def"

# every step runs, so that one failure does not hide the next
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sign-off of the whole block, from the RTL to the views, then the own checks on the routed netlist
# SIGNOFF_FLAGS takes --record or --release
SIGNOFF_JOBS ?= 8

signoff-run:
	signoff run signoff/che.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the 115.2 MHz revision, with its own sign-off of the database that it signs
signoff-eco-run:
	signoff run signoff/che_eco.toml -j $(SIGNOFF_JOBS) -D base=$(BUILD) $(SIGNOFF_FLAGS)

FINAL_CHECKS := "scan-sim SIM_NETLIST=$(BUILD)/final.v" "xprop-sim SIM_NETLIST=$(BUILD)/final.v" \
  "check-floorplan FLOORPLAN_DEF=$(BUILD)/final.def" "check-pin-order PIN_ORDER_DEF=$(BUILD)/final.def" \
  "equivalence EQUIV_NETLIST=$(BUILD)/final.v"
BASE_STEPS := views signoff-run current-density $(FINAL_CHECKS)
ECO_STEPS = eco eco-views signoff-eco-run eco-check "check-pin-order PIN_ORDER_DEF=$(ECO_SIGNED)/final.def"

# every step runs, so that one failure does not hide the next
define run_steps
@passed=0; failed=0; \
for step in $(1); do \
  echo "$@: $$step"; \
  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "$@: $$step failed"; fi; \
done; \
echo "$@: $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

signoff-base:
	$(call run_steps,$(BASE_STEPS))

signoff-eco:
	$(call run_steps,$(ECO_STEPS))

# both revisions from the routed base, their sign-off runs side by side
signoff-antennas:
	$(call run_steps,antenna-strict antenna-probe)

# both antenna decks take half an hour on one thread each, so they run beside the sign-off runs
signoff:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory -j 3 signoff-base signoff-eco signoff-antennas

clean:
	rm -rf $(BUILD)

# timing ECO rounds of the 115.2 MHz revision, on the routed base
# Round N starts from the final layout of the round before it, the first round from the base,
# and applies the edits committed in eco/round_N.tcl.
ECO := build/che_eco
ECO_ROUNDS := 0
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_DIGESTS := $(ECO)/digests
ECO_INPUTS := flow/eco.tcl flow/settings.tcl constraints/che_func.sdc constraints/che_shift.sdc
ECO_CORE_MHZ := 115.2
eco_starts := $(BUILD) $(addprefix $(ECO)/round_,$(ECO_ROUNDS))

# Round 0 has no edits: it times the routed base at 115.2 MHz. While no later round edits the
# layout, the revision signs the base's routed database, and its views come from it.
ECO_EDIT_ROUNDS := $(filter-out 0,$(ECO_ROUNDS))
ECO_SIGNED := $(if $(ECO_EDIT_ROUNDS),$(ECO),$(BUILD))

# $(call eco_round,ROUND,START_DIR)
define eco_round
$(ECO_DIGESTS)/round_$(1): FORCE
	@mkdir -p $(ECO_DIGESTS)
	@{ sha256sum eco/round_$(1).tcl $(ECO_INPUTS); echo "core_clk $(ECO_CORE_MHZ) MHz"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(addprefix $(ECO)/round_$(1)/final.,odb def v): export ECO_START := $(2)/final.odb
$(addprefix $(ECO)/round_$(1)/final.,odb def v): export ECO_EDITS := eco/round_$(1).tcl
$(addprefix $(ECO)/round_$(1)/final.,odb def v): export ECO_OUT := $(ECO)/round_$(1)
$(addprefix $(ECO)/round_$(1)/final.,odb def v): export ECO_CORE_MHZ := $(ECO_CORE_MHZ)

$(addprefix $(ECO)/round_$(1)/final.,odb def v) &: $(2)/final.def $(ECO_DIGESTS)/round_$(1)
	$$(call layout,flow/eco.tcl,$(ECO)/round_$(1)/eco.log)
	grep -E '^(eco: (resized|core_clk)|tns|worst)' $(ECO)/round_$(1)/eco.log
endef

$(foreach index,$(shell seq $(words $(ECO_ROUNDS))),\
  $(eval $(call eco_round,$(word $(index),$(ECO_ROUNDS)),$(word $(index),$(eco_starts)))))

ECO_FINAL := $(addprefix $(ECO)/final.,odb def v)

eco: $(ECO_FINAL) $(ECO)/final.gds

$(ECO_FINAL): $(ECO)/final.%: $(ECO)/round_$(ECO_LAST)/final.%
	cp $< $@

$(ECO)/final.gds: $(ECO)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --gds $@ --top che

# every round against its start and the round limits, the last also against the base where
# there are several, and the ECO netlist proved against the base's; all run before any fails
eco_pairs := $(join $(addsuffix /final.def=,$(wordlist 1,$(words $(ECO_ROUNDS)),$(eco_starts))), \
  $(addsuffix /final.def,$(addprefix $(ECO)/round_,$(ECO_ROUNDS))))

eco-check: $(ECO_FINAL) $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.v
	@status=0; \
	python3 scripts/eco_database.py --config signoff/che_eco.toml --base-def $(BUILD)/final.def \
	  --base-gds $(BUILD)/final.gds --rounds $(words $(ECO_EDIT_ROUNDS)) --var base=$(BUILD) || status=1; \
	for pair in $(eco_pairs); do \
	  python3 scripts/eco_compare.py --start $${pair%%=*} --round $${pair#*=} || status=1; \
	done; \
	$(if $(word 2,$(ECO_ROUNDS)),python3 scripts/eco_compare.py --start $(BUILD)/final.def --round $(ECO)/final.def || status=1;) \
	$(call prove_netlists,$(BUILD)/final.v,$(ECO)/final.v,$(ECO)/equivalence) || status=1; \
	exit $$status

# hand-off views of the revision, from the database that it signs, each timing view in a
# session of its own
ECO_VIEWS := $(ECO)/views
ECO_VIEW_SCRATCH := $(ECO)/views_scratch
ECO_FUNC_SDC := $(ECO_VIEWS)/che_func_115M2.sdc
ECO_VIEW_SDC := $(ECO_VIEW_SCRATCH)/che_views.sdc

eco-views: $(addprefix $(ECO_VIEWS)/,che.gds che.lef che.v che_func_115M2.sdc che_shift.sdc che_pin_order.csv) \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/che_$(corner).lib $(ECO_VIEWS)/che_$(corner).spef)

$(ECO_VIEWS)/che.gds: $(ECO_SIGNED)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/che.v: $(ECO_SIGNED)/final.v
	mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/che_shift.sdc: constraints/che_shift.sdc
	mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/che_pin_order.csv: $(ECO_SIGNED)/final.def scripts/pin_order.py doc/pin_order.csv
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --check doc/pin_order.csv
	python3 scripts/pin_order.py --def $< --rst $(@D)/che_pin_order.rst --csv $@

# the functional constraints whole, with the revision's clock set ahead of them
$(ECO_FUNC_SDC): constraints/che_func.sdc
	mkdir -p $(@D)
	{ echo "# generated by make eco-views from constraints/che_func.sdc: core_clk at $(ECO_CORE_MHZ) MHz"; \
	  echo "set ::env(CORE_MHZ) $(ECO_CORE_MHZ)"; \
	  echo; cat $<; } > $@

$(ECO_VIEWS)/che.lef: $(ECO_SIGNED)/final.odb flow/abstract.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(call view_session,flow/abstract.tcl,$(ECO_VIEW_SCRATCH)/abstract.log,BUILD_DIR=$(ECO_SIGNED) VIEW_DIR=$(ECO_VIEWS))

$(ECO_VIEW_SDC): $(ECO_FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'driving_cell' $@

$(ECO_VIEWS)/che_%.lib $(ECO_VIEWS)/che_%.spef: $(ECO_SIGNED)/final.odb $(ECO_VIEW_SDC) flow/timing_model.tcl flow/settings.tcl
	mkdir -p $(ECO_VIEWS)
	$(call view_session,flow/timing_model.tcl,$(ECO_VIEW_SCRATCH)/timing_model_$*.log,BUILD_DIR=$(ECO_SIGNED) VIEW_DIR=$(ECO_VIEWS) VIEW_CORNER=$* VIEW_SDC=$(ECO_VIEW_SDC) VIEW_SCRATCH=$(ECO_VIEW_SCRATCH))

.PHONY: eco eco-check eco-views
