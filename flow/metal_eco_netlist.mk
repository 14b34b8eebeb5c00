# cal_tracker metal-only ECO: the base layout and the netlist edit

# Release 2.0's layout is the base. Its flow is taken from the clone's history and run in a folder of
# its own, and its final DEF must be run 016's byte for byte.
BASE_COMMIT     = 9b8b85d
BASE_DEF_SHA256 = 10be57cd02bd51b48a39deba07aa70a24d256a3501441f8a53392c09574ef251
BASE_DIR        = $(BUILD)/base
BASE_SOURCE     = $(BASE_DIR)/src
BASE_BUILD      = $(BASE_SOURCE)/build
METAL_ECO_DIR   = $(BUILD)/metal_eco

.PHONY: base metal_eco_netlist metal_eco_equiv metal_eco_timing

base: $(BASE_DIR)/def_checked

$(BASE_SOURCE)/Makefile:
	@git rev-parse -q --verify '$(BASE_COMMIT)^{commit}' > /dev/null \
	  || { echo "base: commit $(BASE_COMMIT) is not in this clone; the base needs a clone with history"; exit 1; }
	@echo "base: taking the sources of $(BASE_COMMIT) into $(BASE_SOURCE)"
	@rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)

# The base's own make, with none of this make's settings or command line passed down
$(BASE_BUILD)/final/$(DESIGN_NAME).def: $(BASE_SOURCE)/Makefile
	@echo "base: building the layout of $(BASE_COMMIT), log in $(BASE_DIR)/make.log"
	@cd $(BASE_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u RTL_FILES -u BUILD \
	  $(MAKE) final > ../make.log 2>&1 || { tail -20 $(BASE_DIR)/make.log; exit 1; }

$(BASE_DIR)/def_checked: $(BASE_BUILD)/final/$(DESIGN_NAME).def
	@echo "$(BASE_DEF_SHA256)  $<" | sha256sum --check --quiet \
	  || { echo "base: $< is not release 2.0's final DEF"; exit 1; }
	@echo "base: final DEF equals release 2.0's (SHA-256 $(BASE_DEF_SHA256))"
	@touch $@

# The edit of the base's synthesized netlist, which sign-off compares the layout with, and its gates
# on the base layout's spare cells
METAL_ECO_NETLIST = $(METAL_ECO_DIR)/netlist
METAL_ECO_EDITS   = $(METAL_ECO_NETLIST)/edits.tsv

# The layout stage starts from the base's final database, once the edit list is made
METAL_ECO_BASE_DB = $(BASE_BUILD)/final/$(DESIGN_NAME).odb
$(METAL_ECO_DIR)/edit/inputs.sha: $(METAL_ECO_EDITS)

metal_eco_netlist: $(METAL_ECO_EDITS)

$(METAL_ECO_NETLIST)/$(DESIGN_NAME).v: $(BASE_DIR)/def_checked flow/metal_eco_netlist.py flow/liberty_functions.py flow/functional_eco.py
	@mkdir -p $(@D)
	python3 flow/metal_eco_netlist.py synth --base $(BASE_BUILD)/synth/$(DESIGN_NAME).v --out $@ --libs $(SLOW_LIBS)

$(METAL_ECO_EDITS): $(METAL_ECO_NETLIST)/$(DESIGN_NAME).v
	python3 flow/metal_eco_netlist.py layout --synth $(BASE_BUILD)/synth/$(DESIGN_NAME).v \
	  --final $(BASE_BUILD)/final/$(DESIGN_NAME).v --def $(BASE_BUILD)/final/$(DESIGN_NAME).def \
	  --spare-prefix $(SPARE_PREFIX) --out $@ --report $(METAL_ECO_NETLIST)/spares.tsv --libs $(SLOW_LIBS)
	@column -t $(METAL_ECO_NETLIST)/spares.tsv

# The edited netlist against a synthesis of the checkout's RTL, which holds the fix
metal_eco_equiv: $(METAL_ECO_NETLIST)/$(DESIGN_NAME).v $(BUILD)/synth/$(DESIGN_NAME).v
	@$(MAKE) --no-print-directory netlist_equiv REFERENCE_NETLIST=$< NETLIST_EQUIV_DIR=$(METAL_ECO_DIR)/equiv

# Worst setup and hold through the re-driven nets and each new gate, at both grades, with every wire
# estimated from the placement, on the base and with the edit
METAL_ECO_PROBES = u_ekf_engine._18862_ u_ekf_engine._18863_ u_ekf_engine._12029_ u_ekf_engine._18853_

metal_eco_timing: $(METAL_ECO_EDITS)
	@mkdir -p $(METAL_ECO_DIR)/timing; status=0; \
	for grade in $(foreach grade,$(GRADES),'$(call grade_suffix,$(grade))'); do for corner in slow fast; do \
	  for layout in base edited; do \
	    edits=$$( [ $$layout = edited ] && echo $(METAL_ECO_EDITS) ); \
	    name=$(METAL_ECO_DIR)/timing/$${layout}_func$${grade}_$$corner; \
	    TIMING_DB=$(BASE_BUILD)/final/$(DESIGN_NAME).odb TIMING_SDC=constraints/func$${grade}.sdc TIMING_CORNER=$$corner \
	    TIMING_PROBES="$(METAL_ECO_PROBES)" ECO_EDITS=$$edits TIMING_REPORT=$$name.txt \
	      $(call pnr_run,flow/metal_eco_timing.tcl,$$name.log) || { tail -5 $$name.log; status=1; }; \
	  done; \
	  echo "eco_timing: func$${grade} $$corner, base and edited"; \
	  join -j 2 -a 2 <(sort -k 2 $(METAL_ECO_DIR)/timing/base_func$${grade}_$$corner.txt) \
	    <(sort -k 2 $(METAL_ECO_DIR)/timing/edited_func$${grade}_$$corner.txt) | awk '{ print "  " $$0 }'; \
	done; done; exit $$status
