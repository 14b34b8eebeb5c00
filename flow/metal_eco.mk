# cal_tracker metal-only ECO

# Edit list and base: make metal_eco METAL_ECO_EDITS=FILE, with the base's final database and DEF
METAL_ECO_EDITS    ?=
METAL_ECO_BASE_DB  ?= $(BUILD)/final/$(DESIGN_NAME).odb
METAL_ECO_BASE_DEF ?= $(METAL_ECO_BASE_DB:.odb=.def)
METAL_ECO_DIR       = $(BUILD)/metal_eco
METAL_ECO_LEFS      = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Layers of the change: new wires stay on M2 to M5, so that M6 to M9 and the vias from V5 up keep
# their masks
export METAL_ECO_LAYERS = M2-M5
METAL_ECO_FIRST_HELD    = M6
# Guard strips keep new wires at the clock rule's spacing from the clock wires on these layers, within
# this many um of the changed nets' pins
METAL_ECO_GUARD_LAYERS  = M1,M2,M3,M4,M5
METAL_ECO_GUARD_MARGIN  = 10
# Signal layers and vias whose masks stay are blocked for the route, with this many um of room around
# the base wire that changed nets keep on them
export METAL_ECO_BLOCKED = V5,M6,V6,M7
METAL_ECO_HOLE          = 0.1
METAL_ECO_VARS          = METAL_ECO_LAYERS METAL_ECO_FIRST_HELD METAL_ECO_GUARD_LAYERS METAL_ECO_GUARD_MARGIN \
                          METAL_ECO_BLOCKED METAL_ECO_HOLE SIGNAL_LAYERS CLOCK_LAYERS

.PHONY: metal_eco metal_eco_paths

metal_eco: $(METAL_ECO_DIR)/final/$(DESIGN_NAME).gds $(METAL_ECO_DIR)/final/paths.txt

# Every layout step of the stage runs on ECO_THREADS, so that a run repeats exactly
$(METAL_ECO_DIR)/%: THREADS = $(ECO_THREADS)

# Time a step: $(call metal_eco_time,NAME,COMMAND)
metal_eco_time = (start=$$(date +%s); $(2); status=$$?; mkdir -p $(METAL_ECO_DIR); \
  echo "metal eco: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(METAL_ECO_DIR)/times.txt; exit $$status)

# A layout step in one session: $(call metal_eco_step,STEP,VARIABLES)
define metal_eco_step
	@echo "metal eco: $(1) step"
	@$(call metal_eco_time,$(1) step,STAGE_DIR=$(METAL_ECO_DIR)/$(1) $(2) \
	  $(call pnr_run,flow/metal_eco_$(1).tcl,$(METAL_ECO_DIR)/$(1)/$(1).log)) || { tail -20 $(METAL_ECO_DIR)/$(1)/$(1).log; exit 1; }
	@grep -E '^metal eco:' $(METAL_ECO_DIR)/$(1)/$(1).log
endef

# The layout against the base and the edit list: $(call metal_eco_check,DEF,REPORT)
define metal_eco_check
	@python3 flow/metal_eco.py check --base $(METAL_ECO_BASE_DEF) --def $(1) --edits $(METAL_ECO_EDITS) \
	  --lef $(METAL_ECO_LEFS) --first-held $(METAL_ECO_FIRST_HELD) > $(2); status=$$?; \
	  grep -E ' (PASS|FAIL)|cells_|nets_rerouted|shapes on' $(2); exit $$status
endef

# Edit: the changed nets with the base wires that each keeps, and the netlist edits on the base
$(METAL_ECO_DIR)/edit/inputs.sha: FORCE
	@test -f "$(METAL_ECO_EDITS)" || { echo "metal eco: no edit list '$(METAL_ECO_EDITS)', give METAL_ECO_EDITS=FILE"; exit 1; }
	$(call stamp,$(METAL_ECO_EDITS) $(METAL_ECO_BASE_DB) $(METAL_ECO_BASE_DEF) flow/metal_eco_edit.tcl flow/metal_eco.py \
	  flow/clock_wires_check.py flow/corners.tcl,METAL_ECO_FIRST_HELD)

$(METAL_ECO_DIR)/edit/$(DESIGN_NAME).odb: $(METAL_ECO_DIR)/edit/inputs.sha
	@echo "metal eco: changed nets and the base wires that they keep"
	@python3 flow/metal_eco.py prune --base $(METAL_ECO_BASE_DEF) --edits $(METAL_ECO_EDITS) --lef $(METAL_ECO_LEFS) \
	  --first-held $(METAL_ECO_FIRST_HELD) --nets $(@D)/nets.tsv --kept $(@D)/kept.def > $(@D)/prune.txt; status=$$?; \
	  cat $(@D)/prune.txt; exit $$status
	$(call metal_eco_step,edit,METAL_ECO_BASE_DB=$(METAL_ECO_BASE_DB) METAL_ECO_EDITS=$(METAL_ECO_EDITS))

# Route: the changed nets on the change's layers, every other net held as drawn, then the checks
$(METAL_ECO_DIR)/route/inputs.sha: $(METAL_ECO_DIR)/edit/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< $(METAL_ECO_DIR)/edit/nets.tsv $(METAL_ECO_DIR)/edit/kept.def flow/metal_eco_route.tcl \
	  flow/functional_eco_clock_wires.tcl flow/metal_eco.py flow/corners.tcl,$(METAL_ECO_VARS))

$(METAL_ECO_DIR)/route/$(DESIGN_NAME).odb: $(METAL_ECO_DIR)/route/inputs.sha
	@python3 flow/metal_eco.py guards --def $(METAL_ECO_DIR)/edit/$(DESIGN_NAME).def --nets $(METAL_ECO_DIR)/edit/nets.tsv \
	  --kept $(METAL_ECO_DIR)/edit/kept.def --lef $(METAL_ECO_LEFS) --layers $(METAL_ECO_GUARD_LAYERS) --margin $(METAL_ECO_GUARD_MARGIN) --out $(@D)/guards.tsv \
	  --blocked $(METAL_ECO_BLOCKED) --hole $(METAL_ECO_HOLE) --blockages $(@D)/blockages.tsv
	$(call metal_eco_step,route,METAL_ECO_EDIT_DB=$(METAL_ECO_DIR)/edit/$(DESIGN_NAME).odb \
	  METAL_ECO_NETS=$(METAL_ECO_DIR)/edit/nets.tsv METAL_ECO_KEPT=$(METAL_ECO_DIR)/edit/kept.def METAL_ECO_GUARDS=$(@D)/guards.tsv \
	  METAL_ECO_BLOCKAGES=$(@D)/blockages.tsv)
	@grep -q '^metal eco: 0 router markers' $(@D)/route.log || { echo "metal eco: the route leaves router markers"; rm -f $@; exit 1; }
	$(call metal_eco_check,$(@D)/$(DESIGN_NAME).def,$(@D)/check.txt) || { rm -f $@; exit 1; }

# Final: the base's final step on the routed layout, the checks again, timing and the GDS
$(METAL_ECO_DIR)/final/inputs.sha: $(METAL_ECO_DIR)/route/$(DESIGN_NAME).odb FORCE
	$(call stamp,$< flow/final.tcl flow/extract.tcl flow/corners.tcl $(FUNC_SDC),$(FINAL_VARS))

$(METAL_ECO_DIR)/final/$(DESIGN_NAME).odb: $(METAL_ECO_DIR)/final/inputs.sha
	@echo "metal eco: final step"
	@$(call metal_eco_time,final step,STAGE_DIR=$(@D) ROUTE_DB=$(METAL_ECO_DIR)/route/$(DESIGN_NAME).odb \
	  $(call pnr_run,flow/final.tcl,$(@D)/final.log)) || { tail -20 $(@D)/final.log; exit 1; }
	$(call constraints_matched,$(@D)/final.log)
	@grep -E '^final:' $(@D)/final.log
	$(call metal_eco_check,$(@D)/$(DESIGN_NAME).def,$(@D)/check.txt) || { rm -f $@; exit 1; }
	@rm -f $(@D)/timing_summary.txt
	@for grade in $(foreach grade,$(GRADES),'$(call grade_suffix,$(grade))'); do for mode in func shift; do for corner in slow fast; do \
	  TIMING_DB=$@ TIMING_SDC=constraints/$${mode}$${grade}.sdc TIMING_CORNER=$$corner TIMING_PARASITICS=extract TIMING_TREE=1 \
	  TIMING_REPORT=$(@D)/timing_$${mode}$${grade}_$$corner.txt \
	    $(call pnr_run,flow/report_timing.tcl,$(@D)/timing_$${mode}$${grade}_$$corner.log) || exit 1; \
	  grep '^timing:' $(@D)/timing_$${mode}$${grade}_$$corner.log | tee -a $(@D)/timing_summary.txt; \
	done; done; done

$(METAL_ECO_DIR)/final/$(DESIGN_NAME).gds: $(METAL_ECO_DIR)/final/$(DESIGN_NAME).odb flow/gds.py
	@echo "metal eco: merging the cells' layouts into the GDS"
	klayout -zz -r flow/gds.py -rd def_file=$(METAL_ECO_DIR)/final/$(DESIGN_NAME).def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(METAL_ECO_DIR)/final/gds.log 2>&1 \
	  || { tail -20 $(METAL_ECO_DIR)/final/gds.log; exit 1; }
	@grep '^gds:' $(METAL_ECO_DIR)/final/gds.log

# Setup and hold through the changed nets at both grades, beside the base's at the same endpoints
metal_eco_paths: $(METAL_ECO_DIR)/final/paths.txt

$(METAL_ECO_DIR)/final/paths.txt: $(METAL_ECO_DIR)/final/$(DESIGN_NAME).odb flow/metal_eco_paths.tcl flow/metal_eco.py
	@rm -f $(@D)/paths_*.txt
	@for grade in $(foreach grade,$(GRADES),'$(call grade_suffix,$(grade))'); do for corner in slow fast; do \
	  for side in eco base; do \
	    if [ $$side = eco ]; then db=$<; spef=$(@D)/$(DESIGN_NAME).spef; else db=$(METAL_ECO_BASE_DB); spef=$(METAL_ECO_BASE_DB:.odb=.spef); fi; \
	    PATHS_DB=$$db PATHS_SPEF=$$spef PATHS_SDC=constraints/func$${grade}.sdc PATHS_CORNER=$$corner \
	    PATHS_NETS=$(METAL_ECO_DIR)/edit/nets.tsv PATHS_ENDPOINTS=$(@D)/paths_eco_func$${grade}_$$corner.txt \
	    PATHS_SIDE=$$side PATHS_REPORT=$(@D)/paths_$${side}_func$${grade}_$$corner.txt \
	      $(call pnr_run,flow/metal_eco_paths.tcl,$(@D)/paths_$${side}_func$${grade}_$$corner.log) || exit 1; \
	  done; done; done
	python3 flow/metal_eco.py paths --dir $(@D) --grades $(foreach grade,$(GRADES),func$(call grade_suffix,$(grade))) > $@
	@cat $@
