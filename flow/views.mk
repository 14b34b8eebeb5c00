# cal_tracker hand-off views

VIEWS_DIR      = $(BUILD)/views
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_FINAL    = $(RELEASE_LAYOUT)
VIEWS_STEM     = $(VIEWS_DIR)/$(DESIGN_NAME)
# Constraints of both modes at both grades; one timing model a corner serves both grades, because its
# arcs do not depend on the period
VIEWS_MODES    = func shift func_1ghz shift_1ghz
VIEWS_CORNERS  = slow fast
VIEWS_PAIRS    = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

# Mode and corner of a pair such as func_slow: $(call views_mode,PAIR), $(call views_corner,PAIR)
views_mode     = $(patsubst %_$(call views_corner,$(1)),%,$(1))
views_corner   = $(lastword $(subst _, ,$(1)))

VIEWS_SPEFS    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef)
VIEWS_LIBS     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).lib)
VIEWS_SDCS     = $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_STEM)_$(pair).sdc)
VIEWS_FILES    = $(VIEWS_STEM).gds $(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM)_physical.v \
                 $(VIEWS_SPEFS) $(VIEWS_LIBS) $(VIEWS_SDCS)
VIEWS_SECTIONS = $(VIEWS_WORK)/readback_layout.txt \
                 $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/readback_model_$(corner).txt) \
                 $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_WORK)/readback_sdc_$(pair).txt)
VIEWS_RECORDS  = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/model_$(corner).sdc $(VIEWS_WORK)/ports_$(corner).txt) \
                 $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_WORK)/slack_$(pair).txt)
VIEWS_SCRIPTS  = flow/views_measure.tcl

.PHONY: views
.SECONDARY: $(VIEWS_RECORDS)

views: $(VIEWS_FILES) $(VIEWS_WORK)/readback.ok

# Stamp the final layout by content, so that the views follow it and make never rebuilds it for them
VIEWS_INPUTS   = $(addprefix $(VIEWS_FINAL).,odb def v spef gds)
VIEWS_STAMP    = $(VIEWS_WORK)/final.sha

$(VIEWS_STAMP): FORCE
	@for file in $(VIEWS_INPUTS); do test -f $$file || { echo "views: no $$file, run make final first"; exit 1; }; done
	$(call stamp,$(VIEWS_INPUTS),)

# Copy the GDS that sign-off checks and the final netlist
$(VIEWS_STEM).gds: $(VIEWS_STAMP)
	cp $(VIEWS_FINAL).gds $@

$(VIEWS_STEM)_physical.v: $(VIEWS_STAMP)
	cp $(VIEWS_FINAL).v $@

# Give both corners the final extraction, since the extraction rules hold one model
$(VIEWS_STEM)_%.spef: $(VIEWS_STAMP)
	cp $(VIEWS_FINAL).spef $@

# Abstract, and the netlist without fill and taps
$(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_WORK)/netlist.txt &: $(VIEWS_STAMP) flow/views.tcl
	@echo "views: abstract and netlist"
	VIEWS_DB=$(VIEWS_FINAL).odb VIEWS_WORK=$(VIEWS_WORK) VIEWS_LEF=$(VIEWS_STEM).lef VIEWS_NETLIST=$(VIEWS_STEM).v \
	  $(call pnr_run,flow/views.tcl,$(VIEWS_WORK)/views.log) || { tail -20 $(VIEWS_WORK)/views.log; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/views.log

# Constraints of each mode at each corner, as the timer holds them
$(VIEWS_STEM)_%.sdc $(VIEWS_WORK)/slack_%.txt: $(VIEWS_STAMP) $(wildcard constraints/*.sdc) flow/views_sdc.tcl $(VIEWS_SCRIPTS)
	@echo "views: constraints $*"
	VIEWS_CORNER=$(call views_corner,$*) VIEWS_PROJECT_SDC=constraints/$(call views_mode,$*).sdc \
	  VIEWS_DB=$(VIEWS_FINAL).odb VIEWS_SPEF=$(VIEWS_FINAL).spef VIEWS_SDC=$(VIEWS_STEM)_$*.sdc \
	  VIEWS_FACTS=$(VIEWS_WORK)/slack_$*.txt \
	  $(call pnr_run,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log) || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	$(call constraints_matched,$(VIEWS_WORK)/sdc_$*.log)
	@grep '^views:' $(VIEWS_WORK)/sdc_$*.log

# Timing model of each corner, from the functional constraints less the drivers of the ports,
# which would otherwise count into every arc
$(VIEWS_WORK)/model_%.sdc: $(VIEWS_STEM)_func_%.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_STEM)_%.lib $(VIEWS_WORK)/ports_%.txt: $(VIEWS_WORK)/model_%.sdc $(VIEWS_STAMP) flow/views_model.tcl $(VIEWS_SCRIPTS)
	@echo "views: timing model $*"
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_FINAL).odb VIEWS_SPEF=$(VIEWS_FINAL).spef VIEWS_MODEL_SDC=$< \
	  VIEWS_LIB=$(VIEWS_STEM)_$*.lib VIEWS_PORTS=$(VIEWS_WORK)/ports_$*.txt \
	  $(call pnr_run,flow/views_model.tcl,$(VIEWS_WORK)/model_$*.log) || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	$(call constraints_matched,$(VIEWS_WORK)/model_$*.log)
	@grep '^views:' $(VIEWS_WORK)/model_$*.log

# Read back the abstract, netlists, GDS and SPEF
$(VIEWS_WORK)/readback_layout.txt: $(VIEWS_STEM).lef $(VIEWS_STEM)_physical.v $(VIEWS_STEM).gds $(VIEWS_SPEFS) \
                                   $(VIEWS_WORK)/netlist.txt $(VIEWS_STAMP) flow/views_readback.tcl $(VIEWS_SCRIPTS)
	@echo "views: reading back the abstract, netlists, GDS and SPEF"
	VIEWS_LEF=$(VIEWS_STEM).lef VIEWS_DEF=$(VIEWS_FINAL).def VIEWS_WORK=$(VIEWS_WORK) VIEWS_SECTION=$@ \
	  VIEWS_PHYSICAL_NETLIST=$(VIEWS_STEM)_physical.v VIEWS_FINAL_NETLIST=$(VIEWS_FINAL).v \
	  VIEWS_GDS=$(VIEWS_STEM).gds VIEWS_FINAL_GDS=$(VIEWS_FINAL).gds \
	  VIEWS_SPEFS="$(VIEWS_SPEFS)" VIEWS_FINAL_SPEF=$(VIEWS_FINAL).spef \
	  $(call pnr_run,flow/views_readback.tcl,$(VIEWS_WORK)/readback_layout.log) \
	  || { tail -20 $(VIEWS_WORK)/readback_layout.log; exit 1; }
	@grep '^views: \(pass\|FAIL\|note\)' $(VIEWS_WORK)/readback_layout.log

# Read back each timing model into the timer
$(VIEWS_WORK)/readback_model_%.txt: $(VIEWS_STEM)_%.lib $(VIEWS_WORK)/ports_%.txt $(VIEWS_WORK)/model_%.sdc \
                                    flow/views_readback_model.tcl $(VIEWS_SCRIPTS)
	@echo "views: reading back the timing model $*"
	VIEWS_CORNER=$* VIEWS_LIB=$(VIEWS_STEM)_$*.lib VIEWS_PORTS=$(VIEWS_WORK)/ports_$*.txt \
	  VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc VIEWS_WORK=$(VIEWS_WORK) VIEWS_SECTION=$@ \
	  $(call pnr_run,flow/views_readback_model.tcl,$(VIEWS_WORK)/readback_model_$*.log) \
	  || { tail -20 $(VIEWS_WORK)/readback_model_$*.log; exit 1; }
	@grep '^views: \(pass\|FAIL\|note\)' $(VIEWS_WORK)/readback_model_$*.log

# Read back each written constraint file with the netlist and SPEF
$(VIEWS_WORK)/readback_sdc_%.txt: $(VIEWS_STEM)_%.sdc $(VIEWS_STEM).v $(VIEWS_SPEFS) $(VIEWS_WORK)/slack_%.txt \
                                  $(VIEWS_WORK)/netlist.txt flow/views_readback_sdc.tcl $(VIEWS_SCRIPTS)
	@echo "views: reading back the constraints $*"
	VIEWS_CORNER=$(call views_corner,$*) VIEWS_SDC=$< VIEWS_NETLIST=$(VIEWS_STEM).v \
	  VIEWS_SPEF=$(VIEWS_STEM)_$(call views_corner,$*).spef VIEWS_FACTS=$(VIEWS_WORK)/slack_$*.txt \
	  VIEWS_WORK=$(VIEWS_WORK) VIEWS_SECTION=$@ \
	  $(call pnr_run,flow/views_readback_sdc.tcl,$(VIEWS_WORK)/readback_sdc_$*.log) \
	  || { tail -20 $(VIEWS_WORK)/readback_sdc_$*.log; exit 1; }
	$(call constraints_matched,$(VIEWS_WORK)/readback_sdc_$*.log)
	@grep '^views: \(pass\|FAIL\|note\)' $(VIEWS_WORK)/readback_sdc_$*.log

# Join the sections into the report, and fail on any mismatch or on a section without checks
$(VIEWS_WORK)/readback.ok: $(VIEWS_SECTIONS)
	@rm -f $@
	@{ echo "$(DESIGN_NAME) views read back"; for section in $^; do echo; cat $$section; done; } > $(VIEWS_DIR)/readback.txt
	@passed=$$(cat $^ | grep -c '^pass'); failed=$$(cat $^ | grep -c '^FAIL'); \
	  { echo; echo "$$passed passed, $$failed failed"; } >> $(VIEWS_DIR)/readback.txt; \
	  echo "views: $(VIEWS_DIR)/readback.txt"; echo "$$passed passed, $$failed failed"
	@for section in $^; do \
	  tail -1 $$section | grep -qE '^[1-9][0-9]* passed, 0 failed$$' || { echo "views: $$section fails"; exit 1; }; \
	done
	@touch $@
