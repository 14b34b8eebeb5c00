# Team tool commands

SYNTH_TOOL = gatesyn
PNR_TOOL   = laypnr
EQUIV_TOOL = eqcheck
SIM_TOOL   = poppy

# Four-state simulation of the reset testbench for make xprop
xprop_sim = $(SIM_TOOL) sim --top xprop_tb --threads 1

# Simulation of the testbench with edge counters on the SRAM clock gates for make gate_share
gate_share_sim = $(SIM_TOOL) sim --top cal_tracker_tb --threads $(THREADS)

# Synthesis of the RTL into $(SYNTH_DIR)
synth_run = $(SYNTH_TOOL) tools/synth.tcl

# A layout script in one session: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# Equivalence of the placed netlist with the RTL, in the real folder because the checker refuses links.
# The scan outputs are taken off both designs and scan_en is held low, so that the scan muxes are transparent.
# Where the reference holds an x (a read past an array's end, say), any value of the netlist is let pass there.
EQUIV_DIR   = $(BUILD)/equiv
EQUIV_LIBS  = $(SLOW_LIBS) $(MACRO_LIBS)

equiv: $(EQUIV_DIR)/result.txt

$(EQUIV_DIR)/result.txt: $(BUILD)/place/$(DESIGN_NAME).v $(BUILD)/synth/$(DESIGN_NAME).v $(RTL_FILES)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: writing the reference from the RTL"
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	tclsh flow/drop_port.tcl scan_out $< $(EQUIV_DIR)/in/placed.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(DESIGN_NAME)" \
	  "verilog_design2_top: $(DESIGN_NAME)" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQUIV_DIR)/findings.txt && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_sample, clk_ring]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: proving the placed netlist against the RTL"
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "exit $$status" > result.txt; exit $$status

comma = ,

# Options and steps of the place-and-route tool that the layout scripts take from here
# Bound the tree builder's skew, which it spends on timing otherwise.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)
# Keep the parasitics of a layout with router markers, so that its timing can still be read.
export EXTRACT_TOOL_ARGS = -allow_connection_faults
# Let the routing ECO's hold repair mend only the ends that miss its margin, without the padding that
# the repair otherwise adds at every end that meets it narrowly.
export ECO_HOLD_TOOL_ARGS = -hold_missed_only
export ROUTED_REPAIR_HOOK = tools/routed_repair.tcl

# A detailed route that ends with markers still saves its database: $(call route_unclosed,LOG)
route_unclosed = grep -q 'DRT-9910' $(1)

# Functional ECO: synthesis of the patched RTL with the operators built as the base's synthesis built them
eco_synth_run = $(SYNTH_TOOL) tools/eco_synth.tcl

# Points whose function differs between the base's and the patched synthesized netlists, or that the
# comparison leaves open, register by register, in DIR/points.txt, with the netlists in DIR/in:
# $(call compare_points,DIR). Every point is listed, which the search for points gives only with
# registers paired by name, so the netlists come with stand-ins for the registers that only one has.
ECO_COMPARE_SECONDS = 1200

define compare_points
	@printf '%s\n' \
	  "input_paths: ['in/base.v', 'in/patched.v']" \
	  "verilog_design1_top: $(DESIGN_NAME)" \
	  "verilog_design2_top: $(DESIGN_NAME)" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: strict" \
	  "clock: [clk_core, clk_sample, clk_ring]" \
	  "control_rule: off" \
	  "search: points" \
	  "max_reported_differences: 1000000" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(ECO_COMPARE_SECONDS)" \
	  "report_json: report.json" \
	  "log_file: compare.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > status.txt; }
	python3 tools/compare_points.py $(1)/report.json $(1)/status.txt > $(1)/points.txt
endef

# Equivalence of the functional ECO's final netlist with the patched RTL's synthesized netlist, register by
# register, with scan_en held low and the scan outputs taken off both netlists. It repeats sign-off's
# equivalence with the team's checker, which also proved the points that sign-off left undecided on
# the trial patch of run 010.
ECO_EQUIV_DIR = $(BUILD)/functional_eco/equiv

.PHONY: eco_equiv
eco_equiv: $(ECO_EQUIV_DIR)/result.txt

$(ECO_EQUIV_DIR)/result.txt: $(BUILD)/functional_eco/final/$(DESIGN_NAME)_logic.v $(BUILD)/eco_synth/$(DESIGN_NAME).v
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	tclsh flow/drop_port.tcl scan_out $< $(ECO_EQUIV_DIR)/in/final.v
	tclsh flow/drop_port.tcl scan_out $(BUILD)/eco_synth/$(DESIGN_NAME).v $(ECO_EQUIV_DIR)/in/synth.v
	cp -r $(BUILD)/eco_synth/stages $(ECO_EQUIV_DIR)/in/stages
	@printf '%s\n' \
	  "input_paths: ['in/synth.v', 'in/final.v']" \
	  "verilog_design1_top: $(DESIGN_NAME)" \
	  "verilog_design2_top: $(DESIGN_NAME)" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "clock: [clk_core, clk_sample, clk_ring]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(ECO_EQUIV_DIR)/job.yaml
	@echo "equivalence: proving the ECO's final netlist against the patched RTL's synthesis"
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "exit $$status" > result.txt; exit $$status

# Equivalence of two netlists of the same RTL, register by register, with scan_en held low and the scan
# outputs taken off both: $(REFERENCE_NETLIST) against $(BUILD)/synth. The fold of a patch into the sources
# is proved so, the folded RTL's synthesis against the synthesis of the patched copy that a release built.
NETLIST_EQUIV_DIR = $(BUILD)/netlist_equiv

.PHONY: netlist_equiv
netlist_equiv: $(BUILD)/synth/$(DESIGN_NAME).v
	@test -f "$(REFERENCE_NETLIST)" || { echo "equivalence: no reference netlist '$(REFERENCE_NETLIST)'"; exit 1; }
	@rm -rf $(NETLIST_EQUIV_DIR) && mkdir -p $(NETLIST_EQUIV_DIR)/in
	tclsh flow/drop_port.tcl scan_out $(REFERENCE_NETLIST) $(NETLIST_EQUIV_DIR)/in/reference.v
	tclsh flow/drop_port.tcl scan_out $< $(NETLIST_EQUIV_DIR)/in/synth.v
	cp -r $(BUILD)/synth/stages $(NETLIST_EQUIV_DIR)/in/stages
	@printf '%s\n' \
	  "input_paths: ['in/reference.v', 'in/synth.v']" \
	  "verilog_design1_top: $(DESIGN_NAME)" \
	  "verilog_design2_top: $(DESIGN_NAME)" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "clock: [clk_core, clk_sample, clk_ring]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(NETLIST_EQUIV_DIR)/job.yaml
	@echo "equivalence: proving $< against $(REFERENCE_NETLIST)"
	cd $$(realpath $(NETLIST_EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "exit $$status" > result.txt; exit $$status

# Equivalence of a module and a changed copy of it from a reset, for the unit proofs. The caller gives
# PROOF_DIR, both tops and source lists, the clock and the active-high reset. Registers are not paired,
# because the copy may hold other values in them. The verdict is written to PROOF_DIR/verdict.txt.
# The checker keeps about one core busy beside its threads, so three threads hold the unit check to four cores.
PROOF_THREADS = 3
PROOF_SECONDS = 120
PROOF_LIBS    = $(SYNTH_LIBS)

.PHONY: proof_equiv
proof_equiv:
	@$(if $(and $(PROOF_DIR),$(PROOF_GOLDEN_TOP),$(PROOF_CANDIDATE_TOP),$(PROOF_GOLDEN_FILES),$(PROOF_CANDIDATE_FILES),$(PROOF_CLOCK),$(PROOF_RESET)),true, \
	  echo "proof: PROOF_DIR, both tops, both source lists, PROOF_CLOCK and PROOF_RESET must be given"; exit 1)
	@rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)/in
	@echo "proof: writing the reference of $(PROOF_GOLDEN_TOP)"
	@$(SYNTH_TOOL) ref --top $(PROOF_GOLDEN_TOP) $(addprefix --lib ,$(PROOF_LIBS)) -o $(PROOF_DIR)/in/reference.v \
	  $(PROOF_GOLDEN_FILES) > $(PROOF_DIR)/reference.log 2>&1 || { tail -5 $(PROOF_DIR)/reference.log; exit 1; }
	@echo "proof: synthesizing $(PROOF_CANDIDATE_TOP)"
	@$(SYNTH_TOOL) --top $(PROOF_CANDIDATE_TOP) $(addprefix --lib ,$(PROOF_LIBS)) --threads $(PROOF_THREADS) --same-polarity \
	  --stages $(PROOF_DIR)/in/stages -o $(PROOF_DIR)/in/candidate.v $(PROOF_CANDIDATE_FILES) \
	  > $(PROOF_DIR)/synthesis.log 2>&1 || { tail -5 $(PROOF_DIR)/synthesis.log; exit 1; }
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/candidate.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(PROOF_GOLDEN_TOP)" \
	  "verilog_design2_top: $(PROOF_CANDIDATE_TOP)" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(PROOF_LIBS)))]" \
	  "mode: reset" \
	  "clock: [$(PROOF_CLOCK)]" \
	  "reset: {$(PROOF_RESET): 1}" \
	  "reset_cycles: 2" \
	  "coarse_cells: true" \
	  "hints: ['in/stages']" \
	  "threads: $(PROOF_THREADS)" \
	  "budget_wall_s: $(PROOF_SECONDS)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(PROOF_DIR)/job.yaml
	@echo "proof: comparing $(PROOF_CANDIDATE_TOP) with $(PROOF_GOLDEN_TOP) from a reset"
	@cd $$(realpath $(PROOF_DIR)) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' run.log; then verdict=equivalent; \
	  elif [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' run.log; then verdict="not equivalent"; \
	  else verdict="no answer"; fi; \
	  grep -E 'Found difference for PO|Verdict:' run.log | cut -c 1-200; \
	  echo "$$verdict (exit $$status)" > verdict.txt; echo "proof: $$verdict (exit $$status)"; \
	  test "$$verdict" = equivalent; }
