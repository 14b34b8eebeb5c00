# cal_tracker timing exceptions

CHECK_DB ?= $(BUILD)/final/$(DESIGN_NAME).odb
EXCEPTIONS_MODES ?= func$(call grade_suffix,$(FLOW_GRADE)) shift$(call grade_suffix,$(FLOW_GRADE))
EXCEPTIONS_SDC_DIR ?= constraints
# The crossing entries, which both grades share
EXCEPTIONS_CROSSINGS ?= signoff/$(DESIGN_NAME)_block.toml
EXCEPTIONS_REPORT ?= $(BUILD)/final/exceptions.txt

exceptions_report = $(basename $(EXCEPTIONS_REPORT))_$(1)

.PHONY: exceptions $(addprefix exceptions_,$(EXCEPTIONS_MODES))

exceptions: $(addprefix exceptions_,$(EXCEPTIONS_MODES))
	@cat $(foreach mode,$(EXCEPTIONS_MODES),$(call exceptions_report,$(mode)).txt) > $(EXCEPTIONS_REPORT)
	@echo "exceptions: both modes in $(EXCEPTIONS_REPORT)"

# Read the database without naming it as a prerequisite, so that make never rebuilds the layout for
# a check. The script fails when the file is missing.
$(addprefix exceptions_,$(EXCEPTIONS_MODES)): exceptions_%:
	@mkdir -p $(dir $(EXCEPTIONS_REPORT))
	@CHECK_DB=$(CHECK_DB) TIMING_SDC=$(EXCEPTIONS_SDC_DIR)/$*.sdc EXCEPTIONS_CROSSINGS="$(EXCEPTIONS_CROSSINGS)" \
	  EXCEPTIONS_REPORT=$(call exceptions_report,$*).txt \
	  $(call pnr_run,flow/exceptions.tcl,$(call exceptions_report,$*).log); status=$$?; \
	  grep '^exceptions:' $(call exceptions_report,$*).log; exit $$status
	$(call constraints_matched,$(call exceptions_report,$*).log)
