# arouca_int: synthesis, floorplan, placement and global route

TOP := arouca_int
TOP_DIR := $(BUILD)/$(TOP)
TOP_SDC := constraints/$(TOP).sdc
TOP_RTL ?= rtl/slice/int_slice_pkg.sv $(filter-out rtl/common/sram_64x64.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv) rtl/slice/int_slice.sv
TOP_SCRIPTS := flow/top

# Slices come in as hard macros from their abstract.
SLICE_ABSTRACT ?= $(BUILD)/int_slice/abstract
SLICE_LEF ?= $(SLICE_ABSTRACT)/int_slice.lef
SLICE_LIB ?= $(SLICE_ABSTRACT)/int_slice_SS.lib
SLICE_LIB_SS = $(SLICE_LIB)
SLICE_LIB_FF ?= $(SLICE_ABSTRACT)/int_slice_FF.lib

# Reset synchronizers and synchronizer first stages stay off the scan chains. The AXI
# reset's own synchronizer into clk_core counts as a reset synchronizer.
TOP_SCAN_EXCLUDE := u_reset_core.* u_reset_axi.* u_reset_tod.* *_sync.stage1* u_axi_slave.u_axi_reset_sync.*
TOP_SCAN_CHAINS := 8:clk_core 9:clk_core 10:clk_core 11:clk_core 12:clk_tod
export TOP_SCAN_EXCLUDE

# The flow leaves scan_en free, so shift paths are timed and repaired too.
SCAN_EN_FREE := 1
export SCAN_EN_FREE SLICE_LEF SLICE_LIB SLICE_LIB_SS SLICE_LIB_FF TOP_SDC LAYOUT_LIBS_SS LAYOUT_LIBS_FF

# The top follows the slice abstract by its content and never builds it: a changed
# abstract reruns the top, and a missing one stops it.
SLICE_STAMP := $(TOP_DIR)/slice_abstract.sha256
$(SLICE_STAMP): FORCE
	@mkdir -p $(@D)
	@test -f $(SLICE_LEF) -a -f $(SLICE_LIB) -a -f $(SLICE_LIB_FF) || { echo "no slice abstract in $(SLICE_ABSTRACT): make slice-abstract first"; exit 1; }
	@sha256sum $(SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_FF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# synthesis
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v
$(TOP_NETLIST): MACRO_LIBS := $(SLICE_LIB)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(SLICE_STAMP) tools/synth.tcl
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),int_slice,$(TOP_DIR)/synth)

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# layout stages, base revision (md pins at mid-west) and ECO revision (south edge)
TOP_STAGE_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(SLICE_STAMP) $(TOP_SCRIPTS)/common.tcl

# The ECO trial takes the placed base, moves the metadata pins and their port buffers to
# the south edge and routes again.
$(TOP_DIR)/1_floorplan.odb: $(TOP_STAGE_INPUTS) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/scan_swap.tcl
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_SCRIPTS)/pdn.tcl
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_pdn.odb $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/scan_stitch.tcl \
	$(wildcard $(FLOW_HOOKS)/top_place.tcl)
$(TOP_DIR)/eco/3_place.odb: $(TOP_DIR)/3_place.odb $(TOP_SCRIPTS)/eco_pins.tcl
$(TOP_DIR)/3_cts.odb: $(TOP_DIR)/3_place.odb $(TOP_SCRIPTS)/cts.tcl
$(TOP_DIR)/4_groute.odb $(TOP_DIR)/eco/4_groute.odb: %/4_groute.odb: %/3_place.odb $(TOP_SCRIPTS)/groute.tcl

top_stage_script = $(TOP_SCRIPTS)/$(if $(findstring /eco/3_,$(1)),eco_pins,$(word 2,$(subst _, ,$(basename $(notdir $(1)))))).tcl

$(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/2_pdn.odb $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_cts.odb $(TOP_DIR)/4_groute.odb \
$(TOP_DIR)/eco/3_place.odb $(TOP_DIR)/eco/4_groute.odb:
	mkdir -p $(@D)
	TOP_OUT=$(@D) TOP_BASE=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) \
	$(call layout,$(call top_stage_script,$@),$(basename $@).log)

# spine measurement on the routed guides
%/spine.txt: %/4_groute.odb flow/checks/top_spine.py
	$(PYTHON) flow/checks/top_spine.py --guides $*/4_groute.guide --def $*/4_groute.def --lef $(SLICE_LEF) \
		--label $(if $(findstring /eco,$*),ECO,base) | tee $@

.PHONY: top-floorplan top-place top-cts top-groute top-groute-eco
top-floorplan: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/reports/clock_taps_SS.rpt $(TOP_DIR)/reports/clock_taps_FF.rpt

$(TOP_DIR)/reports/clock_taps_%.rpt: $(TOP_DIR)/3_cts.odb $(TOP_SCRIPTS)/clock_report.tcl
	TOP_OUT=$(TOP_DIR) TOP_CORNER=$* $(call layout,$(TOP_SCRIPTS)/clock_report.tcl,$(TOP_DIR)/clock_report_$*.log)
top-groute: $(TOP_DIR)/spine.txt
top-groute-eco: $(TOP_DIR)/eco/spine.txt

# flow checks on the placed and routed base, and on the ECO trial's pins and routes
TOP_CHECK_LOGS := $(TOP_DIR)/synth/synth.log $(TOP_DIR)/1_floorplan.log $(TOP_DIR)/3_place.log $(TOP_DIR)/4_groute.log

.PHONY: top-checks
top-checks: $(TOP_DIR)/4_groute.odb
	$(PYTHON) flow/checks/top_constrained.py $(TOP_DIR)/reports/check_setup.rpt \
		--asynchronous-inputs rst_core_n rst_axi_n rst_tod_n --forwarded-clocks axi_aclk
	$(PYTHON) flow/checks/check_sdc_objects.py --messages tools/sdc_messages.txt --markers tools/sdc_read_markers.txt \
		$(TOP_CHECK_LOGS)
	$(PYTHON) flow/checks/check_macros.py $(TOP_DIR)/3_place.def --lef $(SLICE_LEF) --master int_slice --count 8
	$(PYTHON) flow/checks/check_power.py $(TOP_DIR)/reports/power_grid.txt $(TOP_DIR)/3_place.def --pin-layer M9
	$(PYTHON) flow/checks/top_floorplan.py $(TOP_DIR)/3_place.def --lef $(SLICE_LEF) --guides $(TOP_DIR)/4_groute.guide
	$(PYTHON) flow/checks/top_scan.py $(TOP_DIR)/3_place.def --lef $(SLICE_LEF) --chains $(TOP_SCAN_CHAINS) \
		--exclude '$(TOP_SCAN_EXCLUDE)'

.PHONY: top-checks-eco
top-checks-eco: $(TOP_DIR)/eco/4_groute.odb
	$(PYTHON) flow/checks/top_floorplan.py $(TOP_DIR)/eco/3_place.def --lef $(SLICE_LEF) --metadata-edge south \
		--guides $(TOP_DIR)/eco/4_groute.guide

# picture of the placed top, about 300 pixels wide
$(TOP_DIR)/3_place_small.png: $(TOP_DIR)/3_place.def $(TOP_SCRIPTS)/picture.tcl
	PICTURE_RESOLUTION=0.77 $(call picture,$(TOP_SCRIPTS)/picture.tcl,$<,$@) 2>&1 | tee $(TOP_DIR)/picture.log

.PHONY: top-picture
top-picture: $(TOP_DIR)/3_place_small.png
