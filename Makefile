# cal_tracker build

SHELL = /bin/bash
BUILD ?= build
include flow/settings.mk
include tools/tools.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

.PHONY: synth floorplan place cts spares route eco final timing equiv early check check_floorplan picture \
        clock_check hold_area slvt_share gate_enable checks FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(DESIGN_NAME).v
floorplan: $(BUILD)/floorplan/$(DESIGN_NAME).odb
place: $(BUILD)/place/$(DESIGN_NAME).odb
cts: $(BUILD)/cts/$(DESIGN_NAME).odb
spares: $(BUILD)/spares/$(DESIGN_NAME).odb
route: $(BUILD)/route/$(DESIGN_NAME).odb
eco: $(BUILD)/eco/$(DESIGN_NAME).odb
final: $(BUILD)/final/$(DESIGN_NAME).gds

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
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(SYNTH_VARS))

$(BUILD)/synth/$(DESIGN_NAME).v: $(BUILD)/synth/inputs.sha
	@echo "synth: mapping $(DESIGN_NAME) on $(SYNTH_VT) flavours"
	@rm -rf $(BUILD)/synth/stages
	FUNC_SDC=$(SYNTH_SDC) SYNTH_DIR=$(BUILD)/synth $(synth_run) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@cat $(BUILD)/synth/reports/cells_by_unit.txt

# Floorplan, scan flops and power grid
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/libraries.tcl flow/pin_order.tcl $(PIN_ORDER)

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN_NAME).v FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC),$(FLOORPLAN_VARS))

$(BUILD)/floorplan/$(DESIGN_NAME).odb: $(BUILD)/floorplan/inputs.sha
	@echo "floorplan: outline, macros, pins, taps and grid"
	STAGE_DIR=$(BUILD)/floorplan SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN_NAME).v \
	  $(call pnr_run,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log) || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }
	$(call constraints_matched,$(BUILD)/floorplan/floorplan.log)
	@grep -E '^(floorplan|scan|check):' $(BUILD)/floorplan/floorplan.log

# Placement, scan stitching and repair
PLACE_SCRIPTS = flow/place.tcl flow/libraries.tcl flow/path_classes.tcl flow/windows.tcl flow/functional_eco_common.tcl

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) $(FUNC_SDC),$(PLACE_VARS))

$(BUILD)/place/$(DESIGN_NAME).odb: $(BUILD)/place/inputs.sha
	@echo "place: global placement, scan chains, repair, detailed placement"
	STAGE_DIR=$(BUILD)/place FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN_NAME).odb \
	  $(call pnr_run,flow/place.tcl,$(BUILD)/place/place.log) || { tail -20 $(BUILD)/place/place.log; exit 1; }
	$(call constraints_matched,$(BUILD)/place/place.log)
	@grep -E '^(place|scan|check):' $(BUILD)/place/place.log
	@echo "place: ends by class before setup repair" && cat $(BUILD)/place/classes_before_repair.txt
	@echo "place: ends by class after setup repair" && cat $(BUILD)/place/classes.txt

$(BUILD)/place/$(DESIGN_NAME).v $(BUILD)/place/$(DESIGN_NAME).def: $(BUILD)/place/$(DESIGN_NAME).odb

# Timing of a stage in both modes at both corners: $(call stage_timing,DB,DIR,PARASITICS)
define stage_timing
	@rm -f $(2)/timing_summary.txt
	@for mode in func shift; do for corner in slow fast; do \
	  TIMING_DB=$(1) TIMING_SDC=constraints/$${mode}$(call grade_suffix,$(FLOW_GRADE)).sdc TIMING_CORNER=$$corner TIMING_PARASITICS=$(3) TIMING_TREE=1 \
	  TIMING_REPORT=$(2)/timing_$${mode}_$$corner.txt \
	    $(call pnr_run,flow/report_timing.tcl,$(2)/timing_$${mode}_$$corner.log) || exit 1; \
	  grep '^timing:' $(2)/timing_$${mode}_$$corner.log | tee -a $(2)/timing_summary.txt; \
	done; done
endef

# Picture of a stage's DEF: $(call stage_picture,DIR)
define stage_picture
	PICTURE_DEF=$(1)/$(DESIGN_NAME).def PICTURE_FILE=$(1)/$(DESIGN_NAME).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(1)/picture.log 2>&1
endef

# Clock trees, SRAM clock taps, setup and hold repair
CTS_SCRIPTS = flow/cts.tcl flow/clock_taps.tcl flow/shift_hold.tcl flow/corners.tcl flow/clock_arrival.tcl $(SKEW_SCHEDULE)

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< $(CTS_SCRIPTS) $(FUNC_SDC),$(CTS_VARS))

$(BUILD)/cts/$(DESIGN_NAME).odb: $(BUILD)/cts/inputs.sha
	@echo "cts: clock trees, SRAM clock taps, repair"
	STAGE_DIR=$(BUILD)/cts PLACE_DB=$(BUILD)/place/$(DESIGN_NAME).odb \
	  $(call pnr_run,flow/cts.tcl,$(BUILD)/cts/cts.log) || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	$(call constraints_matched,$(BUILD)/cts/cts.log)
	@grep -E '^cts:' $(BUILD)/cts/cts.log | grep -v 'round'
	CTS_DB=$@ $(call pnr_run,flow/shift_hold.tcl,$(BUILD)/cts/shift_hold.log) || { tail -20 $(BUILD)/cts/shift_hold.log; exit 1; }
	@grep -E '^shift:' $(BUILD)/cts/shift_hold.log
	$(call stage_timing,$@,$(BUILD)/cts,placement)
	$(call stage_picture,$(BUILD)/cts)

# Spare cell groups for later metal changes, placed with the tree built and before any wire
SPARES_SCRIPTS = flow/spares.tcl flow/functional_eco_common.tcl flow/windows.tcl flow/corners.tcl $(FUNC_SDC)
SPARES_VARS = RELIEVE_DENSITY SPARE_ROOM RELIEVE_REACH CLOCK_WIRE_LAYER SPARE_PREFIX SPARE_TILE SPARE_TILE_SHARE SPARE_TIE SPARE_CELLS LOGIC_DENSITY_LIMIT ECO_DENSITY_MARGIN

$(BUILD)/spares/inputs.sha: $(BUILD)/cts/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< $(SPARES_SCRIPTS),$(SPARES_VARS))

$(BUILD)/spares/$(DESIGN_NAME).odb: $(BUILD)/spares/inputs.sha
	@echo "spares: spare cell groups"
	STAGE_DIR=$(BUILD)/spares SPARES_DB=$(BUILD)/cts/$(DESIGN_NAME).odb \
	  $(call pnr_run,flow/spares.tcl,$(BUILD)/spares/spares.log) || { tail -20 $(BUILD)/spares/spares.log; exit 1; }
	@grep -E '^spares:' $(BUILD)/spares/spares.log

# Global route, repair on its wires, detailed route
ROUTE_SCRIPTS = flow/route.tcl flow/corners.tcl flow/extract.tcl $(ROUTED_REPAIR_HOOK)

$(BUILD)/route/inputs.sha: $(BUILD)/spares/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< $(ROUTE_SCRIPTS) $(FUNC_SDC),$(ROUTE_VARS))

$(BUILD)/route/$(DESIGN_NAME).odb: $(BUILD)/route/inputs.sha
	@echo "route: global route, repair, detailed route"
	@# A detailed route that ends with markers still saves its database, so that sign-off can count them
	STAGE_DIR=$(BUILD)/route CTS_DB=$(BUILD)/spares/$(DESIGN_NAME).odb \
	  $(call pnr_run,flow/route.tcl,$(BUILD)/route/route.log) || $(call route_unclosed,$(BUILD)/route/route.log) \
	  || { tail -20 $(BUILD)/route/route.log; exit 1; }
	$(call constraints_matched,$(BUILD)/route/route.log)
	@grep -E '^route:' $(BUILD)/route/route.log
	$(call stage_timing,$@,$(BUILD)/route,extract)
	$(call stage_picture,$(BUILD)/route)

# Route again the nets of the router's last markers
ECO_SCRIPTS = flow/eco.tcl flow/extract.tcl flow/functional_eco_common.tcl flow/windows.tcl flow/vt_recovery.tcl flow/clock_taps.tcl flow/clock_arrival.tcl flow/corners.tcl $(SKEW_SCHEDULE)

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< $(BUILD)/route/drc.rpt $(ECO_SCRIPTS) $(FUNC_SDC),$(ECO_VARS))

$(BUILD)/eco/$(DESIGN_NAME).odb: $(BUILD)/eco/inputs.sha
	@echo "eco: routing the nets of the router's markers again"
	STAGE_DIR=$(BUILD)/eco ROUTE_DB=$(BUILD)/route/$(DESIGN_NAME).odb ROUTE_DRC=$(BUILD)/route/drc.rpt \
	  $(call pnr_run,flow/eco.tcl,$(BUILD)/eco/eco.log) || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	$(call constraints_matched,$(BUILD)/eco/eco.log)
	@grep -E '^eco:' $(BUILD)/eco/eco.log

# Fill, final views and the GDS
FINAL_SCRIPTS = flow/final.tcl flow/corners.tcl flow/extract.tcl

$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< $(FINAL_SCRIPTS) $(FUNC_SDC),$(FINAL_VARS))

$(BUILD)/final/$(DESIGN_NAME).odb: $(BUILD)/final/inputs.sha
	@echo "final: fill, extraction, netlist and DEF"
	STAGE_DIR=$(BUILD)/final ROUTE_DB=$(BUILD)/eco/$(DESIGN_NAME).odb \
	  $(call pnr_run,flow/final.tcl,$(BUILD)/final/final.log) || { tail -20 $(BUILD)/final/final.log; exit 1; }
	$(call constraints_matched,$(BUILD)/final/final.log)
	@grep -E '^final:' $(BUILD)/final/final.log
	$(call stage_timing,$@,$(BUILD)/final,extract)
	$(call stage_picture,$(BUILD)/final)

$(BUILD)/final/$(DESIGN_NAME).gds: $(BUILD)/final/$(DESIGN_NAME).odb flow/gds.py
	@echo "final: merging the cells' layouts into the GDS"
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final/$(DESIGN_NAME).def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/final/gds.log

# Targets that the sign-off command does not measure, on the final layout
CHECK_DB ?= $(BUILD)/final/$(DESIGN_NAME).odb

# Time the clocks on the final SPEF as read back, as sign-off does, and not on the extraction in the session
CHECK_SPEF ?= $(BUILD)/final/$(DESIGN_NAME).spef

clock_check: $(CHECK_DB)
	CHECK_DB=$< CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(BUILD)/final/skew_schedule_achieved.txt \
	  $(call pnr_run,flow/clock_check.tcl,$(BUILD)/final/clock_check.log); status=$$?; \
	  grep -E '^(clock|  )' $(BUILD)/final/clock_check.log | grep -v INFO; exit $$status

hold_area: $(CHECK_DB)
	CHECK_DB=$< $(call pnr_run,flow/hold_area.tcl,$(BUILD)/final/hold_area.log); status=$$?; \
	  grep -E '^hold' $(BUILD)/final/hold_area.log; exit $$status

slvt_share: $(CHECK_DB)
	CHECK_DB=$< $(call pnr_run,flow/slvt_share.tcl,$(BUILD)/final/slvt_share.log); status=$$?; \
	  grep -E '^slvt' $(BUILD)/final/slvt_share.log; exit $$status

checks: clock_check hold_area slvt_share

# Setup ends near the period by class on the final layout, at the slow corner of each grade
.PHONY: path_classes
path_classes: $(CHECK_DB)
	@status=0; for grade in $(foreach grade,$(GRADES),'$(call grade_suffix,$(grade))'); do \
	  CHECK_DB=$< CHECK_SPEF=$(CHECK_SPEF) CLASS_SDC=constraints/func$${grade}.sdc \
	    CLASS_REPORT=$(dir $<)classes_func$${grade}.txt \
	    $(call pnr_run,flow/report_classes.tcl,$(dir $<)classes_func$${grade}.log) || status=1; \
	  grep '^classes:' $(dir $<)classes_func$${grade}.log && cat $(dir $<)classes_func$${grade}.txt || status=1; \
	done; exit $$status

# SLVT cells by unit and class, with their leakage and the setup that they buy, at 1,000 MHz
.PHONY: slvt_plan
slvt_plan: $(CHECK_DB)
	CHECK_DB=$< CHECK_SPEF=$(CHECK_SPEF) CLASS_SDC=$(FUNC_SDC) SLVT_REPORT=$(dir $<)slvt_plan.txt \
	  $(call pnr_run,flow/slvt_plan.tcl,$(dir $<)slvt_plan.log); status=$$?; \
	  grep '^slvt_plan:' $(dir $<)slvt_plan.log && cat $(dir $<)slvt_plan.txt || status=1; exit $$status

# Setup and hold at the enables of the SRAM clock gates, by group, in both modes at both corners
gate_enable: $(CHECK_DB)
	@status=0; for grade in $(foreach grade,$(GRADES),'$(call grade_suffix,$(grade))'); do \
	for mode in func shift; do for corner in slow fast; do \
	  CHECK_DB=$< CHECK_SPEF=$(CHECK_SPEF) GATE_SDC=constraints/$${mode}$${grade}.sdc GATE_CORNER=$$corner \
	    $(call pnr_run,flow/gate_enable.tcl,$(BUILD)/final/gate_enable_$${mode}$${grade}_$$corner.log) || status=1; \
	  grep -E '^gate_enable:' $(BUILD)/final/gate_enable_$${mode}$${grade}_$$corner.log || status=1; \
	done; done; done; exit $$status

# Timing of the placed design in each mode at the slow corner
timing: $(BUILD)/place/$(DESIGN_NAME).odb
	@for mode in func shift; do \
	  TIMING_DB=$< TIMING_SDC=constraints/$${mode}$(call grade_suffix,$(FLOW_GRADE)).sdc TIMING_REPORT=$(BUILD)/place/timing_$$mode.txt \
	    $(call pnr_run,flow/report_timing.tcl,$(BUILD)/place/timing_$$mode.log) || exit 1; \
	  grep '^timing:' $(BUILD)/place/timing_$$mode.log; \
	done

# Checks
early: $(BUILD)/place/$(DESIGN_NAME).def
	signoff run $(call grade_config,$(FLOW_GRADE)) -j $(THREADS) --early $< --out $(BUILD)/signoff/early

# A DEF of your own can be checked with CHECK_DEF=FILE.
CHECK_DEF ?= $(BUILD)/place/$(DESIGN_NAME).def

CHECK_ROUTED ?= 0

check_floorplan: $(CHECK_DEF)
	PLACED_DEF=$< FLOORPLAN_DEF=$(BUILD)/floorplan/$(DESIGN_NAME).def CHECK_ROUTED=$(CHECK_ROUTED) \
	  openroad -exit -no_splash -threads $(THREADS) flow/check_floorplan.tcl 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# The pin order page, generated from the pin order file alone; check_floorplan holds the page to it
.PHONY: pin_order_doc
pin_order_doc:
	tclsh flow/pin_order.tcl $(PIN_ORDER) > doc/pin_order.rst.new || { rm -f doc/pin_order.rst.new; exit 1; }
	mv doc/pin_order.rst.new doc/pin_order.rst

picture: $(BUILD)/place/$(DESIGN_NAME).def
	PICTURE_DEF=$< PICTURE_FILE=$(BUILD)/place/$(DESIGN_NAME).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# Scan shift through every chain of the placed netlist, or of the netlist in SCAN_NETLIST
SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN_NAME).v

.PHONY: scan_sim xprop

scan_sim: $(SCAN_NETLIST)
	SCAN_DIR=$(BUILD)/scan THREADS=$(THREADS) sh tests/scan/run.sh $<

# Four-state simulation of the RTL through each reset with idle inputs
xprop:
	XPROP_DIR=$(BUILD)/xprop XPROP_SIM="$(xprop_sim)" sh tests/xprop/run.sh

# Share of clock edges that each SRAM clock gate lets through in the workload run, at each grade's period
.PHONY: gate_share
gate_share:
	@status=0; for grade in $(foreach grade,$(GRADES),'$(call grade_suffix,$(grade))'); do \
	  GATE_SHARE_DIR=$(BUILD)/power$$grade GATE_SHARE_DESIGN=design$$grade.json GATE_SHARE_SIM="$(gate_share_sim)" \
	    sh tests/power/run.sh || status=1; \
	done; exit $$status

# Constraints and design file of the 1 GHz grade, generated from those of 850 MHz
.PHONY: grades
grades:
	python3 flow/grades.py

check:
	@passed=0; failed=0; \
	echo "unit: generated files of the speed grades"; \
	if python3 flow/grades.py --check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	for test in tests/unit/*/run.sh; do \
	  echo "unit: $$test"; \
	  if sh $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Unit tests of the patched sources, each in the copy, whose scripts find their sources from where they stand
.PHONY: eco_check
eco_check: eco_patched
	@passed=0; failed=0; \
	for test in $(BUILD)/patched/tests/unit/*/run.sh; do \
	  echo "unit: $$test"; \
	  if sh $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

FORCE:

# Sign-off of the layout: every stage to the GDS, the sign-off command in full with the configuration of
# each speed grade on the same DEF and GDS, then the project's own checks on the final layout and the
# hand-off views, one line a check. Checks that depend on the clock run at both grades. SIGNOFF_ARGS=--record
# keeps the figures.
SIGNOFF_CHECKS = clock_check gate_enable hold_area slvt_share slvt_plan path_classes scan_sim xprop gate_share check_floorplan \
                 exceptions exceptions_850 views
SIGNOFF_LOGS = $(BUILD)/signoff/logs
RELEASE_LAYOUT = $(BUILD)/final/$(DESIGN_NAME)

.PHONY: signoff exceptions_850
signoff: $(RELEASE_LAYOUT).gds
	@mkdir -p $(SIGNOFF_LOGS); failed=0; \
	for grade in $(GRADES); do \
	  config=signoff/$(DESIGN_NAME)$$( [ $$grade = 850 ] || echo _$$grade ).toml; name=$$(basename $$config .toml); \
	  echo "signoff: running the sign-off command on $$config, log in $(SIGNOFF_LOGS)/$$name.log"; \
	  signoff run $$config -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$name > $(SIGNOFF_LOGS)/$$name.log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]; then echo "signoff: PASS $$name, $$verdict"; \
	  else echo "signoff: FAIL $$name, $${verdict:-no verdict}"; grep -E '^FAIL' $(SIGNOFF_LOGS)/$$name.log; failed=1; fi; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(RELEASE_LAYOUT).v \
	      CHECK_DEF=$(RELEASE_LAYOUT).def CHECK_ROUTED=1 > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "signoff: PASS $$check"; \
	  else echo "signoff: FAIL $$check, log in $(SIGNOFF_LOGS)/$$check.log"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "signoff: every check passes"; else echo "signoff: a check fails"; exit 1; fi

# The exceptions of the 850 MHz grade's constraints, beside those of the flow's grade
exceptions_850:
	@$(MAKE) --no-print-directory exceptions EXCEPTIONS_MODES="func shift" EXCEPTIONS_SDC_DIR=constraints \
	  EXCEPTIONS_REPORT=$(BUILD)/final/exceptions_850.txt

include flow/exceptions.mk
include flow/picture.mk
include flow/views.mk
include flow/functional_eco.mk
