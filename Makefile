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
  scan-sim xprop-sim xprop-rtl signoff-ci \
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

# a stepping's own layout settings, read by flow/settings.tcl after the base's
FLOW_SETTINGS ?=
export FLOW_SETTINGS

# a stepping's edits of its routed clock tree, one file a round, made as ECO rounds on the
# routed layout; with none, the route stage writes the final layout itself
CLOCK_EDITS ?=
export CLOCK_EDITS

SYNTH_INPUTS := $(RTL) constraints/che_func.sdc tools/synth.tcl tools/scan_enable_gates.py tools/tools.mk
LAYOUT_INPUTS := flow/settings.tcl constraints/che_func.sdc constraints/che_shift.sdc $(FLOW_SETTINGS)
$(eval $(call digest_rule,synth,$(SYNTH_INPUTS)))
$(eval $(call digest_rule,floorplan,$(LAYOUT_INPUTS) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl))
$(eval $(call digest_rule,place,$(LAYOUT_INPUTS) flow/place.tcl flow/scan.tcl flow/spare_cells.tcl))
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

ifeq ($(CLOCK_EDITS),)
$(BUILD)/routed.def $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/cts.def $(DIGESTS)/route
	$(call layout,flow/route.tcl,$(BUILD)/logs/route.log)
else
$(BUILD)/routed.def: $(BUILD)/cts.def $(DIGESTS)/route
	$(call layout,flow/route.tcl,$(BUILD)/logs/route.log)

# round N of the clock edits starts from the routed layout or from round N-1
CLOCK_ROUNDS := $(shell seq $(words $(CLOCK_EDITS)))
clock_round_starts := $(BUILD)/routed $(addsuffix /final,$(addprefix $(BUILD)/clock_round_,$(CLOCK_ROUNDS)))

# $(call clock_round,N)
define clock_round
$(eval $(call digest_rule,clock_round_$(1),$(LAYOUT_INPUTS) $(word $(1),$(CLOCK_EDITS)) flow/eco.tcl))

$(addprefix $(BUILD)/clock_round_$(1)/final.,odb def v): export ECO_START := $(word $(1),$(clock_round_starts)).odb
$(addprefix $(BUILD)/clock_round_$(1)/final.,odb def v): export ECO_EDITS := $(word $(1),$(CLOCK_EDITS))
$(addprefix $(BUILD)/clock_round_$(1)/final.,odb def v): export ECO_OUT := $(BUILD)/clock_round_$(1)
$(addprefix $(BUILD)/clock_round_$(1)/final.,odb def v): export ECO_CORE_MHZ := $(CLOCK_EDITS_MHZ)

$(addprefix $(BUILD)/clock_round_$(1)/final.,odb def v) &: $(word $(1),$(clock_round_starts)).def $(DIGESTS)/clock_round_$(1)
	$$(call layout,flow/eco.tcl,$(BUILD)/clock_round_$(1)/eco.log)
	grep -E '^(eco: (resized|core_clk)|tns|worst)' $(BUILD)/clock_round_$(1)/eco.log
endef

$(foreach round,$(CLOCK_ROUNDS),$(eval $(call clock_round,$(round))))

# the three together, since later steps read the database as well as the DEF
$(addprefix $(BUILD)/final.,odb def v) &: $(addprefix $(BUILD)/clock_round_$(lastword $(CLOCK_ROUNDS))/final.,odb def v)
	cp $^ $(BUILD)/
endif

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
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) $(if $(FLOORPLAN_USED_SPARES),--used-spares $(FLOORPLAN_USED_SPARES))

PIN_ORDER_DEF ?= $(BUILD)/final.def

pin-order: $(BUILD)/pin_order.rst $(BUILD)/pin_order.csv

$(BUILD)/pin_order.rst $(BUILD)/pin_order.csv &: $(PIN_ORDER_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py --def $(PIN_ORDER_DEF) --rst $(BUILD)/pin_order.rst --csv $(BUILD)/pin_order.csv

# both revisions keep the committed pin order
check-pin-order: $(PIN_ORDER_DEF)
	python3 scripts/pin_order.py --def $(PIN_ORDER_DEF) --check doc/pin_order.csv

# current density of every grid segment and via, from the sign-off run's IR analysis
SIGNOFF_OUT ?= build/signoff/che

CURRENT_DEF ?= $(BUILD)/final.def

current-density: $(CURRENT_DEF)
	python3 scripts/check_current_density.py --run $(SIGNOFF_OUT) --def $(CURRENT_DEF) \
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
FASTER_BUILD ?= $(BUILD)
FASTER_DIR := $(FASTER_BUILD)/faster_clocks
FASTER_CASES := $(foreach mhz,$(FASTER_MHZ),setup-slow_1p08V_125C-$(mhz) hold-fast_1p32V_m40C-$(mhz))

faster-clocks: $(FASTER_DIR)/faster_clocks.rst

$(FASTER_DIR)/%/done: $(FASTER_BUILD)/final.def $(FASTER_BUILD)/final.v $(FASTER_BUILD)/final.spef flow/report_paths.tcl flow/settings.tcl \
  constraints/che_func.sdc scripts/path_classes.py
	rm -rf $(@D)
	mkdir -p $(@D)/worst $(@D)/failing
	set -- $(subst -, ,$*); for list in worst failing; do \
	  env BUILD_DIR=$(FASTER_BUILD) PATHS_MODE=func PATHS_CORNER=$$2 CORE_MHZ=$$3 PATHS_CHECKS=$$1 \
	    PATHS_SPEF=$(FASTER_BUILD)/final.spef PATHS_DIR=$(@D)/$$list PATHS_COUNT=10 PATHS_FAILING=$$([ $$list = failing ] && echo 1 || echo 0) \
	    $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/report_paths.tcl > $(@D)/$$list/session.log 2>&1 \
	    || { tail -20 $(@D)/$$list/session.log; exit 1; }; \
	done; \
	python3 scripts/path_classes.py --netlist $(FASTER_BUILD)/final.v --count 10 $(@D)/worst/$$1.tsv > /dev/null && \
	python3 scripts/path_classes.py --netlist $(FASTER_BUILD)/final.v --failing $(@D)/failing/$$1.tsv > /dev/null
	touch $@

$(FASTER_DIR)/faster_clocks.rst: $(foreach case,$(FASTER_CASES),$(FASTER_DIR)/$(case)/done)
	{ echo ".. generated by make faster-clocks from the routed layout $(FASTER_BUILD)/final.def"; echo; \
	  echo "======================"; echo "Slack at faster clocks"; echo "======================"; echo; \
	  echo "The routed layout timed by the layout tool on the flow's own parasitics ($(FASTER_BUILD)/final.spef),"; \
	  echo "func mode, setup at slow_1p08V_125C and hold at fast_1p32V_m40C, with the constraints' shares"; \
	  echo "of each period (3% setup uncertainty, port budgets), 5% OCV and core_clk at $(FASTER_MHZ) MHz."; echo; \
	  for case in $(FASTER_CASES); do check=$${case%%-*}; \
	    cat $(FASTER_DIR)/$$case/failing/$${check}_failing.rst; echo; \
	    [ $$check = hold ] || { cat $(FASTER_DIR)/$$case/worst/$$check.rst; echo; }; \
	  done; } > $@

# the PDK's antenna deck made stricter, on the final GDS; about half an hour on one thread
ANTENNA_BUILD ?= $(BUILD)

antenna-strict: $(ANTENNA_BUILD)/final.gds
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $< --top che --work $(ANTENNA_BUILD)/antenna_strict --threads 1

# the same deck with a 1,000 um wire out of each input pin, as long as the top's wire into a
# port may be; also about half an hour on one thread
antenna-probe: $(ANTENNA_BUILD)/final.gds $(ANTENNA_BUILD)/final.def
	$(PYTHON_EXE) scripts/antenna_probe.py --gds $< --def $(ANTENNA_BUILD)/final.def --top che --work $(ANTENNA_BUILD)/antenna_probe --threads 1

# own simulations from X, on the kit's cell and SRAM models
SIM_NETLIST ?= $(BUILD)/placed.v
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_RTL ?= $(DESIGN_FILES)
SEED ?= 1
CELL_MODELS := $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
  $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(MACROS)))

SCAN_DIR ?= build/scan
XPROP_DIR ?= build/xprop

# the ID register's value at each level, which the four-state run and the register port bench
# take from make: 0x43484501 for the base, its revisions and stepping B
EXPECTED_ID ?= 43484501

# $(call expected_id_args,FILE): the plusargs file with the ID, empty when no ID is given, so that
# the bench fails
define expected_id_args
mkdir -p $(dir $(1)) && printf '%s\n' $(addprefix +expected_id=,$(EXPECTED_ID)) > $(1)
endef

scan-sim: $(SIM_NETLIST)
	python3 tests/scan/scan_chains.py --netlist $< --plusargs $(SCAN_DIR)/chains.args
	@$(call simulate,$(SCAN_DIR)/shift.log,scan_shift_tb,$(CELL_MODELS) $< tests/scan/scan_shift_tb.sv,$(SCAN_DIR)/chains.args)

# both runs report before either fails
xprop-sim: $(SIM_NETLIST)
	@$(call expected_id_args,$(XPROP_DIR)/expected_id.args) || exit 1; \
	status=0; \
	echo "four-state run on the RTL"; \
	$(call simulate,$(XPROP_DIR)/rtl.log,xprop_tb,$(CELL_MODELS) $(SIM_RTL) tests/xprop/xprop_tb.sv,$(XPROP_DIR)/expected_id.args) || status=1; \
	echo "four-state run on $<"; \
	$(call simulate,$(XPROP_DIR)/netlist.log,xprop_tb,$(CELL_MODELS) $< tests/xprop/xprop_tb.sv,$(XPROP_DIR)/expected_id.args) || status=1; \
	exit $$status

# the run on the RTL alone, for a level whose netlist is not made yet
xprop-rtl:
	@$(call expected_id_args,$(XPROP_DIR)/expected_id.args) || exit 1; \
	echo "four-state run on the RTL"; \
	$(call simulate,$(XPROP_DIR)/rtl.log,xprop_tb,$(CELL_MODELS) $(SIM_RTL) tests/xprop/xprop_tb.sv,$(XPROP_DIR)/expected_id.args)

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

CI_STEPS = signoff-ci model-test lanes3-sim place equivalence early check-floorplan \
  "check-pin-order PIN_ORDER_DEF=$(BUILD)/placed.def" axil-port-sim reset-sweep-sim reset-sweep-broken \
  reset-memory-pins reset-memory-pins-broken \
  che-b-ci che-b-early "check-floorplan FLOORPLAN_DEF=$(STEP)/placed.def" che-b-axil che-b-resets \
  "reset-memory-pins RESET_PINS_NETLIST=$(STEP)/placed.v" \
  che-b1-ci che-b1-early che-b1-axil che-b1-locked-bench che-b1-resets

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
  "equivalence EQUIV_NETLIST=$(BUILD)/final.v" "reset-memory-pins RESET_PINS_NETLIST=$(BUILD)/final.v"
BASE_STEPS := views signoff-run current-density $(FINAL_CHECKS)
ECO_STEPS = eco eco-views signoff-eco-run "current-density SIGNOFF_OUT=build/signoff/che_eco CURRENT_DEF=$(ECO_SIGNED)/final.def" \
  eco-check "check-pin-order PIN_ORDER_DEF=$(ECO_SIGNED)/final.def"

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

# both antenna decks take half an hour on one thread each, so they run beside the sign-off runs.
# Three sign-off runs at once ran out of memory on 48 GB, so the rounds of the speed grade and
# of the low-power layout and the stepping's layout run one after the other beside the first
# two sign-off runs, the speed grade's and the low-power layout's sign-off runs after them,
# then stepping B's, and stepping B1's last.
signoff:
	$(MAKE) --no-print-directory gds
	@status=0; \
	$(MAKE) --no-print-directory -j 4 signoff-base signoff-eco signoff-antennas rounds || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-speed signoff-lp || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-che-b-steps signoff-che-b-antennas || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-che-b1-steps signoff-che-b1-antennas || status=1; \
	exit $$status

rounds:
	$(MAKE) --no-print-directory speed
	$(MAKE) --no-print-directory lp
	$(MAKE) --no-print-directory che-b
	$(MAKE) --no-print-directory che-b1

.PHONY: rounds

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
	@tmp=$$$$(mktemp $$@.XXXXXX); { sha256sum eco/round_$(1).tcl $(ECO_INPUTS); echo "core_clk $(ECO_CORE_MHZ) MHz"; } > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi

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

# the 128 MHz speed grade, made by timing ECO rounds on the routed base: round N starts from
# the layout of round N-1, round 1 from the base's, and is timed on sign-off's parasitics of
# its start; a round that gains nothing on sign-off's timing stops the series
SPEED := build/che_128
SPEED_MHZ := 128
SPEED_CONFIG := signoff/che_128.toml
SPEED_ROUNDS := 1 2
SPEED_LAST := $(lastword $(SPEED_ROUNDS))
speed_starts := $(BUILD) $(addprefix $(SPEED)/round_,$(SPEED_ROUNDS))
SPEED_LAST_START := $(word $(words $(SPEED_ROUNDS)),$(speed_starts))
SPEED_DIGESTS := $(SPEED)/digests

# sign-off's parasitics and slack of a layout at 128 MHz; the slack check may fail there,
# the extraction may not
%/signoff_timing/report.json: %/final.def %/final.gds $(SPEED_CONFIG) signoff/che_128.limits.toml designs/che_128.json \
  constraints/che_func.sdc constraints/che_shift.sdc scripts/eco_gain.py
	signoff run $(SPEED_CONFIG) --only parasitics,slack -D signed=$* --out $*/signoff_timing -j $(SIGNOFF_JOBS) \
	  > $*/signoff_timing.log 2>&1 || true
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|fail ' $*/signoff_timing.log
	python3 scripts/eco_gain.py --start $@

# $(call speed_round,ROUND,START_DIR,START_OF_START_DIR)
define speed_round
$(SPEED_DIGESTS)/round_$(1): FORCE
	@mkdir -p $(SPEED_DIGESTS)
	@tmp=$$$$(mktemp $$@.XXXXXX); { sha256sum eco/che_128/round_$(1).tcl $(ECO_INPUTS); echo "core_clk $(SPEED_MHZ) MHz"; } > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi

$(addprefix $(SPEED)/round_$(1)/final.,odb def v): export ECO_START := $(2)/final.odb
$(addprefix $(SPEED)/round_$(1)/final.,odb def v): export ECO_SIGNOFF_SPEF := $(2)/signoff_timing/parasitics
$(addprefix $(SPEED)/round_$(1)/final.,odb def v): export ECO_EDITS := eco/che_128/round_$(1).tcl
$(addprefix $(SPEED)/round_$(1)/final.,odb def v): export ECO_OUT := $(SPEED)/round_$(1)
$(addprefix $(SPEED)/round_$(1)/final.,odb def v): export ECO_CORE_MHZ := $(SPEED_MHZ)

$(addprefix $(SPEED)/round_$(1)/final.,odb def v) &: $(2)/final.def $(2)/signoff_timing/report.json $(SPEED_DIGESTS)/round_$(1)
	$(if $(3),python3 scripts/eco_gain.py --start $(3)/signoff_timing/report.json --round $(2)/signoff_timing/report.json)
	$$(call layout,flow/eco.tcl,$(SPEED)/round_$(1)/eco.log)
	grep -E '^(eco: (resized|core_clk|timer)|tns|worst)' $(SPEED)/round_$(1)/eco.log

$(SPEED)/round_$(1)/final.gds: $(SPEED)/round_$(1)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $$< --gds $$@ --top che
endef

$(foreach index,$(shell seq $(words $(SPEED_ROUNDS))),\
  $(eval $(call speed_round,$(word $(index),$(SPEED_ROUNDS)),$(word $(index),$(speed_starts)),$(if $(filter 1,$(index)),,$(word $(shell expr $(index) - 1),$(speed_starts))))))

SPEED_FINAL := $(addprefix $(SPEED)/final.,odb def v gds spef)

speed: $(SPEED_FINAL)

$(SPEED_FINAL): $(SPEED)/final.%: $(SPEED)/round_$(SPEED_LAST)/final.%
	cp $< $@

$(SPEED)/round_%/final.spef: $(SPEED)/round_%/final.def
	test -s $@

# worst paths and failing endpoints by class, before and after each round, on sign-off's
# parasitics at 128 MHz: setup at the slow corner and hold at the fast one
SPEED_PATH_CASES := setup-slow_1p08V_125C hold-fast_1p32V_m40C

define speed_paths
$(SPEED)/round_$(1)/paths/done: $(2)/signoff_timing/report.json $(SPEED)/round_$(1)/signoff_timing/report.json \
  flow/report_paths.tcl flow/settings.tcl constraints/che_func.sdc scripts/path_classes.py
	rm -rf $$(@D)
	for side in start:$(2) round:$(SPEED)/round_$(1); do layout=$$$${side#*:}; \
	  for case in $(SPEED_PATH_CASES); do check=$$$${case%%-*}; corner=$$$${case#*-}; \
	    for list in worst failing; do dir=$$(@D)/$$$${side%%:*}/$$$$case/$$$$list; mkdir -p $$$$dir; \
	      env BUILD_DIR=$$$$layout PATHS_MODE=func PATHS_CORNER=$$$$corner CORE_MHZ=$(SPEED_MHZ) PATHS_CHECKS=$$$$check \
	        PATHS_SPEF=$$$$layout/signoff_timing/parasitics/$$$$corner.spef PATHS_DIR=$$$$dir PATHS_COUNT=10 \
	        PATHS_FAILING=$$$$([ $$$$list = failing ] && echo 1 || echo 0) \
	        $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/report_paths.tcl > $$$$dir/session.log 2>&1 \
	        || { tail -20 $$$$dir/session.log; exit 1; }; \
	    done; \
	    python3 scripts/path_classes.py --netlist $$$$layout/final.v --count 10 $$(@D)/$$$${side%%:*}/$$$$case/worst/$$$$check.tsv > /dev/null && \
	    python3 scripts/path_classes.py --netlist $$$$layout/final.v --failing $$(@D)/$$$${side%%:*}/$$$$case/failing/$$$$check.tsv > /dev/null \
	    || exit 1; \
	  done; \
	done
	touch $$@
endef

$(foreach index,$(shell seq $(words $(SPEED_ROUNDS))),\
  $(eval $(call speed_paths,$(word $(index),$(SPEED_ROUNDS)),$(word $(index),$(speed_starts)))))

speed-paths: $(foreach round,$(SPEED_ROUNDS),$(SPEED)/round_$(round)/paths/done)

# every round against its start and the round limits, the last also against the base where
# there are several; each round's netlist proved against the base's routed netlist; and the
# last round's gain on sign-off's timing; all run before any fails
speed_pairs := $(join $(addsuffix /final.def=,$(wordlist 1,$(words $(SPEED_ROUNDS)),$(speed_starts))), \
  $(addsuffix /final.def,$(addprefix $(SPEED)/round_,$(SPEED_ROUNDS))))

speed-check: $(SPEED_FINAL) $(BUILD)/final.def $(BUILD)/final.v $(SPEED)/round_$(SPEED_LAST)/signoff_timing/report.json
	@status=0; \
	for pair in $(speed_pairs); do \
	  python3 scripts/eco_compare.py --start $${pair%%=*} --round $${pair#*=} || status=1; \
	done; \
	$(if $(word 2,$(SPEED_ROUNDS)),python3 scripts/eco_compare.py --start $(BUILD)/final.def --round $(SPEED)/final.def || status=1;) \
	for round in $(SPEED_ROUNDS); do \
	  $(call prove_netlists,$(BUILD)/final.v,$(SPEED)/round_$$round/final.v,$(SPEED)/round_$$round/equivalence) || status=1; \
	done; \
	python3 scripts/eco_gain.py --start $(SPEED_LAST_START)/signoff_timing/report.json \
	  --round $(SPEED)/round_$(SPEED_LAST)/signoff_timing/report.json || status=1; \
	exit $$status

# hand-off views of the speed grade, from the last round, each timing view in a session of
# its own; both modes' constraints carry core_clk at 128 MHz, since the bounds follow it
SPEED_VIEWS := $(SPEED)/views
SPEED_VIEW_SCRATCH := $(SPEED)/views_scratch
SPEED_FUNC_SDC := $(SPEED_VIEWS)/che_func_128M.sdc
SPEED_SHIFT_SDC := $(SPEED_VIEWS)/che_shift_128M.sdc
SPEED_VIEW_SDC := $(SPEED_VIEW_SCRATCH)/che_views.sdc

speed-views: $(addprefix $(SPEED_VIEWS)/,che.gds che.lef che.v che_func_128M.sdc che_shift_128M.sdc che_pin_order.csv) \
  $(foreach corner,$(VIEW_CORNERS),$(SPEED_VIEWS)/che_$(corner).lib $(SPEED_VIEWS)/che_$(corner).spef)

$(SPEED_VIEWS)/che.gds: $(SPEED)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(SPEED_VIEWS)/che.v: $(SPEED)/final.v
	mkdir -p $(@D)
	cp $< $@

$(SPEED_VIEWS)/che_pin_order.csv: $(SPEED)/final.def scripts/pin_order.py doc/pin_order.csv
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --check doc/pin_order.csv
	python3 scripts/pin_order.py --def $< --rst $(@D)/che_pin_order.rst --csv $@

$(SPEED_VIEWS)/che_%_128M.sdc: constraints/che_%.sdc
	mkdir -p $(@D)
	{ echo "# generated by make speed-views from constraints/che_$*.sdc: core_clk at $(SPEED_MHZ) MHz"; \
	  echo "set ::env(CORE_MHZ) $(SPEED_MHZ)"; \
	  echo; cat $<; } > $@

$(SPEED_VIEWS)/che.lef: $(SPEED)/final.odb flow/abstract.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(call view_session,flow/abstract.tcl,$(SPEED_VIEW_SCRATCH)/abstract.log,BUILD_DIR=$(SPEED) VIEW_DIR=$(SPEED_VIEWS))

$(SPEED_VIEW_SDC): $(SPEED_FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'driving_cell' $@

$(SPEED_VIEWS)/che_%.lib $(SPEED_VIEWS)/che_%.spef: $(SPEED)/final.odb $(SPEED_VIEW_SDC) flow/timing_model.tcl flow/settings.tcl
	mkdir -p $(SPEED_VIEWS)
	$(call view_session,flow/timing_model.tcl,$(SPEED_VIEW_SCRATCH)/timing_model_$*.log,BUILD_DIR=$(SPEED) VIEW_DIR=$(SPEED_VIEWS) VIEW_CORNER=$* VIEW_SDC=$(SPEED_VIEW_SDC) VIEW_SCRATCH=$(SPEED_VIEW_SCRATCH))

# the speed grade's sign-off, its frozen check against the last round's start
signoff-speed-run:
	signoff run $(SPEED_CONFIG) -j $(SIGNOFF_JOBS) -D signed=$(SPEED) -D start=$(SPEED_LAST_START) $(SIGNOFF_FLAGS)

# the round layout at each clock of the three revisions, on the flow's own parasitics
speed-clocks:
	$(MAKE) --no-print-directory faster-clocks FASTER_BUILD=$(SPEED) FASTER_MHZ="111.36 115.2 128"

SPEED_STEPS := speed-views signoff-speed-run "current-density SIGNOFF_OUT=build/signoff/che_128 CURRENT_DEF=$(SPEED)/final.def" \
  speed-check speed-paths speed-clocks \
  "check-pin-order PIN_ORDER_DEF=$(SPEED)/final.def" "check-floorplan FLOORPLAN_DEF=$(SPEED)/final.def" \
  "scan-sim SIM_NETLIST=$(SPEED)/final.v SCAN_DIR=$(SPEED)/scan" "reset-memory-pins RESET_PINS_NETLIST=$(SPEED)/final.v"

signoff-speed-steps:
	$(call run_steps,$(SPEED_STEPS))

signoff-speed-antennas:
	$(call run_steps,"antenna-strict ANTENNA_BUILD=$(SPEED)" "antenna-probe ANTENNA_BUILD=$(SPEED)")

# the rounds first, then their sign-off beside the antenna decks on their GDS
signoff-speed:
	$(MAKE) --no-print-directory speed
	$(MAKE) --no-print-directory -j 2 signoff-speed-steps signoff-speed-antennas

.PHONY: speed speed-paths speed-check speed-views signoff-speed-run speed-clocks signoff-speed-steps signoff-speed-antennas signoff-speed

# the low-power layout of the 115.2 MHz revision, made by power-recovery ECO rounds on the
# routed base: round N starts from the layout of round N-1, round 1 from the base's, and is
# judged on sign-off's parasitics, timing and power of its start; a round that gains less
# than 0.1 mW stops the series
LP := build/che_lp
LP_MHZ := 115.2
LP_CONFIG := signoff/che_lp.toml
LP_ROUNDS := 1
LP_LAST := $(lastword $(LP_ROUNDS))
lp_starts := $(BUILD) $(addprefix $(LP)/round_,$(LP_ROUNDS))
LP_LAST_START := $(word $(words $(LP_ROUNDS)),$(lp_starts))
LP_DIGESTS := $(LP)/digests

# per-round limits of a power round, as signoff/che_lp.toml states them with their reasons
LP_MAX_RESIZED_SHARE := 0.1
LP_MAX_ADDED := 100
LP_MAX_REMOVED := 0
LP_MAX_MOVED := 1000

# sign-off's parasitics, slack, slew, capacitance and fanout, and power of a layout at
# 115.2 MHz; slack, limits and power may fail there, the extraction may not
%/signoff_lp/report.json: %/final.def %/final.gds $(LP_CONFIG) signoff/che_lp.limits.toml designs/che_eco.json \
  constraints/che_func.sdc constraints/che_shift.sdc scripts/eco_gain.py
	signoff run $(LP_CONFIG) --only parasitics,slack,electrical,power -D signed=$* --out $*/signoff_lp -j $(SIGNOFF_JOBS) \
	  > $*/signoff_lp.log 2>&1 || true
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF|figures)|fail ' $*/signoff_lp.log
	python3 scripts/eco_gain.py --power --start $@

# $(call lp_round,ROUND,START_DIR,START_OF_START_DIR)
define lp_round
$(LP_DIGESTS)/round_$(1): FORCE
	@mkdir -p $(LP_DIGESTS)
	@tmp=$$$$(mktemp $$@.XXXXXX); { sha256sum eco/che_lp/round_$(1).tcl $(ECO_INPUTS); echo "core_clk $(LP_MHZ) MHz"; } > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi

$(addprefix $(LP)/round_$(1)/final.,odb def v): export ECO_START := $(2)/final.odb
$(addprefix $(LP)/round_$(1)/final.,odb def v): export ECO_SIGNOFF_SPEF := $(2)/signoff_lp/parasitics
$(addprefix $(LP)/round_$(1)/final.,odb def v): export ECO_POWER_ACTIVITY := $(2)/signoff_lp/activity/activity.tcl
$(addprefix $(LP)/round_$(1)/final.,odb def v): export ECO_EDITS := eco/che_lp/round_$(1).tcl
$(addprefix $(LP)/round_$(1)/final.,odb def v): export ECO_OUT := $(LP)/round_$(1)
$(addprefix $(LP)/round_$(1)/final.,odb def v): export ECO_CORE_MHZ := $(LP_MHZ)

$(addprefix $(LP)/round_$(1)/final.,odb def v) &: $(2)/final.def $(2)/signoff_lp/report.json $(LP_DIGESTS)/round_$(1)
	$(if $(3),python3 scripts/eco_gain.py --power --start $(3)/signoff_lp/report.json --round $(2)/signoff_lp/report.json)
	$$(call layout,flow/eco.tcl,$(LP)/round_$(1)/eco.log)
	grep -E '^(eco: (resized|core_clk|timer|power)|bypass_buffers|size_down_cells|tns|worst)' $(LP)/round_$(1)/eco.log

$(LP)/round_$(1)/final.gds: $(LP)/round_$(1)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $$< --gds $$@ --top che
endef

$(foreach index,$(shell seq $(words $(LP_ROUNDS))),\
  $(eval $(call lp_round,$(word $(index),$(LP_ROUNDS)),$(word $(index),$(lp_starts)),$(if $(filter 1,$(index)),,$(word $(shell expr $(index) - 1),$(lp_starts))))))

LP_FINAL := $(addprefix $(LP)/final.,odb def v gds spef)

lp: $(LP_FINAL)

$(LP_FINAL): $(LP)/final.%: $(LP)/round_$(LP_LAST)/final.%
	cp $< $@

$(LP)/round_%/final.spef: $(LP)/round_%/final.def
	test -s $@

# power by group and by unit and the setup slack histogram, before and after each round, on
# sign-off's parasitics and the workload's activity of each layout
define lp_power
$(2)/power/breakdown.rst: $(2)/final.def $(2)/signoff_lp/report.json flow/power_breakdown.tcl flow/endpoint_slacks.tcl \
  flow/settings.tcl constraints/che_func.sdc scripts/power_breakdown.py
	mkdir -p $$(@D)
	env BUILD_DIR=$(2) CORE_MHZ=$(LP_MHZ) POWER_DEF=$(2)/final.def POWER_SPEF=$(2)/signoff_lp/parasitics/typ_1p20V_25C.spef \
	  POWER_ACTIVITY=$(2)/signoff_lp/activity/activity.tcl POWER_OUT=$$(@D)/instances.tsv \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/power_breakdown.tcl > $$(@D)/power.log 2>&1 \
	  || { tail -20 $$(@D)/power.log; exit 1; }
	env BUILD_DIR=$(2) CORE_MHZ=$(LP_MHZ) SLACK_DEF=$(2)/final.def SLACK_SPEF=$(2)/signoff_lp/parasitics/slow_1p08V_125C.spef \
	  SLACK_OUT=$$(@D)/endpoint_slacks.tsv \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/endpoint_slacks.tcl > $$(@D)/slacks.log 2>&1 \
	  || { tail -20 $$(@D)/slacks.log; exit 1; }
	python3 scripts/power_breakdown.py --instances $$(@D)/instances.tsv --signoff $(2)/signoff_lp --config $(LP_CONFIG) \
	  --clock-pins-mw $$$$(sed -n 's/^power_breakdown: register_clock_pins_w //p' $$(@D)/power.log | awk '{print $$$$1 * 1e3}') \
	  --slacks $$(@D)/endpoint_slacks.tsv > $$@
endef

$(foreach start,$(lp_starts),$(eval $(call lp_power,,$(start))))

lp-power: $(addsuffix /power/breakdown.rst,$(lp_starts))

# every round against its start and the round limits, the last also against the base where
# there are several; each round's netlist proved against the base's routed netlist; and the
# last round's gain in power on sign-off's figures; all run before any fails
lp_pairs := $(join $(addsuffix /final.def=,$(wordlist 1,$(words $(LP_ROUNDS)),$(lp_starts))), \
  $(addsuffix /final.def,$(addprefix $(LP)/round_,$(LP_ROUNDS))))
LP_LIMITS := --max-resized-share $(LP_MAX_RESIZED_SHARE) --max-added $(LP_MAX_ADDED) --max-removed $(LP_MAX_REMOVED) \
  --max-moved $(LP_MAX_MOVED)

lp-check: $(LP_FINAL) $(BUILD)/final.def $(BUILD)/final.v $(LP)/round_$(LP_LAST)/signoff_lp/report.json
	@status=0; \
	for pair in $(lp_pairs); do \
	  python3 scripts/eco_compare.py --start $${pair%%=*} --round $${pair#*=} $(LP_LIMITS) || status=1; \
	done; \
	$(if $(word 2,$(LP_ROUNDS)),python3 scripts/eco_compare.py --start $(BUILD)/final.def --round $(LP)/final.def \
	  --max-resized-share 1 --max-added $(LP_MAX_ADDED) --max-removed 1000000 --max-moved 1000000 || status=1;) \
	for round in $(LP_ROUNDS); do \
	  $(call prove_netlists,$(BUILD)/final.v,$(LP)/round_$$round/final.v,$(LP)/round_$$round/equivalence) || status=1; \
	done; \
	python3 scripts/eco_gain.py --power --start $(LP_LAST_START)/signoff_lp/report.json \
	  --round $(LP)/round_$(LP_LAST)/signoff_lp/report.json || status=1; \
	exit $$status

# hand-off views of the low-power layout, from the last round, each timing view in a session
# of its own; both modes' constraints carry core_clk at 115.2 MHz
LP_VIEWS := $(LP)/views
LP_VIEW_SCRATCH := $(LP)/views_scratch
LP_FUNC_SDC := $(LP_VIEWS)/che_func_115M2.sdc
LP_SHIFT_SDC := $(LP_VIEWS)/che_shift_115M2.sdc
LP_VIEW_SDC := $(LP_VIEW_SCRATCH)/che_views.sdc

lp-views: $(addprefix $(LP_VIEWS)/,che.gds che.lef che.v che_func_115M2.sdc che_shift_115M2.sdc che_pin_order.csv) \
  $(foreach corner,$(VIEW_CORNERS),$(LP_VIEWS)/che_$(corner).lib $(LP_VIEWS)/che_$(corner).spef) $(VIEWS)/che.lef
	@if cmp -s $(LP_VIEWS)/che.lef $(VIEWS)/che.lef; then echo "lp-views: the LEF equals the base's"; \
	  else echo "lp-views: the LEF differs from the base's"; fi

$(LP_VIEWS)/che.gds: $(LP)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(LP_VIEWS)/che.v: $(LP)/final.v
	mkdir -p $(@D)
	cp $< $@

$(LP_VIEWS)/che_pin_order.csv: $(LP)/final.def scripts/pin_order.py doc/pin_order.csv
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --check doc/pin_order.csv
	python3 scripts/pin_order.py --def $< --rst $(@D)/che_pin_order.rst --csv $@

$(LP_VIEWS)/che_%_115M2.sdc: constraints/che_%.sdc
	mkdir -p $(@D)
	{ echo "# generated by make lp-views from constraints/che_$*.sdc: core_clk at $(LP_MHZ) MHz"; \
	  echo "set ::env(CORE_MHZ) $(LP_MHZ)"; \
	  echo; cat $<; } > $@

$(LP_VIEWS)/che.lef: $(LP)/final.odb flow/abstract.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(call view_session,flow/abstract.tcl,$(LP_VIEW_SCRATCH)/abstract.log,BUILD_DIR=$(LP) VIEW_DIR=$(LP_VIEWS))

$(LP_VIEW_SDC): $(LP_FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'driving_cell' $@

$(LP_VIEWS)/che_%.lib $(LP_VIEWS)/che_%.spef: $(LP)/final.odb $(LP_VIEW_SDC) flow/timing_model.tcl flow/settings.tcl
	mkdir -p $(LP_VIEWS)
	$(call view_session,flow/timing_model.tcl,$(LP_VIEW_SCRATCH)/timing_model_$*.log,BUILD_DIR=$(LP) VIEW_DIR=$(LP_VIEWS) VIEW_CORNER=$* VIEW_SDC=$(LP_VIEW_SDC) VIEW_SCRATCH=$(LP_VIEW_SCRATCH))

# the low-power layout's sign-off, its frozen check against the last round's start
signoff-lp-run:
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) -D signed=$(LP) -D start=$(LP_LAST_START) $(SIGNOFF_FLAGS)

# the layout at the base's clock too: timed by the layout tool on the flow's own parasitics,
# and its power at the workload at 111.36 MHz by sign-off's power check under the base's
# configuration
lp-clocks:
	$(MAKE) --no-print-directory faster-clocks FASTER_BUILD=$(LP) FASTER_MHZ="111.36 115.2"

$(LP)/synth:
	ln -sfn $(abspath $(BUILD)/synth) $@

$(LP)/signoff_111/report.json: $(LP)/final.def $(LP)/final.gds $(LP)/synth signoff/che.toml
	signoff run signoff/che.toml --only parasitics,slack,power -D build=$(LP) --out $(LP)/signoff_111 -j $(SIGNOFF_JOBS) \
	  > $(LP)/signoff_111.log 2>&1 || { tail -20 $(LP)/signoff_111.log; exit 1; }
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF|figures)|fail ' $(LP)/signoff_111.log

lp-base-clock: lp-clocks $(LP)/signoff_111/report.json

LP_STEPS := lp-views signoff-lp-run "current-density SIGNOFF_OUT=build/signoff/che_lp CURRENT_DEF=$(LP)/final.def" \
  lp-check lp-power lp-base-clock \
  "check-pin-order PIN_ORDER_DEF=$(LP)/final.def" "check-floorplan FLOORPLAN_DEF=$(LP)/final.def" \
  "scan-sim SIM_NETLIST=$(LP)/final.v SCAN_DIR=$(LP)/scan" "reset-memory-pins RESET_PINS_NETLIST=$(LP)/final.v"

signoff-lp-steps:
	$(call run_steps,$(LP_STEPS))

signoff-lp-antennas:
	$(call run_steps,"antenna-strict ANTENNA_BUILD=$(LP)" "antenna-probe ANTENNA_BUILD=$(LP)")

# the rounds first, then their sign-off beside the antenna decks on their GDS
signoff-lp:
	$(MAKE) --no-print-directory lp
	$(MAKE) --no-print-directory -j 2 signoff-lp-steps signoff-lp-antennas

.PHONY: lp lp-power lp-check lp-views signoff-lp-run lp-clocks lp-base-clock signoff-lp-steps signoff-lp-antennas signoff-lp

# trials on the routed base that stop after their edits, with the power and timing that they
# leave: the layout tool's power recovery, buffer removal, and a bound without timing
LP_TRIALS := $(basename $(notdir $(wildcard eco/che_lp/trials/*.tcl)))

$(LP)/trials/%/eco.log: eco/che_lp/trials/%.tcl $(BUILD)/final.def $(BUILD)/signoff_lp/report.json $(ECO_INPUTS)
	mkdir -p $(@D)
	env BUILD_DIR=$(BUILD) ECO_TRIAL=1 ECO_START=$(BUILD)/final.odb ECO_EDITS=$< ECO_OUT=$(@D) ECO_CORE_MHZ=$(LP_MHZ) \
	  ECO_SIGNOFF_SPEF=$(BUILD)/signoff_lp/parasitics ECO_POWER_ACTIVITY=$(BUILD)/signoff_lp/activity/activity.tcl \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/eco.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

lp-trials: $(foreach trial,$(LP_TRIALS),$(LP)/trials/$(trial)/eco.log)
	@grep -h -E '^eco: (power at the start|trial)' $^

.PHONY: lp-trials

# the next round's edits as a trial on the last round: a gain under 0.1 mW there ends the series
LP_NEXT := $(shell expr $(LP_LAST) + 1)

$(LP)/trials/round_$(LP_NEXT)/eco.log: eco/che_lp/round_$(LP_NEXT).tcl $(LP)/round_$(LP_LAST)/final.def \
  $(LP)/round_$(LP_LAST)/signoff_lp/report.json $(ECO_INPUTS)
	mkdir -p $(@D)
	env BUILD_DIR=$(BUILD) ECO_TRIAL=1 ECO_START=$(LP)/round_$(LP_LAST)/final.odb ECO_EDITS=$< ECO_OUT=$(@D) \
	  ECO_CORE_MHZ=$(LP_MHZ) ECO_SIGNOFF_SPEF=$(LP)/round_$(LP_LAST)/signoff_lp/parasitics \
	  ECO_POWER_ACTIVITY=$(LP)/round_$(LP_LAST)/signoff_lp/activity/activity.tcl \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/eco.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -h -E '^(eco: (power at the start|trial)|size_down_cells|bypass_buffers)' $@

lp-next-trial: $(LP)/trials/round_$(LP_NEXT)/eco.log

.PHONY: lp-next-trial

# stepping B of the 115.2 MHz revision: the clock-gating analysis on the revision's layout,
# from sign-off's power per instance at the workload
runs/power/gating.rst: $(BUILD)/signoff_lp/report.json $(BUILD)/final.v scripts/gating_analysis.py eco/che_b/gating_plan.json
	python3 scripts/gating_analysis.py --run $(BUILD)/signoff_lp --netlist $(BUILD)/final.v \
	  --plan eco/che_b/gating_plan.json --goal-mw 34.0 > $@.tmp
	mv $@.tmp $@

gating: runs/power/gating.rst

.PHONY: gating

# the stepping's RTL: a copy of the frozen RTL with the stepping's patch, made again when
# either changes in content
STEP := build/che_b
STEP_RTL := $(addprefix $(STEP)/,$(RTL))
STEP_CONFIG := signoff/che_b.toml
STEP_MHZ := 115.2
STEP_CLOCK_EDITS := eco/che_b/clock_round_1.tcl eco/che_b/clock_round_2.tcl
STEP_MAKE = $(MAKE) --no-print-directory BUILD=$(STEP) RTL="$(STEP_RTL)" FLOW_SETTINGS=flow/che_b.tcl \
  CLOCK_EDITS="$(STEP_CLOCK_EDITS)" CLOCK_EDITS_MHZ=$(STEP_MHZ)

$(STEP)/digests/rtl: FORCE
	@mkdir -p $(@D)
	@tmp=$$(mktemp $@.XXXXXX); sha256sum $(RTL) eco/che_b/rtl.patch > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

$(STEP_RTL) &: $(STEP)/digests/rtl
	rm -rf $(STEP)/rtl
	cp -r rtl $(STEP)/rtl
	patch -s -p1 -d $(STEP) < eco/che_b/rtl.patch
	touch $(STEP_RTL)

che-b-rtl: $(STEP_RTL)

# synthesis at 115.2 MHz and the layout on the base's floorplan, closed at 115.2 MHz, to GDS
che-b: $(STEP_RTL)
	+$(STEP_MAKE) gds

# the stepping's RTL checks and its placement's early sign-off, in CI after make has made
# the stepping's RTL
che-b-ci: $(STEP_RTL)
	signoff run $(STEP_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci_che_b -j $(THREADS)

che-b-place: $(STEP_RTL)
	+$(STEP_MAKE) place

che-b-early: che-b-place
	signoff run $(STEP_CONFIG) --early $(STEP)/placed.def -j $(THREADS)

.PHONY: che-b-rtl che-b che-b-ci che-b-place che-b-early

# the register port's own bench: the order of a write offered just after a read, and the first
# answer after axil_rst_n
AXIL_RTL ?= $(DESIGN_FILES)
AXIL_DIR ?= build/axil

.PHONY: axil-port-sim axil-port-broken

axil-port-sim:
	@$(if $(strip $(AXIL_RTL)),,$(error no RTL files for axil-port-sim))$(call expected_id_args,$(AXIL_DIR)/expected_id.args) || exit 1; \
	$(call simulate,$(AXIL_DIR)/port.$(SEED).log,axil_port_tb,$(CELL_MODELS) $(AXIL_RTL) tests/axil/axil_port_tb.sv,$(AXIL_DIR)/expected_id.args)

# core_rst_n swept across a short window's hand-off, a record's last word and the slot cycles event,
# two dropped windows counted at every dfe_clk phase, and DROP_CUT counted past its saturation, at
# both lane counts; both runs report before either fails
RESET_RTL ?= $(DESIGN_FILES)
RESET_DIR ?= build/resets
RESET_BROKEN := build/resets_broken

.PHONY: reset-sweep-sim reset-sweep-broken

reset-sweep-sim:
	@$(if $(strip $(RESET_RTL)),,$(error no RTL files for reset-sweep-sim))status=0; \
	for lanes in 2 3; do \
	  echo "reset sweep at LANES = $$lanes"; start=$$(date +%s); \
	  $(call simulate,$(RESET_DIR)/lanes$$lanes.log,reset_sweep_tb,$(CELL_MODELS) $(RESET_RTL) tests/resets/reset_sweep_tb.sv,,CHE_LANES=$$lanes) \
	    || { status=1; echo "reset sweep at LANES = $$lanes failed"; }; \
	  echo "reset sweep at LANES = $$lanes took $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# the sweep on a copy of rtl/ whose DROP_CUT stops at 254, where the cut count must fail
reset-sweep-broken:
	@rm -rf $(RESET_BROKEN) && mkdir -p $(RESET_BROKEN) && cp -r rtl $(RESET_BROKEN)/ \
	  && patch -s -p1 -d $(RESET_BROKEN) < tests/resets/broken_drop_cut_limit.diff \
	  || { echo "tests/resets/broken_drop_cut_limit.diff does not apply"; exit 1; }; \
	if $(call simulate,$(RESET_BROKEN)/lanes2.log,reset_sweep_tb,$(CELL_MODELS) $(addprefix $(RESET_BROKEN)/,$(DESIGN_FILES)) tests/resets/reset_sweep_tb.sv,,CHE_LANES=2) > /dev/null; then \
	  echo "reset-sweep-broken: the sweep passed on the broken copy, failed"; exit 1; fi; \
	grep -E '^DROP_CUT|^[0-9]+ passed' $(RESET_BROKEN)/lanes2.log; \
	if grep -Eq '^[0-9]+ passed, 1 failed$$' $(RESET_BROKEN)/lanes2.log \
	    && grep -q '^DROP_CUT over .*after 255 cut windows.*failed$$' $(RESET_BROKEN)/lanes2.log; then \
	  echo "reset-sweep-broken: the sweep failed on the broken copy as it should, passed"; \
	else echo "reset-sweep-broken: the sweep stopped without failing the cut count, failed"; exit 1; fi

# $(call axil_broken,N,DIFF,CHECK): the bench on a copy of rtl/ with DIFF applied, which passes only
# when the bench runs to its closing line and CHECK is among the failed checks
define axil_broken
( copy=$(AXIL_DIR)/broken_$(1); rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ \
    && patch -s -p1 -d $$copy < $(2) || { echo "$(2) does not apply"; exit 1; }; \
  $(call expected_id_args,$$copy/expected_id.args) || exit 1; \
  if $(call simulate,$$copy/port.log,axil_port_tb,$(CELL_MODELS) $(addprefix $$copy/,$(DESIGN_FILES)) tests/axil/axil_port_tb.sv,$$copy/expected_id.args) > /dev/null; then \
    echo "$(2): the bench passed on the broken copy, failed"; exit 1; fi; \
  grep -E '^ERROR|failed$$' $$copy/port.log | head -12; \
  if grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$copy/port.log && grep -q '^$(3).*failed$$' $$copy/port.log; then \
    echo "$(2): the bench failed on the broken copy as it should, passed"; \
  else \
    echo "$(2): the bench stopped without failing $(3), failed"; exit 1; \
  fi )
endef

axil-port-broken:
	@status=0; \
	$(call axil_broken,1,tests/axil/broken_write_after_read.diff,write 1 cycle after read) || status=1; \
	$(call axil_broken,2,tests/axil/broken_reset_answer.diff,answer after reset) || status=1; \
	exit $$status

# the memories that keep their contents through every reset: no asynchronous reset may move
# an address, data or mask pin of theirs or raise an enable
RESET_PINS_NETLIST ?= $(BUILD)/synth/che.v
RESET_PINS_MEMORIES := u_cap0.u_macro u_cap1.u_macro u_gram.u_macro u_pinv.u_macro
RESET_PINS_BROKEN := build/reset_pins_broken
STDCELL_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: reset-memory-pins reset-memory-pins-broken

reset-memory-pins: $(RESET_PINS_NETLIST)
	python3 scripts/reset_memory_pins.py --netlist $< --liberty $(STDCELL_SLOW_LIB) \
	  $(addprefix --memory ,$(RESET_PINS_MEMORIES)) --reset core_rst_n --reset axil_rst_n --reset dfe_rst_n \
	  --constant test_mode=0 --constant scan_en=0

# the check on a netlist of the RTL with the capture's window state reset asynchronously again,
# where it must fail on the capture memories' address and enable pins
reset-memory-pins-broken:
	rm -rf $(RESET_PINS_BROKEN) && mkdir -p $(RESET_PINS_BROKEN) && cp -r rtl $(RESET_PINS_BROKEN)/
	patch -s -p1 -d $(RESET_PINS_BROKEN) < tests/resets/broken_window_state.diff
	+$(MAKE) --no-print-directory BUILD=$(RESET_PINS_BROKEN) RTL="$(addprefix $(RESET_PINS_BROKEN)/,$(RTL))" \
	  $(RESET_PINS_BROKEN)/synth/che.v > $(RESET_PINS_BROKEN)/synth.log
	@if $(MAKE) --no-print-directory reset-memory-pins RESET_PINS_NETLIST=$(RESET_PINS_BROKEN)/synth/che.v \
	    > $(RESET_PINS_BROKEN)/check.log 2>&1; then \
	  echo "reset-memory-pins-broken: the check passed on the broken copy, failed"; exit 1; fi; \
	grep -E 'A_(ADDR\[0\]|MEN)|FAIL' $(RESET_PINS_BROKEN)/check.log; \
	if grep -q 'u_cap0.u_macro.A_ADDR\[0\]: 1 asynchronously reset' $(RESET_PINS_BROKEN)/check.log \
	    && grep -q 'u_cap0.u_macro.A_MEN: .*raises the pin' $(RESET_PINS_BROKEN)/check.log; then \
	  echo "reset-memory-pins-broken: the check failed on the broken copy as it should, passed"; \
	else echo "reset-memory-pins-broken: the check stopped without failing the capture pins, failed"; exit 1; fi

# clock insertion and skew of a routed layout, one timing session a corner on sign-off's
# parasitics, held to the base's; both reports use the stepping's core_clk, which moves no
# clock arrival but keeps the two sessions alike
CLOCK_MHZ ?= 115.2
CLOCK_STEPPING ?= build/che_b
CLOCK_BASE_SPEF ?= $(BUILD)/signoff_lp/parasitics
CLOCK_STEPPING_SPEF ?= build/signoff/che_b/parasitics
CLOCK_BASE_OUT := $(BUILD)/clock_tree
CLOCK_STEPPING_OUT ?= $(CLOCK_STEPPING)/clock_tree

# The layouts, parasitics and timing models are read as they stand and never named as
# prerequisites: other rules make them, and naming them here would rerun those stages (an
# ECO round or the whole flow) whenever one of their own inputs is newer. The sessions take
# seconds, so the reports are made on every call.
# $(call clock_tree,BUILD_DIR,SPEF_DIR,OUT_DIR)
define clock_tree
$(3)/%.tsv: flow/clock_tree_report.tcl flow/settings.tcl constraints/che_func.sdc FORCE
	test -s $(1)/final.odb -o -s $(1)/final.def
	test -s $(2)/$$*.spef
	mkdir -p $$(@D)
	env BUILD_DIR=$(1) CORE_MHZ=$(CLOCK_MHZ) CLOCK_CORNER=$$* CLOCK_SPEF=$(2)/$$*.spef CLOCK_OUT=$$@.tmp \
	  CLOCK_PORT_SINKS=$$(@D)/$$*_port_sinks.tsv \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/clock_tree_report.tcl > $$(@D)/$$*.log 2>&1 \
	  || { tail -20 $$(@D)/$$*.log; exit 1; }
	grep '^clock_tree_report:' $$(@D)/$$*.log
	mv $$@.tmp $$@

$(3)/clock_tree.tsv: $(foreach corner,$(VIEW_CORNERS),$(3)/$(corner).tsv)
	cat $$^ > $$@
endef

$(eval $(call clock_tree,$(BUILD),$(CLOCK_BASE_SPEF),$(CLOCK_BASE_OUT)))
$(if $(filter-out $(CLOCK_BASE_OUT),$(CLOCK_STEPPING_OUT)),\
  $(eval $(call clock_tree,$(CLOCK_STEPPING),$(CLOCK_STEPPING_SPEF),$(CLOCK_STEPPING_OUT))))

clock-tree: $(CLOCK_BASE_OUT)/clock_tree.tsv

clock-latency: $(CLOCK_BASE_OUT)/clock_tree.tsv $(CLOCK_STEPPING_OUT)/clock_tree.tsv scripts/clock_latency.py
	python3 scripts/clock_latency.py --base $(CLOCK_BASE_OUT)/clock_tree.tsv \
	  --stepping $(CLOCK_STEPPING_OUT)/clock_tree.tsv --corners $(VIEW_CORNERS) \
	  --base-lib $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/che_$(corner).lib) \
	  --stepping-lib $(foreach corner,$(VIEW_CORNERS),$(CLOCK_STEPPING)/views/che_$(corner).lib)

# a proposal of clock cell resizes for one round of a stepping's clock edits, from its layout
# and sign-off's parasitics, held to the base's clock report; the round files in eco/ start
# from it. Outside the build and CI.
CLOCK_PLAN_LAYOUT ?= $(STEP)/final.odb
CLOCK_PLAN_SPEF ?= build/signoff/che_b/parasitics
CLOCK_PLAN_DEPTH ?= 4
CLOCK_PLAN_MARGIN ?= 0.2
CLOCK_PLAN_SKIP ?=
CLOCK_PLAN_KEEP ?=
CLOCK_PLAN ?= build/clock_plan
clock_plan_files = $(foreach corner,$(VIEW_CORNERS),$(CLOCK_PLAN)/$(corner)_$(1).tsv)

clock-edits-plan: $(CLOCK_BASE_OUT)/clock_tree.tsv flow/clock_tree_report.tcl flow/clock_sensitivity.tcl scripts/clock_edits.py
	mkdir -p $(CLOCK_PLAN)
	for corner in $(VIEW_CORNERS); do \
	  env BUILD_DIR=$(CLOCK_PLAN) CLOCK_LAYOUT=$(CLOCK_PLAN_LAYOUT) CORE_MHZ=$(CLOCK_MHZ) CLOCK_CORNER=$$corner \
	    CLOCK_SPEF=$(CLOCK_PLAN_SPEF)/$$corner.spef \
	    CLOCK_OUT=$(CLOCK_PLAN)/$$corner.tsv CLOCK_PORT_SINKS=$(CLOCK_PLAN)/$${corner}_ports.tsv \
	    CLOCK_PAIRS=$(CLOCK_PLAN)/$${corner}_pairs.tsv \
	    $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/clock_tree_report.tcl > $(CLOCK_PLAN)/$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_PLAN)/$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_edits.py pins --port-sinks $(call clock_plan_files,ports) \
	  --pairs $(call clock_plan_files,pairs) > $(CLOCK_PLAN)/pins.tsv
	env BUILD_DIR=$(CLOCK_PLAN) CORE_MHZ=$(CLOCK_MHZ) CLOCK_LAYOUT=$(CLOCK_PLAN_LAYOUT) \
	  CLOCK_SPEF_DIR=$(CLOCK_PLAN_SPEF) CLOCK_PINS=$(CLOCK_PLAN)/pins.tsv CLOCK_DEPTH=$(CLOCK_PLAN_DEPTH) \
	  CLOCK_OUT=$(CLOCK_PLAN)/sensitivity.tsv $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) \
	  flow/clock_sensitivity.tcl > $(CLOCK_PLAN)/sensitivity.log 2>&1 || { tail -20 $(CLOCK_PLAN)/sensitivity.log; exit 1; }
	python3 scripts/clock_edits.py plan --sensitivity $(CLOCK_PLAN)/sensitivity.tsv \
	  --port-sinks $(call clock_plan_files,ports) --pairs $(call clock_plan_files,pairs) \
	  --base $(CLOCK_BASE_OUT)/clock_tree.tsv --margin $(CLOCK_PLAN_MARGIN) --skip-pairs '$(CLOCK_PLAN_SKIP)' --keep '$(CLOCK_PLAN_KEEP)' \
	  > $(CLOCK_PLAN)/round.tcl
	grep '^#' $(CLOCK_PLAN)/round.tcl

.PHONY: clock-edits-plan

# floorplan, pins, macros and supply grid of a layout against the base's routed DEF
FLOORPLAN_LAYOUT ?= $(CLOCK_STEPPING)/final.def

same-floorplan: scripts/compare_floorplan.py
	python3 scripts/compare_floorplan.py --base $(BUILD)/final.def --layout $(FLOORPLAN_LAYOUT)

.PHONY: clock-tree clock-latency same-floorplan

# sign-off's parasitics, slack, slew, capacitance and fanout, and power of the stepping, to
# judge its layout before a full run
$(STEP)/signoff_power/report.json: $(STEP)/final.def $(STEP)/final.gds $(STEP_CONFIG) signoff/che_b.limits.toml designs/che_b.json \
  constraints/che_func.sdc constraints/che_shift.sdc
	signoff run $(STEP_CONFIG) --only parasitics,slack,electrical,power --out $(STEP)/signoff_power -j $(SIGNOFF_JOBS) \
	  > $(STEP)/signoff_power.log 2>&1 || true
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF|figures)|fail ' $(STEP)/signoff_power.log

# the stepping's own make, with BUILD set to the stepping, leaves out the rules below up to
# the views, whose targets its base rules name too
ifneq ($(BUILD),$(STEP))

# power by group and by unit of the stepping, made as the revision's breakdown, from the
# stepping's sign-off run
STEP_POWER_RUN ?= build/signoff/che_b

$(STEP)/power/breakdown.rst: $(STEP)/final.def $(STEP_POWER_RUN)/report.json flow/power_breakdown.tcl \
  flow/endpoint_slacks.tcl flow/settings.tcl constraints/che_func.sdc scripts/power_breakdown.py
	mkdir -p $(@D)
	env BUILD_DIR=$(STEP) CORE_MHZ=$(STEP_MHZ) POWER_DEF=$(STEP)/final.def \
	  POWER_SPEF=$(STEP_POWER_RUN)/parasitics/typ_1p20V_25C.spef \
	  POWER_ACTIVITY=$(STEP_POWER_RUN)/activity/activity.tcl POWER_OUT=$(@D)/instances.tsv \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/power_breakdown.tcl > $(@D)/power.log 2>&1 \
	  || { tail -20 $(@D)/power.log; exit 1; }
	env BUILD_DIR=$(STEP) CORE_MHZ=$(STEP_MHZ) SLACK_DEF=$(STEP)/final.def \
	  SLACK_SPEF=$(STEP_POWER_RUN)/parasitics/slow_1p08V_125C.spef SLACK_OUT=$(@D)/endpoint_slacks.tsv \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/endpoint_slacks.tcl > $(@D)/slacks.log 2>&1 \
	  || { tail -20 $(@D)/slacks.log; exit 1; }
	python3 scripts/power_breakdown.py --instances $(@D)/instances.tsv --signoff $(STEP_POWER_RUN) \
	  --config signoff/che_b.limits.toml \
	  --clock-pins-mw $$(sed -n 's/^power_breakdown: register_clock_pins_w //p' $(@D)/power.log | awk '{print $$1 * 1e3}') \
	  --slacks $(@D)/endpoint_slacks.tsv > $@

$(STEP)/power/compare.rst: $(STEP)/power/breakdown.rst $(BUILD)/power/breakdown.rst scripts/power_compare.py
	python3 scripts/power_compare.py --names revision "stepping B" \
	  --instances $(BUILD)/power/instances.tsv $(STEP)/power/instances.tsv \
	  --signoff $(BUILD)/signoff_lp $(STEP_POWER_RUN) --config $(LP_CONFIG) signoff/che_b.limits.toml > $@

che-b-power: $(STEP)/power/compare.rst

# the final netlist against the stepping's own RTL
che-b-equivalence: $(STEP_RTL)
	+$(STEP_MAKE) equivalence EQUIV_NETLIST=$(STEP)/final.v

# hand-off views of the stepping, each timing view in a session of its own; both modes'
# constraints carry core_clk at 115.2 MHz
STEP_VIEWS := $(STEP)/views
STEP_VIEW_SCRATCH := $(STEP)/views_scratch
STEP_FUNC_SDC := $(STEP_VIEWS)/che_func_115M2.sdc
STEP_VIEW_SDC := $(STEP_VIEW_SCRATCH)/che_views.sdc

che-b-views: $(addprefix $(STEP_VIEWS)/,che.gds che.lef che.v che_func_115M2.sdc che_shift_115M2.sdc che_pin_order.csv) \
  $(foreach corner,$(VIEW_CORNERS),$(STEP_VIEWS)/che_$(corner).lib $(STEP_VIEWS)/che_$(corner).spef) $(VIEWS)/che.lef
	@if cmp -s $(STEP_VIEWS)/che.lef $(VIEWS)/che.lef; then echo "che-b-views: the LEF equals the base's"; \
	  else echo "che-b-views: the LEF differs from the base's:"; diff $(VIEWS)/che.lef $(STEP_VIEWS)/che.lef | head -20; fi

$(STEP_VIEWS)/che.gds: $(STEP)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(STEP_VIEWS)/che.v: $(STEP)/final.v
	mkdir -p $(@D)
	cp $< $@

$(STEP_VIEWS)/che_pin_order.csv: $(STEP)/final.def scripts/pin_order.py doc/pin_order.csv
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --check doc/pin_order.csv
	python3 scripts/pin_order.py --def $< --rst $(@D)/che_pin_order.rst --csv $@

$(STEP_VIEWS)/che_%_115M2.sdc: constraints/che_%.sdc
	mkdir -p $(@D)
	{ echo "# generated by make che-b-views from constraints/che_$*.sdc: core_clk at $(STEP_MHZ) MHz"; \
	  echo "set ::env(CORE_MHZ) $(STEP_MHZ)"; \
	  echo; cat $<; } > $@

$(STEP_VIEWS)/che.lef: $(STEP)/final.odb flow/abstract.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(call view_session,flow/abstract.tcl,$(STEP_VIEW_SCRATCH)/abstract.log,BUILD_DIR=$(STEP) VIEW_DIR=$(STEP_VIEWS))

$(STEP_VIEW_SDC): $(STEP_FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'driving_cell' $@

$(STEP_VIEWS)/che_%.lib $(STEP_VIEWS)/che_%.spef: $(STEP)/final.odb $(STEP_VIEW_SDC) flow/timing_model.tcl flow/settings.tcl
	mkdir -p $(STEP_VIEWS)
	$(call view_session,flow/timing_model.tcl,$(STEP_VIEW_SCRATCH)/timing_model_$*.log,BUILD_DIR=$(STEP) VIEW_DIR=$(STEP_VIEWS) VIEW_CORNER=$* VIEW_SDC=$(STEP_VIEW_SDC) VIEW_SCRATCH=$(STEP_VIEW_SCRATCH))
endif

# the stepping's sign-off, its frozen check against the base's routed database
signoff-che-b-run: $(STEP_RTL)
	signoff run $(STEP_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(STEP) -D base=$(BUILD) $(SIGNOFF_FLAGS)

STEP_STEPS := che-b-views signoff-che-b-run "current-density SIGNOFF_OUT=build/signoff/che_b CURRENT_DEF=$(STEP)/final.def" \
  clock-latency same-floorplan che-b-equivalence che-b-power \
  che-b-axil "check-pin-order PIN_ORDER_DEF=$(STEP)/final.def" "check-floorplan FLOORPLAN_DEF=$(STEP)/final.def" \
  "scan-sim SIM_NETLIST=$(STEP)/final.v SCAN_DIR=$(STEP)/scan" che-b-xprop che-b-resets \
  "reset-memory-pins RESET_PINS_NETLIST=$(STEP)/final.v"

# the register port's bench and the four-state run on the stepping's RTL
che-b-axil: $(STEP_RTL)
	$(MAKE) --no-print-directory axil-port-sim AXIL_RTL="$(STEP_RTL)" AXIL_DIR=$(STEP)/axil EXPECTED_ID=43484501

# the core reset sweeps on the stepping's RTL
che-b-resets: $(STEP_RTL)
	$(MAKE) --no-print-directory reset-sweep-sim RESET_RTL="$(STEP_RTL)" RESET_DIR=$(STEP)/resets

che-b-xprop: $(STEP_RTL)
	$(MAKE) --no-print-directory xprop-sim SIM_NETLIST=$(STEP)/final.v SIM_RTL="$(STEP_RTL)" XPROP_DIR=$(STEP)/xprop EXPECTED_ID=43484501

signoff-che-b-steps:
	$(call run_steps,$(STEP_STEPS))

signoff-che-b-antennas:
	$(call run_steps,"antenna-strict ANTENNA_BUILD=$(STEP)" "antenna-probe ANTENNA_BUILD=$(STEP)")

# the layout first, then its sign-off beside the antenna decks on its GDS
signoff-che-b:
	$(MAKE) --no-print-directory che-b
	$(MAKE) --no-print-directory -j 2 signoff-che-b-steps signoff-che-b-antennas

.PHONY: che-b-axil che-b-resets che-b-xprop che-b-power che-b-equivalence che-b-views signoff-che-b-run signoff-che-b-steps signoff-che-b-antennas signoff-che-b

# stepping B1: stepping B's routed layout with the ID changed on its spare cells. Its RTL is
# stepping B's with eco/che_b1/rtl.patch, made again when either changes in content, and
# resynthesized with stepping B's settings for the proofs.
STEP1 := build/che_b1
STEP1_RTL := $(addprefix $(STEP1)/,$(RTL))
STEP1_CONFIG := signoff/che_b1.toml
STEP1_ID := 434845B1
STEP1_MAKE = $(MAKE) --no-print-directory BUILD=$(STEP1) RTL="$(STEP1_RTL)" FLOW_SETTINGS=flow/che_b.tcl

$(STEP1)/digests/rtl: $(STEP_RTL) FORCE
	@mkdir -p $(@D)
	@tmp=$$(mktemp $@.XXXXXX); sha256sum $(STEP_RTL) eco/che_b1/rtl.patch > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

$(STEP1_RTL) &: $(STEP1)/digests/rtl
	mkdir -p $(STEP1)/rtl
	cp $(STEP_RTL) $(STEP1)/rtl/
	patch -s -p1 -d $(STEP1) < eco/che_b1/rtl.patch
	touch $(STEP1_RTL)

che-b1-rtl: $(STEP1_RTL)

che-b1-synth: $(STEP1_RTL)
	+$(STEP1_MAKE) synth

# the stepping's own bench: the locked bench with its expected ID changed
$(STEP1)/digests/tb: FORCE
	@mkdir -p $(@D)
	@tmp=$$(mktemp $@.XXXXXX); sha256sum tb/che_tb.sv eco/che_b1/tb.patch > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

$(STEP1)/tb/che_tb.sv: $(STEP1)/digests/tb
	mkdir -p $(@D)
	cp tb/che_tb.sv $@
	patch -s -p1 -d $(STEP1) < eco/che_b1/tb.patch
	touch $@

che-b1-tb: $(STEP1)/tb/che_tb.sv

# the locked bench, unchanged, on the stepping's RTL: it must fail at its ID checks, which read
# the new ID, and nowhere else, and every run must reach its closing line; the error lines of all
# runs are kept in id_errors.txt
LOCKED_RTL ?= $(STEP1_RTL)
LOCKED_DIR ?= $(STEP1)/bench_locked
LOCKED_SECONDS ?= 60
LOCKED_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("designs/che_b1.json"))["bench"]["plusargs"]))')
LOCKED_PERIOD = $(shell python3 -c 'import json; print(json.load(open("designs/che_b1.json"))["clocks"][0]["period_ns"])')
LOCKED_READ = $(shell echo $(STEP1_ID) | tr A-F a-f)
LOCKED_ID_LINE = ^ERROR \[[a-z_]+\] [0-9.]+ ns: ID (.* \(0000\): read $(LOCKED_READ), expected 43484501 under mask ffffffff|read in the first cycle after the axil reset: $(LOCKED_READ) response 0)$$

che-b1-locked-bench: $(CELL_MODELS) $(LOCKED_RTL) tb/che_tb.sv
	@$(if $(LOCKED_RUNS),,$(error no bench runs in designs/che_b1.json))status=0; id_errors=0; \
	mkdir -p $(LOCKED_DIR); : > $(LOCKED_DIR)/id_errors.txt; \
	for run in $(LOCKED_RUNS); do \
	  log=$(LOCKED_DIR)/run.$$(echo $$run | tr -d +).log; \
	  timeout $(LOCKED_SECONDS) $(call run_bench,$$log,che_tb,$(CELL_MODELS) $(LOCKED_RTL) tb/che_tb.sv,$$(echo $$run | tr , ' ') +period_ns=$(LOCKED_PERIOD)); code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  errors=$$(grep -c '^ERROR' $$log); \
	  ids=$$(grep -Ec '$(LOCKED_ID_LINE)' $$log); \
	  id_errors=$$((id_errors + ids)); \
	  grep -E '^ERROR|BENCH FAIL|%Error|Assertion failed' $$log | sed "s/^/$$run: /" >> $(LOCKED_DIR)/id_errors.txt; \
	  if [ $$errors -eq 0 ]; then closing='^BENCH PASS$$'; else closing="^BENCH FAIL: [a-z_]+, $$errors errors$$"; fi; \
	  if [ $$code -ne 0 ] || ! echo "$$last" | grep -Eq "$$closing" || grep -Eq '%Error|Assertion failed' $$log; then \
	    echo "che-b1-locked-bench: $$run stopped with exit $$code, last line '$$last', failed"; status=1; \
	  elif [ $$ids -ne $$errors ]; then \
	    echo "che-b1-locked-bench: $$run has $$errors errors, $$ids of them at the ID, failed"; status=1; \
	    grep '^ERROR' $$log | grep -Ev '$(LOCKED_ID_LINE)' | head -5; \
	  elif [ $$ids -gt 0 ]; then \
	    echo "che-b1-locked-bench: $$run failed at the ID checks alone ($$ids errors) $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "che-b1-locked-bench: $$run passed $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  fi; \
	done; \
	echo "che-b1-locked-bench: $$id_errors ID errors in all, error lines in $(LOCKED_DIR)/id_errors.txt"; \
	if [ $$id_errors -eq 0 ]; then echo "che-b1-locked-bench: no ID check failed, failed"; status=1; fi; \
	exit $$status

# the stepping's RTL checks on its own bench, in CI after make has made the stepping's RTL and bench
che-b1-ci: $(STEP1_RTL) $(STEP1)/tb/che_tb.sv
	signoff run $(STEP1_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci_che_b1 -j $(THREADS)

# the stepping's placement is stepping B's, cell for cell, and its constraints are stepping B's
che-b1-early: che-b-place
	signoff run $(STEP1_CONFIG) --early $(STEP)/placed.def -j $(THREADS)

# the register port's bench and the four-state run with the stepping's ID; the four-state run
# needs the stepping's final netlist
che-b1-axil: $(STEP1_RTL)
	$(MAKE) --no-print-directory axil-port-sim AXIL_RTL="$(STEP1_RTL)" AXIL_DIR=$(STEP1)/axil EXPECTED_ID=$(STEP1_ID)

che-b1-resets: $(STEP1_RTL)
	$(MAKE) --no-print-directory reset-sweep-sim RESET_RTL="$(STEP1_RTL)" RESET_DIR=$(STEP1)/resets

che-b1-xprop: $(STEP1_RTL)
	$(MAKE) --no-print-directory xprop-sim SIM_NETLIST=$(STEP1)/final.v SIM_RTL="$(STEP1_RTL)" XPROP_DIR=$(STEP1)/xprop EXPECTED_ID=$(STEP1_ID)

.PHONY: che-b1-rtl che-b1-synth che-b1-tb che-b1-locked-bench che-b1-ci che-b1-early che-b1-axil che-b1-resets che-b1-xprop

# the metal-only change on stepping B's routed database, as a scripted stage: the connections of
# eco/che_b1/edits.tsv are made, the wire pieces that served a freed pin are cut, the new nets
# and the tapped nets' branches are routed on Metal2 and Metal3 with every other wire held, and
# the new wiring is spliced back into stepping B's DEF
STEP1_ECO := $(STEP1)/eco
STEP1_ECO_INPUTS := eco/che_b1/edits.tsv flow/metal_eco_edit.tcl flow/metal_eco_route.tcl flow/metal_eco_final.tcl \
  scripts/metal_eco.py flow/settings.tcl flow/che_b.tcl
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
# the router's result follows its thread count, so the change is routed on four threads always
STEP1_THREADS := 4
STEP1_SESSION = env BUILD_DIR=$(STEP1) FLOW_SETTINGS=flow/che_b.tcl ECO_START=$(STEP)/final.odb ECO_EDITS=eco/che_b1/edits.tsv \
  ECO_OUT=$(STEP1_ECO) $(LAYOUT) -exit -no_init -no_splash -threads $(STEP1_THREADS)

# the start is stepping B's routed database as make rebuilds it, by content; the sub-make that
# synthesizes the stepping's RTL with BUILD set to it leaves these rules out
ifneq ($(BUILD),$(STEP1))

$(STEP1)/digests/eco: $(STEP)/final.def FORCE
	@mkdir -p $(@D)
	@tmp=$$(mktemp $@.XXXXXX); sha256sum $(STEP)/final.def $(STEP1_ECO_INPUTS) > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

$(STEP1)/final.odb $(STEP1)/final.def $(STEP1)/final.v &: $(STEP1)/digests/eco
	rm -rf $(STEP1_ECO)
	mkdir -p $(STEP1_ECO)
	$(STEP1_SESSION) flow/metal_eco_edit.tcl > $(STEP1_ECO)/edit.log 2>&1 || { tail -20 $(STEP1_ECO)/edit.log; exit 1; }
	grep '^metal_eco_edit:' $(STEP1_ECO)/edit.log
	python3 scripts/metal_eco.py cut --def $(STEP1_ECO)/edited.def --tech-lef $(TECH_LEF) --pins $(STEP1_ECO)/pins.tsv \
	  --freed $(STEP1_ECO)/freed.tsv --edits eco/che_b1/edits.tsv --reroute-ties '^constant_' \
	  --out-def $(STEP1_ECO)/patched.def --routes $(STEP1_ECO)/routes.tsv --cuts $(STEP1_ECO)/cuts.tsv
	$(STEP1_SESSION) flow/metal_eco_route.tcl > $(STEP1_ECO)/route.log 2>&1 || { tail -20 $(STEP1_ECO)/route.log; exit 1; }
	grep -E '^metal_eco_route:|DRT-9910' $(STEP1_ECO)/route.log
	python3 scripts/metal_eco.py splice --def $(STEP1_ECO)/patched.def --routed $(STEP1_ECO)/routed_scratch.def \
	  --tech-lef $(TECH_LEF) --routes $(STEP1_ECO)/routes.tsv --out-def $(STEP1_ECO)/final.def --report $(STEP1_ECO)/branches.tsv
	$(STEP1_SESSION) flow/metal_eco_final.tcl > $(STEP1_ECO)/final.log 2>&1 || { tail -20 $(STEP1_ECO)/final.log; exit 1; }
	grep -E '^metal_eco_final:|ANT-000[12]|check_wiring' $(STEP1_ECO)/final.log
	! grep -E '^(Overlap|Open|Short)' $(STEP1_ECO)/final.log

$(STEP1)/final.gds: $(STEP1)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --gds $@ --top che

endif

# stepping B first, then its change
che-b1: $(STEP1_RTL)
	+$(MAKE) --no-print-directory che-b
	+$(MAKE) --no-print-directory che-b1-synth che-b1-tb che-b1-layout

che-b1-layout: $(STEP1)/final.gds

# the masks that differ from stepping B's, layer by layer; the comparison is first seen to fail on
# a standard cell moved by one site in a copy of stepping B's GDS
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# a metal-only change below Via3 may change these masks alone
STEP1_MASKS := Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing

che-b1-masks: $(STEP1)/final.gds
	mkdir -p $(STEP1)/masks
	$(PYTHON_EXE) scripts/compare_masks.py --before $(STEP)/final.gds --after $(STEP)/final.gds --top che \
	  --move-one-cell $(STEP1)/masks/moved_cell.gds
	! $(PYTHON_EXE) scripts/compare_masks.py --before $(STEP)/final.gds --after $(STEP1)/masks/moved_cell.gds --top che \
	  --lyp $(KIT_LAYERS) --allowed $(STEP1_MASKS) > $(STEP1)/masks/moved_cell.log
	tail -2 $(STEP1)/masks/moved_cell.log
	grep -Eq '^compare_masks: [1-9][0-9]* of [0-9]+ masks differ' $(STEP1)/masks/moved_cell.log
	grep -q '^compare_masks: FAIL' $(STEP1)/masks/moved_cell.log
	$(PYTHON_EXE) scripts/compare_masks.py --before $(STEP)/final.gds --after $(STEP1)/final.gds --top che \
	  --lyp $(KIT_LAYERS) --rst $(STEP1)/masks/masks.rst --picture $(STEP1)/masks/change.png --window 735 0 1115 200 \
	  --allowed $(STEP1_MASKS) > $(STEP1)/masks/compare.log || { tail -3 $(STEP1)/masks/compare.log; exit 1; }
	tail -3 $(STEP1)/masks/compare.log

# slack of the changed paths at every corner, beside stepping B's, on each layout's sign-off
# parasitics: one session a corner and layout
STEP1_TIMING := $(STEP1)/timing

che-b1-timing: $(STEP1)/final.def
	rm -rf $(STEP1_TIMING)
	mkdir -p $(STEP1_TIMING)
	awk -F'\t' 'NR > 1 && $$2 != "rerouted" {print $$1}' $(STEP1_ECO)/routes.tsv > $(STEP1_TIMING)/nets.txt
	grep -v '^#' eco/che_b1/edits.tsv | awk -F'\t' '$$1 !~ /^spare_/ && NF == 3 {print $$1 "/" $$2}' > $(STEP1_TIMING)/pins.txt
	for layout in che_b che_b1; do for corner in $(VIEW_CORNERS); do \
	  env BUILD_DIR=build/$$layout CORE_MHZ=$(STEP_MHZ) ECO_TIMING_CORNER=$$corner \
	    ECO_TIMING_SPEF=build/signoff/$$layout/parasitics/$$corner.spef ECO_TIMING_NETS=$(STEP1_TIMING)/nets.txt \
	    ECO_TIMING_PINS=$(STEP1_TIMING)/pins.txt ECO_TIMING_OUT=$(STEP1_TIMING)/$$layout.$$corner.tsv \
	    $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/metal_eco_timing.tcl \
	    > $(STEP1_TIMING)/$$layout.$$corner.log 2>&1 || { tail -20 $(STEP1_TIMING)/$$layout.$$corner.log; exit 1; }; \
	done; done
	python3 scripts/metal_eco.py timing --start $(addprefix $(STEP1_TIMING)/che_b.,$(addsuffix .tsv,$(VIEW_CORNERS))) \
	  --changed $(addprefix $(STEP1_TIMING)/che_b1.,$(addsuffix .tsv,$(VIEW_CORNERS))) > $(STEP1_TIMING)/timing.rst
	cat $(STEP1_TIMING)/timing.rst

# spares used and left, by cluster
che-b1-spares: $(STEP1)/final.def
	python3 scripts/metal_eco.py spares --def $(STEP1)/final.def --edits eco/che_b1/edits.tsv > $(STEP1)/spares.rst
	cat $(STEP1)/spares.rst

.PHONY: che-b1 che-b1-layout che-b1-masks che-b1-timing che-b1-spares

# hand-off views of stepping B1, as stepping B's, each timing view in a session of its own
STEP1_VIEWS := $(STEP1)/views
STEP1_VIEW_SCRATCH := $(STEP1)/views_scratch
STEP1_VIEW_SDC := $(STEP1_VIEW_SCRATCH)/che_views.sdc

ifneq ($(BUILD),$(STEP1))

che-b1-views: $(addprefix $(STEP1_VIEWS)/,che.gds che.lef che.v che_func_115M2.sdc che_shift_115M2.sdc che_pin_order.csv) \
  $(foreach corner,$(VIEW_CORNERS),$(STEP1_VIEWS)/che_$(corner).lib $(STEP1_VIEWS)/che_$(corner).spef) scripts/compare_lef.py
	python3 scripts/compare_lef.py $(STEP_VIEWS)/che.lef $(STEP1_VIEWS)/che.lef

$(STEP1_VIEWS)/che.gds: $(STEP1)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(STEP1_VIEWS)/che.v: $(STEP1)/final.v
	mkdir -p $(@D)
	cp $< $@

$(STEP1_VIEWS)/che_pin_order.csv: $(STEP1)/final.def scripts/pin_order.py doc/pin_order.csv
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --check doc/pin_order.csv
	python3 scripts/pin_order.py --def $< --rst $(@D)/che_pin_order.rst --csv $@

$(STEP1_VIEWS)/che_%_115M2.sdc: constraints/che_%.sdc
	mkdir -p $(@D)
	{ echo "# generated by make che-b1-views from constraints/che_$*.sdc: core_clk at $(STEP_MHZ) MHz"; \
	  echo "set ::env(CORE_MHZ) $(STEP_MHZ)"; \
	  echo; cat $<; } > $@

$(STEP1_VIEWS)/che.lef: $(STEP1)/final.odb flow/abstract.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(call view_session,flow/abstract.tcl,$(STEP1_VIEW_SCRATCH)/abstract.log,BUILD_DIR=$(STEP1) VIEW_DIR=$(STEP1_VIEWS))

$(STEP1_VIEW_SDC): $(STEP1_VIEWS)/che_func_115M2.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'driving_cell' $@

$(STEP1_VIEWS)/che_%.lib $(STEP1_VIEWS)/che_%.spef: $(STEP1)/final.odb $(STEP1_VIEW_SDC) flow/timing_model.tcl flow/settings.tcl
	mkdir -p $(STEP1_VIEWS)
	$(call view_session,flow/timing_model.tcl,$(STEP1_VIEW_SCRATCH)/timing_model_$*.log,BUILD_DIR=$(STEP1) VIEW_DIR=$(STEP1_VIEWS) VIEW_CORNER=$* VIEW_SDC=$(STEP1_VIEW_SDC) VIEW_SCRATCH=$(STEP1_VIEW_SCRATCH))

endif

# the stepping's sign-off, its frozen check against stepping B's routed database
signoff-che-b1-run: $(STEP1_RTL) $(STEP1)/tb/che_tb.sv
	signoff run $(STEP1_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(STEP1) -D start=$(STEP) $(SIGNOFF_FLAGS)

# the final netlist against the stepping's own RTL. The sub-make takes the final netlist as
# made: it has the base's layout rules only, which would lay the stepping out anew in its folder
che-b1-equivalence: $(STEP1_RTL) $(STEP1)/final.v
	+$(STEP1_MAKE) -o $(STEP1)/final.v equivalence EQUIV_NETLIST=$(STEP1)/final.v

STEP1_STEPS := che-b1-views signoff-che-b1-run "current-density SIGNOFF_OUT=build/signoff/che_b1 CURRENT_DEF=$(STEP1)/final.def" \
  "clock-latency CLOCK_STEPPING=$(STEP1) CLOCK_STEPPING_SPEF=build/signoff/che_b1/parasitics" \
  "same-floorplan FLOORPLAN_LAYOUT=$(STEP1)/final.def" che-b1-equivalence che-b1-locked-bench che-b1-axil \
  "check-pin-order PIN_ORDER_DEF=$(STEP1)/final.def" "check-floorplan FLOORPLAN_DEF=$(STEP1)/final.def FLOORPLAN_USED_SPARES=eco/che_b1/edits.tsv" \
  "scan-sim SIM_NETLIST=$(STEP1)/final.v SCAN_DIR=$(STEP1)/scan" che-b1-xprop che-b1-masks che-b1-timing che-b1-spares \
  che-b1-resets "reset-memory-pins RESET_PINS_NETLIST=$(STEP1)/final.v"

signoff-che-b1-steps:
	$(call run_steps,$(STEP1_STEPS))

signoff-che-b1-antennas:
	$(call run_steps,"antenna-strict ANTENNA_BUILD=$(STEP1)" "antenna-probe ANTENNA_BUILD=$(STEP1)")

# the change first, then its sign-off beside the antenna decks on its GDS
signoff-che-b1:
	$(MAKE) --no-print-directory che-b1
	$(MAKE) --no-print-directory -j 2 signoff-che-b1-steps signoff-che-b1-antennas

.PHONY: che-b1-views signoff-che-b1-run che-b1-equivalence signoff-che-b1-steps signoff-che-b1-antennas signoff-che-b1
