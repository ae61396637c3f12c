LANES ?= 2
THREADS ?= 4

# synthesis and timing repair up to the clock tree work against the 115.2 MHz revision
SYNTH_PERIOD := 8.6806

BUILD := build/che
RTL := $(sort $(wildcard rtl/*.sv))
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/sg13g2_sram/$(1)/$(2))
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(call view,lib,$(macro)_slow_1p08V_125C.lib))

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
EQUIV_NETLIST ?= $(BUILD)/placed.v

include tools/tools.mk

.PHONY: synth floorplan place cts route gds views equivalence early check-floorplan scan-sim xprop-sim signoff-ci \
  signoff-run signoff model-test ci clean FORCE
.DELETE_ON_ERROR:

# stage inputs by content: a digest file changes only when the content of its inputs does, so a
# fresh checkout over an existing build folder redoes only the stages whose inputs changed
DIGESTS := $(BUILD)/digests

define digest_rule
$(DIGESTS)/$(1): FORCE
	@mkdir -p $(DIGESTS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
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

views: $(addprefix $(VIEWS)/,che.gds che.lef che.v che.sdc) \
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

# continuous integration
signoff-ci:
	signoff run signoff/che.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci -j $(THREADS)

model-test:
	python3 -m pytest -q model

CI_STEPS := signoff-ci model-test place equivalence early check-floorplan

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
signoff-run:
	signoff run signoff/che.toml -j 8

FINAL_CHECKS := "scan-sim SIM_NETLIST=$(BUILD)/final.v" "xprop-sim SIM_NETLIST=$(BUILD)/final.v" \
  "check-floorplan FLOORPLAN_DEF=$(BUILD)/final.def" "equivalence EQUIV_NETLIST=$(BUILD)/final.v"
SIGNOFF_STEPS := gds views signoff-run $(FINAL_CHECKS)

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
