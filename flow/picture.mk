# Layout picture and skew schedule document

.PHONY: layout_picture skew_schedule_doc

# Picture of the release's layout with macros, units and clock buffers
LAYOUT_DEF ?= $(RELEASE_LAYOUT).def
LAYOUT_PICTURE = $(dir $(LAYOUT_DEF))$(DESIGN_NAME)_layout.png

$(BUILD)/final/$(DESIGN_NAME).def: $(BUILD)/final/$(DESIGN_NAME).odb

layout_picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_DEF) flow/layout_picture.py
	@echo "picture: drawing the macros and cells of $<"
	@mkdir -p $(@D)
	klayout -zz -r flow/layout_picture.py -rd def_file=$< -rd out=$@ -rd picture_width=2000 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd macros="$(MACRO_NAMES)" \
	  > $(@D)/layout_picture.log 2>&1 || { tail -20 $(@D)/layout_picture.log; exit 1; }
	@grep '^picture:' $(@D)/layout_picture.log

# Skew schedule page from the clock check of a run: make skew_schedule_doc RUN=NAME
skew_schedule_doc:
	@test -n "$(RUN)" || { echo "skew_schedule_doc: name the run, as in RUN=004-grid-taps-eco"; exit 1; }
	python3 flow/skew_schedule_doc.py --run "$(RUN)" --schedule $(SKEW_SCHEDULE) --check-script flow/clock_check.tcl \
	  --report $(BUILD)/final/skew_schedule_achieved.txt --log $(BUILD)/final/clock_check.log \
	  --build $(BUILD) --out doc/skew_schedule.rst

# Spare cells page from the spare list of the base flow: make spares_doc RUN=NAME
.PHONY: spares_doc
spares_doc:
	@test -n "$(RUN)" || { echo "spares_doc: name the run, as in RUN=011-release-1-2"; exit 1; }
	python3 flow/spares_doc.py --run "$(RUN)" --spares $(BUILD)/spares/spares.txt --out doc/spares.rst
