LANES ?= 2
THREADS ?= 4

# synthesis and timing repair up to the clock tree work against the 115.2 MHz revision
SYNTH_PERIOD := 8.6806

BUILD := build/che
RTL := $(sort $(wildcard rtl/*.sv))
FLOW := $(sort $(wildcard flow/*.tcl))
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/sg13g2_sram/$(1)/$(2))
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(call view,lib,$(macro)_slow_1p08V_125C.lib))

SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants
EQUIV_NETLIST ?= $(BUILD)/placed.v

include tools/tools.mk

.PHONY: synth floorplan place equivalence early check-floorplan signoff-ci model-test ci clean
.DELETE_ON_ERROR:

# synthesis
synth: $(BUILD)/synth/che.v $(BUILD)/synth/units.txt

$(BUILD)/synth/che.v: $(RTL) constraints/che_func.sdc tools/synth.tcl tools/scan_enable_gates.py
	$(call synthesize,$(BUILD)/synth)

$(BUILD)/synth/units.txt: $(BUILD)/synth/che.v scripts/cells_by_unit.py
	python3 scripts/cells_by_unit.py $< $(addprefix --lib ,$(SLOW_LIBS)) --expand u_estimator --expand u_fit > $@
	cat $@

# layout
floorplan: $(BUILD)/floorplan.def

$(BUILD)/floorplan.def: $(BUILD)/synth/che.v $(FLOW) constraints/che_func.sdc
	$(call layout,flow/floorplan.tcl,$(BUILD)/logs/floorplan.log)

place: $(BUILD)/placed.def

$(BUILD)/placed.def $(BUILD)/placed.v &: $(BUILD)/floorplan.def $(FLOW) constraints/che_func.sdc constraints/che_shift.sdc
	$(call layout,flow/place.tcl,$(BUILD)/logs/place.log)

# checks of the placed block
equivalence: $(EQUIV_NETLIST) $(BUILD)/synth/che.v
	$(call prove,$(EQUIV_NETLIST),$(BUILD)/synth/stages,$(BUILD)/equivalence)

early: $(BUILD)/placed.def
	signoff run signoff/che.toml --early $(BUILD)/placed.def -j $(THREADS)

check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def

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

clean:
	rm -rf $(BUILD)
