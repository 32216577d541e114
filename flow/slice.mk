# int_slice: synthesis to GDS and the abstracts for the top

SLICE := int_slice
SLICE_DIR := $(BUILD)/$(SLICE)
SLICE_SDC := constraints/$(SLICE).sdc
SLICE_RTL ?= rtl/slice/int_slice_pkg.sv $(filter-out rtl/slice/int_slice_pkg.sv,$(wildcard rtl/slice/*.sv)) \
	$(wildcard rtl/common/*.sv) rtl/models/fakeregfile_64x64.sv
SLICE_BLACKBOXES := fakeregfile_64x64
SLICE_SCRIPTS := flow/slice
SLICE_STAMPS := $(SLICE_DIR)/stamps

export SLICE SLICE_DIR SLICE_SDC

# Stages rerun when the content of their inputs changes, not their dates.
# Each stage's signature holds its script, the shared setup, its hook, the
# constraints, the settings it reads and the signature of the stage before,
# so a change reruns that stage and every later one.
STAMP := $(PYTHON) flow/stamp.py
SLICE_LAYOUT_ENV := SLICE SLICE_SDC PLATFORM TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS \
	LAYOUT_LIBS_SS LAYOUT_LIBS_TT LAYOUT_LIBS_FF LAYOUT_DONT_USE SLICE_MIN_LAYER SLICE_MAX_LAYER

.PHONY: FORCE
FORCE:

# $(call slice_stage,STAGE,SCRIPT,PREVIOUS_STAGE,SETTINGS,SESSION_VARIABLES)
# SETTINGS are exported variables that the script reads. SESSION_VARIABLES
# are NAME="VALUE" words set for this stage's session alone.
define slice_stage
$(SLICE_STAMPS)/$(1).sig: $(SLICE_DIR)/$(3).odb FORCE
	@$(STAMP) $$@ --files $(SLICE_SCRIPTS)/$(2).tcl $(SLICE_SCRIPTS)/setup.tcl $(SLICE_SDC) \
		$(wildcard tools/hooks/$(2)*.tcl) $(SLICE_STAMPS)/$(3).sig --env $(SLICE_LAYOUT_ENV) $(4) --set $(5)

$(SLICE_DIR)/$(1).odb: $(SLICE_STAMPS)/$(1).sig
	$(5) $$(call layout,$(SLICE_SCRIPTS)/$(2).tcl,$(SLICE_DIR)/$(1).log)
endef

# synthesis
SLICE_NETLIST := $(SLICE_DIR)/synth/$(SLICE).v
export SLICE_NETLIST

$(SLICE_STAMPS)/synth.sig: FORCE
	@$(STAMP) $@ --files $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl \
		--set "libs=$(SYNTH_LIBS_SS) $(MACRO_LIBS)" "dont_use=$(DONT_USE)" "clock_gate=$(CLOCK_GATE_CELL)" \
		"blackboxes=$(SLICE_BLACKBOXES)"

$(SLICE_NETLIST): $(SLICE_STAMPS)/synth.sig
	$(call synthesize,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),$(SLICE_BLACKBOXES),$(SLICE_DIR)/synth)
	grep -m1 -i "cells" $(SLICE_DIR)/synth/results.txt

.PHONY: slice-synth
slice-synth: $(SLICE_NETLIST)

# floorplan
# The core holds the scan-swapped cells of the first synthesis (6,631 um2)
# at 46% of the area left by the macros and their halos (2,447 um2), at
# about 2:1, on whole rows and sites. Counted as the specification counts
# it, with the macros over the whole core, the placed slice of run s17 is at
# 46.78%, inside the one point that the flow check allows.
export SLICE_CORE_WIDTH := 183.654
export SLICE_CORE_HEIGHT := 91.8
export SLICE_CORE_MARGIN := 1.08
export SLICE_LANE_GAP := 9.18
export SLICE_MACRO_HALO := 1.08
export LAYOUT_LIBS_SS LAYOUT_LIBS_TT LAYOUT_LIBS_FF

$(SLICE_STAMPS)/2_1_floorplan.sig: $(SLICE_NETLIST) FORCE
	@$(STAMP) $@ --files $(SLICE_SCRIPTS)/floorplan.tcl $(SLICE_SCRIPTS)/setup.tcl $(SLICE_SDC) \
		$(wildcard tools/hooks/floorplan*.tcl) $(SLICE_STAMPS)/synth.sig --env $(SLICE_LAYOUT_ENV) \
		SLICE_CORE_WIDTH SLICE_CORE_HEIGHT SLICE_CORE_MARGIN SLICE_LANE_GAP SLICE_MACRO_HALO

$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_STAMPS)/2_1_floorplan.sig
	$(call layout,$(SLICE_SCRIPTS)/floorplan.tcl,$(SLICE_DIR)/2_1_floorplan.log)

# scan flop swap
# First stages of synchronizers stay off the chains.
export SLICE_SCAN_EXCLUDE := *stage1*
$(eval $(call slice_stage,2_2_scan_swap,scan_swap,2_1_floorplan,SLICE_SCAN_EXCLUDE))

# power grid, and the first LEF for the top floorplan
$(eval $(call slice_stage,2_3_pdn,pdn,2_2_scan_swap,))

.PHONY: slice-floorplan
slice-floorplan: $(SLICE_DIR)/2_3_pdn.odb

# placement
# The layout may size flops between scan twins, so SDF* is free again.
export LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE))
export SLICE_MIN_LAYER := M2
export SLICE_MAX_LAYER := M6
export SLICE_PLACE_DENSITY := 0.60
export SLICE_SCAN_CHAINS := 8

$(eval $(call slice_stage,3_1_global_place,global_place,2_3_pdn,SLICE_PLACE_DENSITY))
$(eval $(call slice_stage,3_2_scan_stitch,scan_stitch,3_1_global_place,SLICE_SCAN_CHAINS))
$(eval $(call slice_stage,3_3_place,detail_place,3_2_scan_stitch,SLICE_MACRO_HALO))

.PHONY: slice-place
slice-place: $(SLICE_DIR)/3_3_place.odb

# clock tree
# The tree, its repair and every later stage time the slow and the fast
# corner side by side. Hold keeps 10 ps in hand because a block's hold reads
# 4 to 6 ps worse in flat timing than alone.
SLICE_BOTH_CORNERS := SLICE_CORNERS="SS FF"
export SLICE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SLICE_CLOCK_ROOT := BUFx16f_ASAP7_75t_L
export SLICE_CLOCK_WIRE_LAYER := M5
export SLICE_MACRO_CLOCK_BUFFER := BUFx6f_ASAP7_75t_L
export SLICE_CLOCK_SINK_GROUP := 20
export SLICE_CLOCK_SINK_SPAN := 30
export SLICE_CLOCK_MAX_SKEW := 30
export SLICE_CLOCK_MAX_SLEW := 55
export SLICE_SETUP_MARGIN := 5
export SLICE_HOLD_MARGIN := 10

$(eval $(call slice_stage,4_1_cts,cts,3_3_place,SLICE_CLOCK_BUFFERS SLICE_CLOCK_ROOT SLICE_CLOCK_WIRE_LAYER SLICE_MACRO_CLOCK_BUFFER \
	SLICE_CLOCK_SINK_GROUP SLICE_CLOCK_SINK_SPAN SLICE_CLOCK_MAX_SKEW SLICE_CLOCK_MAX_SLEW SLICE_SETUP_MARGIN \
	SLICE_HOLD_MARGIN,$(SLICE_BOTH_CORNERS)))

.PHONY: slice-cts
slice-cts: $(SLICE_DIR)/4_1_cts.odb

# routing
export SLICE_ROUTE_ADJUSTMENT := 0.25
$(eval $(call slice_stage,5_1_groute,groute,4_1_cts,SLICE_ROUTE_ADJUSTMENT SLICE_CLOCK_WIRE_LAYER SLICE_SETUP_MARGIN \
	SLICE_HOLD_MARGIN,$(SLICE_BOTH_CORNERS)))
$(eval $(call slice_stage,5_2_route,route,5_1_groute,SLICE_CLOCK_WIRE_LAYER,$(SLICE_BOTH_CORNERS)))

# filler and the final database
# A gap next to a cell takes filler of that cell's threshold voltage.
export SLICE_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
$(eval $(call slice_stage,6_final,final,5_2_route,SLICE_FILL_CELLS,$(SLICE_BOTH_CORNERS)))

$(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v: $(SLICE_DIR)/6_final.odb
	@test -f $@

.PHONY: slice-groute slice-route slice-final
slice-groute: $(SLICE_DIR)/5_1_groute.odb
slice-route: $(SLICE_DIR)/5_2_route.odb
slice-final: $(SLICE_DIR)/6_final.def

# GDS
# The register files have no layout. They stay empty cells in the GDS, as
# black boxes for the decks.
SLICE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_LAYER_TECH := $(PLATFORM)/KLayout/asap7.lyt
SLICE_EMPTY_CELLS := fakeregfile_.*

$(SLICE_STAMPS)/gds.sig: $(SLICE_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $(SLICE_SCRIPTS)/merge_gds.py $(SLICE_STAMPS)/6_final.sig \
		--set "cells=$(SLICE_CELL_GDS)" "tech=$(SLICE_LAYER_TECH)" "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		"empty=$(SLICE_EMPTY_CELLS)"

$(SLICE_DIR)/6_final.gds: $(SLICE_STAMPS)/gds.sig
	klayout -zz -rd def_file=$(SLICE_DIR)/6_final.def -rd out=$@ -rd tech=$(SLICE_LAYER_TECH) \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(SLICE_CELL_GDS)" \
		-rd empty='$(SLICE_EMPTY_CELLS)' -r $(SLICE_SCRIPTS)/merge_gds.py 2>&1 | tee $(SLICE_DIR)/6_final_gds.log

.PHONY: slice-gds
slice-gds: $(SLICE_DIR)/6_final.gds

# flow checks
SLICE_CHECK_LOGS := $(SLICE_DIR)/synth/synth.log $(SLICE_DIR)/2_1_floorplan.log $(SLICE_DIR)/3_1_global_place.log \
	$(SLICE_DIR)/3_2_scan_stitch.log $(SLICE_DIR)/3_3_place.log

.PHONY: slice-checks
slice-checks: $(SLICE_DIR)/3_3_place.odb
	$(PYTHON) flow/checks/check_constrained.py $(SLICE_DIR)/reports/check_setup.rpt
	$(PYTHON) flow/checks/check_sdc_objects.py --messages tools/sdc_messages.txt --markers tools/sdc_read_markers.txt \
		$(SLICE_CHECK_LOGS)
	$(PYTHON) flow/checks/check_macros.py $(SLICE_DIR)/3_3_place.def --lef $(MACRO_LEFS) \
		--master fakeregfile_64x64 --count 8
	$(PYTHON) flow/checks/check_power.py $(SLICE_DIR)/reports/power_grid.txt $(SLICE_DIR)/3_3_place.def
	$(PYTHON) flow/checks/check_targets.py --def $(SLICE_DIR)/3_3_place.def --netlist $(SLICE_DIR)/3_3_place.v \
		--summary $(SLICE_DIR)/reports/place_summary.txt --lef $(MACRO_LEFS) --utilization 0.46 --tolerance 0.01 \
		--halo $(SLICE_MACRO_HALO) --chains $(SLICE_SCAN_CHAINS) --exclude '$(SLICE_SCAN_EXCLUDE)' \
		--min-layer $(SLICE_MIN_LAYER) --max-layer $(SLICE_MAX_LAYER)

# The case takes the placed slice with the summary of the plan's first outline
# (156 x 77 um core), which the one-point check must reject.
.PHONY: slice-target-cases
slice-target-cases: $(SLICE_DIR)/3_3_place.odb
	status=0; \
	for case in tests/cases/slice_utilization_*/; do \
		result=$$($(PYTHON) flow/checks/check_targets.py --def $(SLICE_DIR)/3_3_place.def --netlist $(SLICE_DIR)/3_3_place.v \
			--summary $$case/place_summary.txt --lef $(MACRO_LEFS) --utilization 0.46 --tolerance 0.01 \
			--halo $(SLICE_MACRO_HALO) --chains $(SLICE_SCAN_CHAINS) --exclude '$(SLICE_SCAN_EXCLUDE)' \
			--min-layer $(SLICE_MIN_LAYER) --max-layer $(SLICE_MAX_LAYER) 2>&1 || true); \
		if echo "$$result" | grep -q '^FAIL' && echo "$$result" | grep -qF -f $$case/expected.txt; then echo "ok $$case"; \
		else echo "FAIL $$case: $$result"; status=1; fi; \
	done; \
	exit $$status

# equivalence of the synthesized and the placed, scan-stitched netlists with the RTL
.PHONY: equivalence-slice equivalence-slice-synth equivalence-slice-final
equivalence-slice: $(SLICE_DIR)/3_3_place.odb
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BLACKBOXES),$(SLICE_DIR)/3_3_place.v,$(SLICE_DIR)/synth/stages,$(SLICE_DIR)/equiv_place,clk_core,scan_en:0,scan_out)

equivalence-slice-synth: $(SLICE_NETLIST)
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BLACKBOXES),$(SLICE_NETLIST),$(SLICE_DIR)/synth/stages,$(SLICE_DIR)/equiv_synth,clk_core,scan_en:0,scan_out)

equivalence-slice-final: $(SLICE_DIR)/6_final.v
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BLACKBOXES),$(SLICE_DIR)/6_final.v,$(SLICE_DIR)/synth/stages,$(SLICE_DIR)/equiv_final,clk_core,scan_en:0,scan_out)

# abstracts
# The views come from an SDC without the port driver, which a timing model
# would otherwise count into every arc. Each corner is written in a session
# of its own, since with several corners loaded every view takes the slow
# clock-to-output.
SLICE_VIEWS := $(SLICE_DIR)/abstract
$(SLICE_VIEWS)/$(SLICE)_views.sdc: $(SLICE_STAMPS)/views_sdc.sig
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SLICE_SDC) > $@

$(SLICE_STAMPS)/views_sdc.sig: FORCE
	@$(STAMP) $@ --files $(SLICE_SDC)

# Signatures made by a pattern rule would otherwise be deleted as intermediate files.
.PRECIOUS: $(SLICE_STAMPS)/abstract_%.sig
$(SLICE_STAMPS)/abstract_%.sig: $(SLICE_DIR)/6_final.odb $(SLICE_VIEWS)/$(SLICE)_views.sdc FORCE
	@$(STAMP) $@ --files $(SLICE_SCRIPTS)/abstract.tcl $(SLICE_SCRIPTS)/setup.tcl $(SLICE_STAMPS)/6_final.sig \
		$(SLICE_STAMPS)/views_sdc.sig --env $(SLICE_LAYOUT_ENV) --set corner=$*

$(SLICE_VIEWS)/$(SLICE)_%.lib: $(SLICE_STAMPS)/abstract_%.sig
	SLICE_CORNER=$* MODE=func SLICE_VIEW_SDC=$(SLICE_VIEWS)/$(SLICE)_views.sdc \
		$(call layout,$(SLICE_SCRIPTS)/abstract.tcl,$(SLICE_VIEWS)/$(SLICE)_$*.log)

# The LEF is written in the slow corner's session.
$(SLICE_VIEWS)/$(SLICE).lef: $(SLICE_VIEWS)/$(SLICE)_SS.lib
	@test -f $@

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEWS)/$(SLICE).lef $(SLICE_VIEWS)/$(SLICE)_SS.lib $(SLICE_VIEWS)/$(SLICE)_TT.lib \
	$(SLICE_VIEWS)/$(SLICE)_FF.lib

# pictures
$(SLICE_DIR)/%.png: $(SLICE_DIR)/%.def $(SLICE_SCRIPTS)/picture.tcl
	$(call picture,$(SLICE_SCRIPTS)/picture.tcl,$<,$@)

.PHONY: slice-pictures
slice-pictures: $(SLICE_DIR)/2_3_pdn.png $(SLICE_DIR)/3_3_place.png $(SLICE_DIR)/6_final.png

# scan shift simulation
# Reads the final netlist and the stitch report as they stand, so it never
# starts a layout stage. SCAN_SIM_NETLIST and SCAN_SIM_DIR point it at
# another netlist.
SCAN_SIM_NETLIST ?= $(SLICE_DIR)/6_final.v
SCAN_SIM_DIR ?= $(BUILD)/scan_sim/final
SCAN_SIM_CHAINS := $(SLICE_DIR)/reports/scan_chains.txt

.PHONY: slice-scan-sim
slice-scan-sim:
	$(PYTHON) flow/checks/scan_shift.py prepare --netlist $(SCAN_SIM_NETLIST) --chains $(SCAN_SIM_CHAINS) \
		--models $(PLATFORM)/verilog/stdcell --out $(SCAN_SIM_DIR) rtl/models/fakeregfile_64x64.sv tests/scan/scan_shift_tb.sv
	$(call gate_simulation,$(SCAN_SIM_DIR)/files.f,scan_shift_tb,$(SCAN_SIM_DIR)/sim.log)
	$(PYTHON) flow/checks/scan_shift.py judge --chains $(SCAN_SIM_CHAINS) --log $(SCAN_SIM_DIR)/sim.log
