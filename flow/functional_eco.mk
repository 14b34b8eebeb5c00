# cal_tracker functional ECO

# Threads of the ECO's steps, fixed so that its layout repeats exactly; the base's stages keep THREADS
ECO_THREADS ?= 8

# Patch, its sign-off configuration and folders: a change names both (make functional_eco ECO_PATCH=FILE)
ECO_PATCH      ?=
ECO_CONFIG     ?=
ECO_SOURCES     = rtl ucode model tb tests
PATCHED         = $(BUILD)/patched
ECO_SYNTH       = $(BUILD)/eco_synth
ECO_DIR         = $(BUILD)/functional_eco

# The base layout is read and never built here, so that no base stage is redone for the ECO
ECO_BASE_DB      ?= $(BUILD)/final/$(DESIGN_NAME).odb
ECO_BASE_DEF     ?= $(ECO_BASE_DB:.odb=.def)
ECO_BASE_NETLIST ?= $(BUILD)/final/$(DESIGN_NAME).v
ECO_BASE_SYNTH   ?= $(BUILD)/synth/$(DESIGN_NAME).v

# Netlist edits: new cells and nets take the prefix. A point that the comparison of the synthesized
# netlists leaves open is taken as unchanged. On the trial patch these were products of unchanged
# multipliers that the two syntheses build differently; taken as changed, they copied 2,100 gates into
# the correlator, where the router did not converge. Sign-off's equivalence leaves them undecided too.
export ECO_PREFIX        = eco_
ECO_OPEN_POINTS          = unchanged

# Sign-off's equiv points.txt of an earlier ECO layout: the register buses that it leaves undecided or
# finds different are copied from the patched netlist too, so that the next layout has their form
ECO_EXTRA_POINTS        ?=

# Layers on which the route step keeps new wires clear of the held clock wires, above the kit's cell shapes
export ECO_GUARD_LAYERS = M3-M7

# Placement: new cells keep every 10 um window this far below LOGIC_DENSITY_LIMIT. Each leaf of a clock
# tree takes this many new registers at most, each within this many um of the middle of the leaf's
# sinks, because new registers hung 7 to 10 um out on the trial patch's leaves made them 29 ps late.
export ECO_DENSITY_MARGIN = 0.01
export ECO_LEAF_LOADS     = 6
export ECO_LEAF_REACH     = 5
# The placer's target density as it spreads the new logic for its routes
export ECO_PLACE_DENSITY  = 0.55

# Spares: a group in each 20 um tile that the macros leave 60% free, in the tile's emptiest window
export SPARE_PREFIX      = spare_
export SPARE_TILE        = 20
export SPARE_TILE_SHARE  = 0.6
# Windows that take the cells spread out of a window over the limit stay at or below this share
export SPARE_ROOM        = 0.56
# Windows are spread to this share before the spares; the routing ECO spreads what routing's repairs add
export RELIEVE_DENSITY   = 0.58
export SPARE_TIE         = TIELOx1_ASAP7_75t_R
export SPARE_CELLS       = NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
                           INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
ECO_VARS                 = ECO_PREFIX ECO_OPEN_POINTS ECO_EXTRA_POINTS ECO_DENSITY_MARGIN ECO_LEAF_LOADS ECO_LEAF_REACH ECO_PLACE_DENSITY SPARE_PREFIX SPARE_TILE \
                           SPARE_TILE_SHARE SPARE_TIE SPARE_CELLS SETUP_MARGIN ROUTED_HOLD_MARGIN ECO_HOLD_TOOL_ARGS \
                           ECO_MARKER_ROUNDS SIGNAL_LAYERS CLOCK_LAYERS SCAN_EN_FANOUT LOGIC_DENSITY_LIMIT

# Files of the patched design, relative to the project's root
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PATCHED)/design.json)

# Time a step: $(call eco_time,NAME,COMMAND)
eco_time = (start=$$(date +%s); $(2); status=$$?; mkdir -p $(ECO_DIR); \
  echo "eco: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/times.txt; exit $$status)

.PHONY: eco_patched eco_synth eco_compare functional_eco eco_checks eco_signoff

eco_patched: $(PATCHED)/design.json
eco_synth: $(ECO_SYNTH)/$(DESIGN_NAME).v
eco_compare: $(ECO_DIR)/compare/points.txt
functional_eco: $(ECO_DIR)/final/$(DESIGN_NAME).gds

# Patched sources, with the design file of each speed grade, so that each grade's bench and workload run
# at its own clock
ECO_DESIGNS = $(foreach grade,$(GRADES),design$(call grade_suffix,$(grade)).json)

$(PATCHED)/inputs.sha: FORCE
	@test -f "$(ECO_PATCH)" || { echo "eco: no patch '$(ECO_PATCH)', give ECO_PATCH=FILE"; exit 1; }
	$(call stamp,$(ECO_PATCH) $(ECO_DESIGNS) $(shell find $(ECO_SOURCES) -type f | LC_ALL=C sort),ECO_PATCH)

$(PATCHED)/design.json: $(PATCHED)/inputs.sha
	@echo "eco: applying $(ECO_PATCH) to a copy of the sources in $(PATCHED)"
	@rm -rf $(addprefix $(PATCHED)/,$(ECO_SOURCES) $(ECO_DESIGNS))
	cp -r $(ECO_SOURCES) $(ECO_DESIGNS) $(PATCHED)/
	patch -p1 -s -d $(PATCHED) < $(ECO_PATCH)
	for design in $(ECO_DESIGNS); do python3 flow/functional_eco.py design $(PATCHED)/$$design || exit 1; done

# Synthesis of the base again, for how it built its operators; its netlist must be the base's own, so
# both syntheses map for the grade and constraints that the base's synthesis used
$(ECO_SYNTH)/base/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/eco_synth.tcl $(SYNTH_SDC) $(ECO_BASE_SYNTH),$(SYNTH_VARS))

$(ECO_SYNTH)/base/choices.txt: $(ECO_SYNTH)/base/inputs.sha
	@echo "eco: synthesizing the base again for its choices of operators"
	@rm -rf $(ECO_SYNTH)/base/stages
	@$(call eco_time,base synthesis,FUNC_SDC=$(SYNTH_SDC) SYNTH_DIR=$(ECO_SYNTH)/base SYNTH_CHOICES=$@ $(eco_synth_run) > $(ECO_SYNTH)/base/synth.log 2>&1) \
	  || { tail -20 $(ECO_SYNTH)/base/synth.log; exit 1; }
	@cmp -s $(ECO_SYNTH)/base/$(DESIGN_NAME).v $(ECO_BASE_SYNTH) \
	  || { echo "eco: the base's synthesis no longer gives $(ECO_BASE_SYNTH)"; rm -f $@; exit 1; }

# Synthesis of the patched RTL, with the base's operators where they still fit
$(ECO_SYNTH)/inputs.sha: $(PATCHED)/design.json FORCE
	$(call stamp,$(PATCHED)/design.json $(ECO_RTL_FILES) tools/synth.tcl tools/eco_synth.tcl $(SYNTH_SDC),$(SYNTH_VARS))

$(ECO_SYNTH)/$(DESIGN_NAME).v: $(ECO_SYNTH)/inputs.sha $(ECO_SYNTH)/base/choices.txt
	@echo "eco: synthesizing the patched RTL"
	@rm -rf $(ECO_SYNTH)/stages
	@mkdir -p $(ECO_DIR)
	@$(call eco_time,patched synthesis,FUNC_SDC=$(SYNTH_SDC) SYNTH_DIR=$(ECO_SYNTH) SYNTH_LIKE=$(ECO_SYNTH)/base/choices.txt RTL_FILES="$(ECO_RTL_FILES)" \
	  $(eco_synth_run) > $(ECO_SYNTH)/synth.log 2>&1) || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@python3 flow/functional_eco.py count --base $(dir $(ECO_BASE_SYNTH))reports/cells_by_unit.txt \
	  --patched $(ECO_SYNTH)/reports/cells_by_unit.txt | tee $(ECO_SYNTH)/patch_cells.txt

# Points whose next state the patch changes, from both synthesized netlists
$(ECO_DIR)/compare/inputs.sha: $(ECO_SYNTH)/$(DESIGN_NAME).v FORCE
	$(call stamp,$< $(ECO_BASE_SYNTH) tools/compare_points.py,ECO_COMPARE_SECONDS EQUIV_LIBS)

$(ECO_DIR)/compare/points.txt: $(ECO_DIR)/compare/inputs.sha
	@echo "eco: comparing the base's and the patched synthesized netlists"
	@rm -rf $(ECO_DIR)/compare/in && mkdir -p $(ECO_DIR)/compare/in
	python3 flow/functional_eco.py pair --base $(ECO_BASE_SYNTH) --patched $(ECO_SYNTH)/$(DESIGN_NAME).v --macros "$(MACRO_NAMES)" \
	  --out-base $(ECO_DIR)/compare/in/base.v --out-patched $(ECO_DIR)/compare/in/patched.v \
	  --registers $(ECO_DIR)/compare/registers.txt
	@date +%s > $(ECO_DIR)/compare/started
	$(call compare_points,$(ECO_DIR)/compare)
	@echo "eco: comparison took $$(( $$(date +%s) - $$(cat $(ECO_DIR)/compare/started) )) s" | tee -a $(ECO_DIR)/times.txt
	@echo "eco: $$(grep -c '^differs' $@) points differ and $$(grep -c '^open' $@) are left open"

# Layout steps, each on the database of the one before: $(call eco_step,STEP,INPUT VARIABLE,INPUT DATABASE)
define eco_step
	@echo "eco: $(1) step"
	@$(call eco_time,$(1) step,STAGE_DIR=$(ECO_DIR)/$(1) $(2)=$(3) $(call pnr_run,flow/functional_eco_$(1).tcl,$(ECO_DIR)/$(1)/$(1).log)) \
	  || { tail -20 $(ECO_DIR)/$(1)/$(1).log; exit 1; }
	$(call constraints_matched,$(ECO_DIR)/$(1)/$(1).log)
	@grep -E '^(eco|spares):' $(ECO_DIR)/$(1)/$(1).log | grep -v 'stitched behind\|^eco: added '
endef
ECO_COMMON = flow/functional_eco_common.tcl flow/corners.tcl

# Netlist edits that give the base's final layout the patched logic
$(ECO_DIR)/netlist/inputs.sha: $(ECO_DIR)/compare/points.txt FORCE
	$(call stamp,$< $(ECO_SYNTH)/$(DESIGN_NAME).v $(ECO_BASE_NETLIST) $(ECO_BASE_DB) $(ECO_EXTRA_POINTS) flow/functional_eco.py \
	  flow/functional_eco_netlist.tcl flow/scan_swap.tcl $(ECO_COMMON),$(ECO_VARS))

$(ECO_DIR)/netlist/$(DESIGN_NAME).odb: $(ECO_DIR)/netlist/inputs.sha
	python3 flow/functional_eco.py cones --patched $(ECO_SYNTH)/$(DESIGN_NAME).v --final $(ECO_BASE_NETLIST) \
	  --points $(ECO_DIR)/compare/points.txt --macros "$(MACRO_NAMES)" --prefix $(ECO_PREFIX) --open-points $(ECO_OPEN_POINTS) \
	  $(if $(ECO_EXTRA_POINTS),--extra-points $(ECO_EXTRA_POINTS)) --out $(ECO_DIR)/netlist/edits.tsv --report $(ECO_DIR)/netlist/cones.txt
	$(call eco_step,netlist,ECO_BASE_DB,$(ECO_BASE_DB) ECO_EDITS=$(ECO_DIR)/netlist/edits.tsv)

$(ECO_DIR)/place/inputs.sha: $(ECO_DIR)/netlist/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< flow/functional_eco_place.tcl $(ECO_COMMON),$(ECO_VARS))

$(ECO_DIR)/place/$(DESIGN_NAME).odb: $(ECO_DIR)/place/inputs.sha
	$(call eco_step,place,ECO_NETLIST_DB,$(ECO_DIR)/netlist/$(DESIGN_NAME).odb)

$(ECO_DIR)/spares/inputs.sha: $(ECO_DIR)/place/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< flow/functional_eco_spares.tcl $(ECO_COMMON),$(ECO_VARS))

$(ECO_DIR)/spares/$(DESIGN_NAME).odb: $(ECO_DIR)/spares/inputs.sha
	$(call eco_step,spares,ECO_PLACE_DB,$(ECO_DIR)/place/$(DESIGN_NAME).odb)

$(ECO_DIR)/repair/inputs.sha: $(ECO_DIR)/spares/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< flow/functional_eco_repair.tcl $(ECO_COMMON) $(FUNC_SDC),$(ECO_VARS))

$(ECO_DIR)/repair/$(DESIGN_NAME).odb: $(ECO_DIR)/repair/inputs.sha
	$(call eco_step,repair,ECO_SPARES_DB,$(ECO_DIR)/spares/$(DESIGN_NAME).odb)

$(ECO_DIR)/route/inputs.sha: $(ECO_DIR)/repair/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< $(ECO_BASE_DEF) flow/functional_eco_route.tcl flow/functional_eco_clock_wires.tcl flow/clock_wires_check.py \
	  flow/extract.tcl $(ECO_COMMON) $(FUNC_SDC),$(ECO_VARS) EXTRACT_TOOL_ARGS ECO_GUARD_LAYERS)

# The route must leave every clock wire of the base in place
$(ECO_DIR)/route/$(DESIGN_NAME).odb: $(ECO_DIR)/route/inputs.sha
	$(call eco_step,route,ECO_REPAIR_DB,$(ECO_DIR)/repair/$(DESIGN_NAME).odb ECO_BASE_DEF=$(ECO_BASE_DEF))
	@python3 flow/clock_wires_check.py $(ECO_BASE_DEF) $(ECO_DIR)/route/$(DESIGN_NAME).def > $(ECO_DIR)/route/clock_wires.txt; \
	  status=$$?; grep -v ' kept ' $(ECO_DIR)/route/clock_wires.txt | tail -12; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

$(ECO_DIR)/final/inputs.sha: $(ECO_DIR)/route/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< flow/functional_eco_final.tcl flow/extract.tcl $(ECO_COMMON) $(FUNC_SDC),$(FINAL_VARS))

$(ECO_DIR)/final/$(DESIGN_NAME).odb: $(ECO_DIR)/final/inputs.sha
	$(call eco_step,final,ECO_ROUTE_DB,$(ECO_DIR)/route/$(DESIGN_NAME).odb)
	$(call stage_timing,$@,$(ECO_DIR)/final,extract)

$(ECO_DIR)/final/$(DESIGN_NAME).gds: $(ECO_DIR)/final/$(DESIGN_NAME).odb flow/gds.py
	@echo "eco: merging the cells' layouts into the GDS"
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/final/$(DESIGN_NAME).def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_DIR)/final/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/final/gds.log; exit 1; }
	@grep '^gds:' $(ECO_DIR)/final/gds.log

# The frozen check's exceptions in the ECO's configuration, from the lists of the layout steps
.PHONY: eco_except
eco_except: $(ECO_DIR)/final/$(DESIGN_NAME).odb
	python3 flow/functional_eco.py except --toml $(ECO_CONFIG) --added $(ECO_DIR)/netlist/added.txt \
	  --removed $(ECO_DIR)/netlist/removed.txt --swept $(ECO_DIR)/netlist/swept.txt --spares $(ECO_DIR)/spares/added.txt \
	  --moved $(ECO_DIR)/repair/moved.txt $(ECO_DIR)/route/moved.txt

# The project's checks on the ECO's layout, each through its own target with its files named, in a folder
# of their own so that the base's reports stay as they are
ECO_CHECKS = clock_check gate_enable hold_area slvt_share scan_sim xprop check_floorplan exceptions exceptions_850
ECO_CHECKS_DIR = $(ECO_DIR)/checks

eco_checks:
	@mkdir -p $(ECO_CHECKS_DIR)/final $(ECO_CHECKS_DIR)/floorplan $(ECO_CHECKS_DIR)/logs
	@cp $(BUILD)/floorplan/$(DESIGN_NAME).def $(ECO_CHECKS_DIR)/floorplan/
	@failed=0; for check in $(ECO_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check BUILD=$(ECO_CHECKS_DIR) CHECK_DB=$(ECO_DIR)/final/$(DESIGN_NAME).odb \
	      CHECK_SPEF=$(ECO_DIR)/final/$(DESIGN_NAME).spef SCAN_NETLIST=$(ECO_DIR)/final/$(DESIGN_NAME).v \
	      CHECK_DEF=$(ECO_DIR)/final/$(DESIGN_NAME).def CHECK_ROUTED=1 RTL_FILES="$(ECO_RTL_FILES)" \
	      EXCEPTIONS_CROSSINGS="$(EXCEPTIONS_CROSSINGS) $(ECO_CONFIG)" > $(ECO_CHECKS_DIR)/logs/$$check.log 2>&1; then \
	    echo "eco: PASS $$check"; \
	  else echo "eco: FAIL $$check, log in $(ECO_CHECKS_DIR)/logs/$$check.log"; failed=1; fi; \
	done; exit $$failed

# Sign-off of the ECO's layout: the sign-off command with the ECO's configuration at each speed grade, which
# it takes as -D grade=SUFFIX (empty for 850 MHz, _1ghz), then the checks above
eco_signoff: $(ECO_DIR)/final/$(DESIGN_NAME).gds
	@test -f "$(ECO_CONFIG)" || { echo "eco: no configuration '$(ECO_CONFIG)', give ECO_CONFIG=FILE"; exit 1; }
	@mkdir -p $(ECO_DIR)/signoff; status=0; \
	for grade in $(foreach grade,$(GRADES),'$(call grade_suffix,$(grade))'); do \
	  name=$(basename $(notdir $(ECO_CONFIG)))$$grade; log=$(ECO_DIR)/signoff/$$name.log; \
	  echo "eco: running the sign-off command with grade '$$grade', log in $$log"; \
	  signoff run $(ECO_CONFIG) -D build=$(BUILD) -D grade=$$grade -j $(THREADS) $(SIGNOFF_ARGS) \
	    --out $(ECO_DIR)/signoff/$$name > $$log 2>&1 || status=1; \
	  grep -E '^SIGNOFF ' $$log | tail -1; grep -E '^(FAIL|ERROR)' $$log; \
	done; \
	$(MAKE) --no-print-directory eco_checks || status=1; exit $$status
