# Hand-off views of both revisions, from the routed databases

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := $(SLICE) $(TOP)

# Runs that made the databases in the build folder, for the manifests
HANDOFF_SLICE_RUN ?= s17
HANDOFF_TOP_RUN ?= t91
HANDOFF_SLICE_ECO_RUN ?= se03
HANDOFF_TOP_ECO_RUN ?= e44

# Outputs of the final stages that have no rule of their own
$(SLICE_DIR)/6_final.spef: $(SLICE_DIR)/6_final.odb
	@test -f $@
$(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb
	@test -f $@
$(SLICE_ECO_DIR)/reports/eco_counts.txt: $(SLICE_ECO_DIR)/6_final.odb
	@test -f $@
$(TOP_ECO_DIR)/reports/eco_counts.txt: $(TOP_ECO_DIR)/6_final.odb
	@test -f $@

# $(call handoff_level,REVISION,LEVEL,DATABASE_DIR,SDC,LEFS,SLICE_VIEWS,TOP_VIEWS)
# SLICE_VIEWS is the folder of the slice abstract that the level reads, empty for the
# slice itself. TOP_VIEWS is where the level's own LEF and Liberty are written, empty
# where the flow's are handed over.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(3)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(3)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).spef: $(3)/6_final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_WORK)/$(1)/$(2)/views.sdc: $(4)
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

# clock figures of one corner, and the top's own views
$(HANDOFF_WORK)/$(1)/$(2)/clock_%.txt: $(3)/6_final.odb $(3)/6_final.spef $(HANDOFF_WORK)/$(1)/$(2)/views.sdc \
	$(HANDOFF_SCRIPTS)/views.tcl $(HANDOFF_SCRIPTS)/read_level.tcl $(if $(6),$(6)/$(SLICE)_%.lib)
	env -u SCAN_EN_FREE HANDOFF_LEFS="$(5)" HANDOFF_LIBS="$$(LAYOUT_LIBS_$$*) $(if $(6),$(6)/$(SLICE)_$$*.lib,$(MACRO_LIBS))" \
		HANDOFF_DATABASE=$(3)/6_final.odb HANDOFF_SPEF=$(3)/6_final.spef HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(2)/views.sdc \
		HANDOFF_CORNER=$$* HANDOFF_WORK=$$(@D) HANDOFF_VIEWS=$(7) \
		$$(call layout,$(HANDOFF_SCRIPTS)/views.tcl,$$(@D)/views_$$*.log)

$(HANDOFF_WORK)/$(1)/$(2)/tree.txt: $(HANDOFF_WORK)/$(1)/$(2)/clock_SS.txt
	@test -f $$@

# constraints of one mode, read at SS
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc: $(3)/6_final.odb $(3)/6_final.spef $(4) $(HANDOFF_SCRIPTS)/mode_sdc.tcl $(HANDOFF_SCRIPTS)/read_level.tcl \
	$(if $(6),$(6)/$(SLICE)_SS.lib)
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)/$(2)
	env -u SCAN_EN_FREE HANDOFF_LEFS="$(5)" HANDOFF_LIBS="$(LAYOUT_LIBS_SS) $(if $(6),$(6)/$(SLICE)_SS.lib,$(MACRO_LIBS))" \
		HANDOFF_DATABASE=$(3)/6_final.odb HANDOFF_SPEF=$(3)/6_final.spef HANDOFF_SDC=$(4) HANDOFF_MODE=$$* \
		HANDOFF_OUT=$$@ $$(call layout,$(HANDOFF_SCRIPTS)/mode_sdc.tcl,$(HANDOFF_WORK)/$(1)/$(2)/sdc_$$*.log)

ifneq ($(7),)
$(7)/$(2)_%.lib: $(HANDOFF_WORK)/$(1)/$(2)/clock_%.txt
	@test -f $$@

$(7)/$(2).lef: $(HANDOFF_WORK)/$(1)/$(2)/clock_SS.txt
	@test -f $$@
endif
endef

HANDOFF_SLICE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
HANDOFF_TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)

$(eval $(call handoff_level,base,$(SLICE),$(SLICE_DIR),$(SLICE_SDC),$(HANDOFF_SLICE_LEFS),,))
$(eval $(call handoff_level,eco,$(SLICE),$(SLICE_ECO_DIR),$(SLICE_ECO_SDC),$(HANDOFF_SLICE_LEFS),,))
$(eval $(call handoff_level,base,$(TOP),$(TOP_DIR),$(TOP_SDC),$(HANDOFF_TOP_LEFS),$(SLICE_VIEWS),$(HANDOFF_DIR)/base/$(TOP)))
$(eval $(call handoff_level,eco,$(TOP),$(TOP_ECO_DIR),$(TOP_ECO_SDC),$(HANDOFF_TOP_LEFS),$(SLICE_ECO_VIEWS),$(HANDOFF_DIR)/eco/$(TOP)))

# The slice's abstracts are the flow's own, which the top was built against.
$(HANDOFF_DIR)/base/$(SLICE)/$(SLICE).lef: $(SLICE_VIEWS)/$(SLICE).lef
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/base/$(SLICE)/$(SLICE)_%.lib: $(SLICE_VIEWS)/$(SLICE)_%.lib
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/eco/$(SLICE)/$(SLICE).lef: $(SLICE_ECO_VIEWS)/$(SLICE).lef
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/eco/$(SLICE)/$(SLICE)_%.lib: $(SLICE_ECO_VIEWS)/$(SLICE)_%.lib
	mkdir -p $(@D)
	cp $< $@

# ECO tables: touched instances against the allowance, and the clock tree of both revisions
HANDOFF_ECO_LEVELS := $(SLICE):$(HANDOFF_SLICE_RUN):$(HANDOFF_SLICE_ECO_RUN):$(SLICE_ECO_DIR)/reports/eco_counts.txt:$(HANDOFF_SIGNOFF)/$(SLICE)_eco/report.json \
	$(TOP):$(HANDOFF_TOP_RUN):$(HANDOFF_TOP_ECO_RUN):$(TOP_ECO_DIR)/reports/eco_counts.txt:$(HANDOFF_SIGNOFF)/$(TOP)_eco/report.json
HANDOFF_CLOCK_FILES := $(foreach revision,base eco,$(foreach level,$(HANDOFF_LEVELS),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(revision)/$(level)/clock_$(corner).txt) \
	$(HANDOFF_WORK)/$(revision)/$(level)/tree.txt))

$(HANDOFF_SIGNOFF)/%/report.json:
	@echo "no sign-off report in $(@D): run the ECO's sign-off (make signoff-slice-eco, signoff-top-eco) first"
	@exit 1

$(HANDOFF_DIR)/eco/touched_instances.txt: $(HANDOFF_SCRIPTS)/touched.py $(SLICE_ECO_DIR)/reports/eco_counts.txt \
	$(TOP_ECO_DIR)/reports/eco_counts.txt $(HANDOFF_SIGNOFF)/$(SLICE)_eco/report.json $(HANDOFF_SIGNOFF)/$(TOP)_eco/report.json
	mkdir -p $(@D)
	$(PYTHON) $< --out $@ $(HANDOFF_ECO_LEVELS)

$(HANDOFF_DIR)/eco/clock_tree.txt: $(HANDOFF_SCRIPTS)/clock_tree.py $(HANDOFF_SCRIPTS)/touched.py $(HANDOFF_CLOCK_FILES) \
	$(HANDOFF_SIGNOFF)/$(SLICE)_eco/report.json $(HANDOFF_SIGNOFF)/$(TOP)_eco/report.json
	mkdir -p $(@D)
	$(PYTHON) $< --out $@ --work $(HANDOFF_WORK) --corners '$(HANDOFF_CORNERS)' $(HANDOFF_ECO_LEVELS)

# manifests
# Every view of a level, and the ECO tables in the ECO revision. A manifest is written
# anew on every call, so that it names the commit and runs of this call.
handoff_views = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(1)/$(level)/$(level),\
	.gds .v .spef .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))
HANDOFF_BASE_FILES := $(call handoff_views,base)
HANDOFF_ECO_FILES := $(call handoff_views,eco) $(HANDOFF_DIR)/eco/touched_instances.txt $(HANDOFF_DIR)/eco/clock_tree.txt

$(HANDOFF_DIR)/base/manifest.txt: $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF_SCRIPTS)/touched.py $(HANDOFF_BASE_FILES) FORCE
	$(PYTHON) $< --folder $(@D) --revision base --run $(SLICE)=$(HANDOFF_SLICE_RUN):$(SLICE_DIR)/6_final.odb \
		--run $(TOP)=$(HANDOFF_TOP_RUN):$(TOP_DIR)/6_final.odb $(HANDOFF_BASE_FILES)

$(HANDOFF_DIR)/eco/manifest.txt: $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF_SCRIPTS)/touched.py $(HANDOFF_ECO_FILES) FORCE
	$(PYTHON) $< --folder $(@D) --revision ECO --run $(SLICE)=$(HANDOFF_SLICE_ECO_RUN):$(SLICE_ECO_DIR)/6_final.odb \
		--run $(TOP)=$(HANDOFF_TOP_ECO_RUN):$(TOP_ECO_DIR)/6_final.odb $(HANDOFF_ECO_FILES)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/base/manifest.txt $(HANDOFF_DIR)/eco/manifest.txt

# The manifest refuses a folder with an empty view (part_func.sdc) and a missing one.
HANDOFF_CASE := $(HANDOFF_WORK)/cases/handoff_empty_view

.PHONY: handoff-cases
handoff-cases:
	rm -rf $(HANDOFF_CASE) && mkdir -p $(dir $(HANDOFF_CASE)) && cp -r tests/cases/handoff_empty_view $(HANDOFF_CASE)
	result=$$($(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py --folder $(HANDOFF_CASE) --revision test \
		$(HANDOFF_CASE)/part_SS.lib $(HANDOFF_CASE)/part_func.sdc $(HANDOFF_CASE)/part.lef) && status=0 || status=$$?; \
	echo "$$result"; \
	if [ $$status -ne 0 ] && echo "$$result" | grep -q "part_func.sdc is empty" && echo "$$result" | grep -q "part.lef is missing"; \
	then echo "ok handoff_empty_view"; else echo "FAIL handoff_empty_view: the manifest was written"; exit 1; fi
