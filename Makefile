# cal_tracker build

SHELL = /bin/bash
BUILD ?= build
include flow/settings.mk
include tools/tools.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

.PHONY: synth floorplan place timing equiv early check check_floorplan picture FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(DESIGN_NAME).v
floorplan: $(BUILD)/floorplan/$(DESIGN_NAME).odb
place: $(BUILD)/place/$(DESIGN_NAME).odb

# Fail a stage whose log shows a constraint that matched nothing
define constraints_matched
	@if grep -E 'STA-0(349|350|351|352|366|471)|(port|pin|net|instance|clock) .* not found' $(1); then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# Stamps: a stage's stamp holds the hash of its inputs and settings, and is rewritten only when
# that hash changes, so that a stage is redone for content and never for dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) < /dev/null; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(SYNTH_VARS))

$(BUILD)/synth/$(DESIGN_NAME).v: $(BUILD)/synth/inputs.sha
	@echo "synth: mapping $(DESIGN_NAME) on $(SYNTH_VT) flavours"
	@rm -rf $(BUILD)/synth/stages
	SYNTH_DIR=$(BUILD)/synth $(synth_run) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@cat $(BUILD)/synth/reports/cells_by_unit.txt

# Floorplan, scan flops and power grid
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/libraries.tcl

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN_NAME).v FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC),$(FLOORPLAN_VARS))

$(BUILD)/floorplan/$(DESIGN_NAME).odb: $(BUILD)/floorplan/inputs.sha
	@echo "floorplan: outline, macros, pins, taps and grid"
	STAGE_DIR=$(BUILD)/floorplan SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN_NAME).v \
	  $(call pnr_run,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log) || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }
	$(call constraints_matched,$(BUILD)/floorplan/floorplan.log)
	@grep -E '^(floorplan|scan|check):' $(BUILD)/floorplan/floorplan.log

# Placement, scan stitching and repair
PLACE_SCRIPTS = flow/place.tcl flow/libraries.tcl

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) $(FUNC_SDC),$(PLACE_VARS))

$(BUILD)/place/$(DESIGN_NAME).odb: $(BUILD)/place/inputs.sha
	@echo "place: global placement, scan chains, repair, detailed placement"
	STAGE_DIR=$(BUILD)/place FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN_NAME).odb \
	  $(call pnr_run,flow/place.tcl,$(BUILD)/place/place.log) || { tail -20 $(BUILD)/place/place.log; exit 1; }
	$(call constraints_matched,$(BUILD)/place/place.log)
	@grep -E '^(place|scan|check):' $(BUILD)/place/place.log

$(BUILD)/place/$(DESIGN_NAME).v $(BUILD)/place/$(DESIGN_NAME).def: $(BUILD)/place/$(DESIGN_NAME).odb

# Timing of the placed design in each mode at the slow corner
timing: $(BUILD)/place/$(DESIGN_NAME).odb
	@for mode in func shift; do \
	  TIMING_DB=$< TIMING_SDC=constraints/$$mode.sdc TIMING_REPORT=$(BUILD)/place/timing_$$mode.txt \
	    $(call pnr_run,flow/report_timing.tcl,$(BUILD)/place/timing_$$mode.log) || exit 1; \
	  grep '^timing:' $(BUILD)/place/timing_$$mode.log; \
	done

# Checks
early: $(BUILD)/place/$(DESIGN_NAME).def
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --early $< --out $(BUILD)/signoff/early

# A DEF of your own can be checked with CHECK_DEF=FILE.
CHECK_DEF ?= $(BUILD)/place/$(DESIGN_NAME).def

check_floorplan: $(CHECK_DEF)
	PLACED_DEF=$< FLOORPLAN_DEF=$(BUILD)/floorplan/$(DESIGN_NAME).def \
	  openroad -exit -no_splash -threads $(THREADS) flow/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

picture: $(BUILD)/place/$(DESIGN_NAME).def
	PICTURE_DEF=$< PICTURE_FILE=$(BUILD)/place/$(DESIGN_NAME).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

check:
	@passed=0; failed=0; \
	for test in tests/unit/*/run.sh; do \
	  echo "unit: $$test"; \
	  if sh $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

FORCE:
