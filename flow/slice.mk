# int_slice: synthesis, floorplan, placement and global route

SLICE := int_slice
SLICE_DIR := $(BUILD)/$(SLICE)
SLICE_SDC := constraints/$(SLICE).sdc
SLICE_RTL ?= rtl/slice/int_slice_pkg.sv $(filter-out rtl/slice/int_slice_pkg.sv,$(wildcard rtl/slice/*.sv)) \
	$(wildcard rtl/common/*.sv) rtl/models/fakeregfile_64x64.sv
SLICE_BLACKBOXES := fakeregfile_64x64
SLICE_SCRIPTS := flow/slice

export SLICE SLICE_DIR SLICE_SDC

# synthesis
SLICE_NETLIST := $(SLICE_DIR)/synth/$(SLICE).v
$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),$(SLICE_BLACKBOXES),$(SLICE_DIR)/synth)
	grep -m1 -i "cells" $(SLICE_DIR)/synth/results.txt

.PHONY: slice-synth
slice-synth: $(SLICE_NETLIST)

# floorplan
# The core holds the scan-swapped cells of the first synthesis (6,631 um2)
# at 46% of the area left by the macros and their halos (2,447 um2), at
# about 2:1, on whole rows and sites.
export SLICE_NETLIST
export SLICE_CORE_WIDTH := 183.654
export SLICE_CORE_HEIGHT := 91.8
export SLICE_CORE_MARGIN := 1.08
export SLICE_LANE_GAP := 9.18
export SLICE_MACRO_HALO := 1.08
export LAYOUT_LIBS_SS LAYOUT_LIBS_FF

$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SCRIPTS)/floorplan.tcl $(SLICE_SCRIPTS)/setup.tcl flow/slice.mk
	$(call layout,$(SLICE_SCRIPTS)/floorplan.tcl,$(SLICE_DIR)/2_1_floorplan.log)


# scan flop swap
# First stages of synchronizers stay off the chains.
export SLICE_SCAN_EXCLUDE := *stage1*

$(SLICE_DIR)/2_2_scan_swap.odb: $(SLICE_DIR)/2_1_floorplan.odb $(SLICE_SCRIPTS)/scan_swap.tcl
	$(call layout,$(SLICE_SCRIPTS)/scan_swap.tcl,$(SLICE_DIR)/2_2_scan_swap.log)

# power grid, and the first LEF for the top floorplan
$(SLICE_DIR)/2_3_pdn.odb: $(SLICE_DIR)/2_2_scan_swap.odb $(SLICE_SCRIPTS)/pdn.tcl
	$(call layout,$(SLICE_SCRIPTS)/pdn.tcl,$(SLICE_DIR)/2_3_pdn.log)

.PHONY: slice-floorplan
slice-floorplan: $(SLICE_DIR)/2_3_pdn.odb

# placement
# The layout may size flops between scan twins, so SDF* is free again.
export LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE))
export SLICE_MIN_LAYER := M2
export SLICE_MAX_LAYER := M6
export SLICE_PLACE_DENSITY := 0.60
export SLICE_SCAN_CHAINS := 8

$(SLICE_DIR)/3_1_global_place.odb: $(SLICE_DIR)/2_3_pdn.odb $(SLICE_SCRIPTS)/global_place.tcl
	$(call layout,$(SLICE_SCRIPTS)/global_place.tcl,$(SLICE_DIR)/3_1_global_place.log)

$(SLICE_DIR)/3_2_scan_stitch.odb: $(SLICE_DIR)/3_1_global_place.odb $(SLICE_SCRIPTS)/scan_stitch.tcl
	$(call layout,$(SLICE_SCRIPTS)/scan_stitch.tcl,$(SLICE_DIR)/3_2_scan_stitch.log)

$(SLICE_DIR)/3_3_place.odb: $(SLICE_DIR)/3_2_scan_stitch.odb $(SLICE_SCRIPTS)/detail_place.tcl
	$(call layout,$(SLICE_SCRIPTS)/detail_place.tcl,$(SLICE_DIR)/3_3_place.log)

.PHONY: slice-place
slice-place: $(SLICE_DIR)/3_3_place.odb

# global route
$(SLICE_DIR)/5_1_groute.odb: $(SLICE_DIR)/3_3_place.odb $(SLICE_SCRIPTS)/groute.tcl
	$(call layout,$(SLICE_SCRIPTS)/groute.tcl,$(SLICE_DIR)/5_1_groute.log)

.PHONY: slice-groute
slice-groute: $(SLICE_DIR)/5_1_groute.odb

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
		--summary $(SLICE_DIR)/reports/place_summary.txt --lef $(MACRO_LEFS) --utilization 0.46 \
		--halo $(SLICE_MACRO_HALO) --chains $(SLICE_SCAN_CHAINS) --exclude '$(SLICE_SCAN_EXCLUDE)' \
		--min-layer $(SLICE_MIN_LAYER) --max-layer $(SLICE_MAX_LAYER)

# equivalence of the synthesized and the placed, scan-stitched netlists with the RTL
.PHONY: eqcheck-slice eqcheck-slice-synth
eqcheck-slice: $(SLICE_DIR)/3_3_place.odb
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BLACKBOXES),$(SLICE_DIR)/3_3_place.v,$(SLICE_DIR)/synth/stages,$(SLICE_DIR)/equiv_place,clk_core,scan_en:0,scan_out)

eqcheck-slice-synth: $(SLICE_NETLIST)
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BLACKBOXES),$(SLICE_NETLIST),$(SLICE_DIR)/synth/stages,$(SLICE_DIR)/equiv_synth,clk_core,scan_en:0,scan_out)

# abstract
# The views come from an SDC without the port driver, which a timing model
# would otherwise count into every arc, and in functional mode.
SLICE_VIEWS := $(SLICE_DIR)/abstract
$(SLICE_VIEWS)/$(SLICE)_views.sdc: $(SLICE_SDC)
	mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(SLICE_VIEWS)/$(SLICE)_%.lib: $(SLICE_DIR)/3_3_place.odb $(SLICE_VIEWS)/$(SLICE)_views.sdc $(SLICE_SCRIPTS)/abstract.tcl
	SLICE_CORNER=$* MODE=func SLICE_VIEW_SDC=$(SLICE_VIEWS)/$(SLICE)_views.sdc \
		$(call layout,$(SLICE_SCRIPTS)/abstract.tcl,$(SLICE_VIEWS)/$(SLICE)_$*.log)

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEWS)/$(SLICE)_SS.lib $(SLICE_VIEWS)/$(SLICE)_FF.lib

# pictures
$(SLICE_DIR)/%.png: $(SLICE_DIR)/%.def $(SLICE_SCRIPTS)/picture.tcl
	$(call picture,$(SLICE_SCRIPTS)/picture.tcl,$<,$@)

.PHONY: slice-pictures
slice-pictures: $(SLICE_DIR)/2_3_pdn.png $(SLICE_DIR)/3_3_place.png
