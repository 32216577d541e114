# int_slice ECO revision: the packet ports at the 50% budget, on the routed base

SLICE_ECO_DIR := $(SLICE_DIR)/eco
SLICE_ECO_STAMPS := $(SLICE_ECO_DIR)/stamps
SLICE_ECO_PATCHES := eco/$(SLICE)
SLICE_ECO_SDC := $(SLICE_ECO_DIR)/$(SLICE).sdc

# The ECO's stages read and write under SLICE_ECO_DIR and time against its constraints.
SLICE_ECO_SESSION := SLICE_DIR=$(SLICE_ECO_DIR) SLICE_SDC=$(SLICE_ECO_SDC)

# constraints
# The base's constraints stay as they are, and the ECO's are a patched copy. The copy goes
# through standard output, because patch refuses to write through the link that build is.
$(SLICE_ECO_STAMPS)/sdc.sig: FORCE
	@$(STAMP) $@ --files $(SLICE_SDC) $(SLICE_ECO_PATCHES)/$(SLICE)_sdc.patch

$(SLICE_ECO_SDC): $(SLICE_ECO_STAMPS)/sdc.sig
	mkdir -p $(@D)
	patch --fuzz=0 --quiet -o - $(SLICE_SDC) $(SLICE_ECO_PATCHES)/$(SLICE)_sdc.patch > $@

# ECO database
# Setup is repaired to this margin on the flow's extraction at SS, since sign-off's
# extraction can read the packet paths a little slower.
export SLICE_ECO_SETUP_MARGIN := 20

$(SLICE_ECO_STAMPS)/6_final.sig: $(SLICE_DIR)/6_final.odb $(SLICE_ECO_SDC) FORCE
	@$(STAMP) $@ --files $(SLICE_SCRIPTS)/eco.tcl $(SLICE_SCRIPTS)/setup.tcl $(SLICE_ECO_SDC) $(SLICE_STAMPS)/6_final.sig \
		$(SLICE_ECO_STAMPS)/sdc.sig --env $(SLICE_LAYOUT_ENV) SLICE_ECO_SETUP_MARGIN SLICE_CLOCK_WIRE_LAYER SLICE_FILL_CELLS

$(SLICE_ECO_DIR)/6_final.odb: $(SLICE_ECO_STAMPS)/6_final.sig
	$(SLICE_ECO_SESSION) SLICE_ECO_START=$(SLICE_DIR)/6_final.odb \
		$(call layout,$(SLICE_SCRIPTS)/eco.tcl,$(SLICE_ECO_DIR)/6_final.log)

$(SLICE_ECO_DIR)/6_final.def $(SLICE_ECO_DIR)/6_final.v $(SLICE_ECO_DIR)/6_final.spef: $(SLICE_ECO_DIR)/6_final.odb
	@test -f $@

# Setup and hold, each corner in a session of its own
.PRECIOUS: $(SLICE_ECO_STAMPS)/check_%.sig
$(SLICE_ECO_STAMPS)/check_%.sig: $(SLICE_ECO_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $(SLICE_SCRIPTS)/eco_check.tcl $(SLICE_SCRIPTS)/setup.tcl $(SLICE_ECO_STAMPS)/6_final.sig \
		--env $(SLICE_LAYOUT_ENV) --set corner=$*

$(SLICE_ECO_DIR)/reports/eco_timing_%.txt: $(SLICE_ECO_STAMPS)/check_%.sig
	$(SLICE_ECO_SESSION) SLICE_CORNER=$* $(call layout,$(SLICE_SCRIPTS)/eco_check.tcl,$(SLICE_ECO_DIR)/eco_check_$*.log)

$(SLICE_ECO_DIR)/reports/eco_summary.txt: $(SLICE_ECO_DIR)/6_final.odb $(SLICE_ECO_DIR)/reports/eco_timing_SS.txt \
	$(SLICE_ECO_DIR)/reports/eco_timing_FF.txt
	cat $(SLICE_ECO_DIR)/reports/eco_counts.txt $(filter %.txt,$^) > $@

.PHONY: slice-eco
slice-eco: $(SLICE_ECO_DIR)/6_final.def $(SLICE_ECO_DIR)/reports/eco_summary.txt
	cat $(SLICE_ECO_DIR)/reports/eco_summary.txt

# GDS, merged as the base's
$(SLICE_ECO_STAMPS)/gds.sig: $(SLICE_ECO_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $(SLICE_SCRIPTS)/merge_gds.py $(SLICE_ECO_STAMPS)/6_final.sig \
		--set "cells=$(SLICE_CELL_GDS)" "tech=$(SLICE_LAYER_TECH)" "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		"empty=$(SLICE_EMPTY_CELLS)"

$(SLICE_ECO_DIR)/6_final.gds: $(SLICE_ECO_STAMPS)/gds.sig
	klayout -zz -rd def_file=$(SLICE_ECO_DIR)/6_final.def -rd out=$@ -rd tech=$(SLICE_LAYER_TECH) \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(SLICE_CELL_GDS)" \
		-rd empty='$(SLICE_EMPTY_CELLS)' -r $(SLICE_SCRIPTS)/merge_gds.py 2>&1 | tee $(SLICE_ECO_DIR)/6_final_gds.log

.PHONY: slice-eco-gds
slice-eco-gds: $(SLICE_ECO_DIR)/6_final.gds

# abstracts for the top, written by the base's script from the ECO database
SLICE_ECO_VIEWS := $(SLICE_ECO_DIR)/abstract
$(SLICE_ECO_VIEWS)/$(SLICE)_views.sdc: $(SLICE_ECO_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

.PRECIOUS: $(SLICE_ECO_STAMPS)/abstract_%.sig
$(SLICE_ECO_STAMPS)/abstract_%.sig: $(SLICE_ECO_DIR)/6_final.odb $(SLICE_ECO_VIEWS)/$(SLICE)_views.sdc FORCE
	@$(STAMP) $@ --files $(SLICE_SCRIPTS)/abstract.tcl $(SLICE_SCRIPTS)/setup.tcl $(SLICE_ECO_STAMPS)/6_final.sig \
		$(SLICE_ECO_VIEWS)/$(SLICE)_views.sdc --env $(SLICE_LAYOUT_ENV) --set corner=$*

$(SLICE_ECO_VIEWS)/$(SLICE)_%.lib: $(SLICE_ECO_STAMPS)/abstract_%.sig
	$(SLICE_ECO_SESSION) SLICE_CORNER=$* MODE=func SLICE_VIEW_SDC=$(SLICE_ECO_VIEWS)/$(SLICE)_views.sdc \
		$(call layout,$(SLICE_SCRIPTS)/abstract.tcl,$(SLICE_ECO_VIEWS)/$(SLICE)_$*.log)

$(SLICE_ECO_VIEWS)/$(SLICE).lef: $(SLICE_ECO_VIEWS)/$(SLICE)_SS.lib
	@test -f $@

.PHONY: slice-eco-abstract
slice-eco-abstract: $(SLICE_ECO_VIEWS)/$(SLICE).lef $(SLICE_ECO_VIEWS)/$(SLICE)_SS.lib $(SLICE_ECO_VIEWS)/$(SLICE)_TT.lib \
	$(SLICE_ECO_VIEWS)/$(SLICE)_FF.lib

# equivalence of the ECO netlist with the RTL
.PHONY: equivalence-slice-eco
equivalence-slice-eco: $(SLICE_ECO_DIR)/6_final.v
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BLACKBOXES),$(SLICE_ECO_DIR)/6_final.v,$(SLICE_DIR)/synth/stages,$(SLICE_ECO_DIR)/equiv,clk_core,scan_en:0,scan_out)

# sign-off of the ECO revision against the base's limits
.PHONY: signoff-slice-eco
signoff-slice-eco: slice-eco slice-eco-gds slice-eco-abstract $(SLICE_DIR)/6_final.def
	$(SIGNOFF) run signoff/$(SLICE)_eco.toml --out $(BUILD)/signoff/$(SLICE)_eco -j $(CI_CORES)
