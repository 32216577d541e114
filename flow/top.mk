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

# Stages rerun when the content of their inputs changes, as the slice's do
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_LAYOUT_ENV := PLATFORM TECH_LEF CELL_LEFS LAYOUT_LIBS_SS LAYOUT_LIBS_FF SLICE_LEF SLICE_LIB_SS SLICE_LIB_FF \
	TOP_SDC SCAN_EN_FREE

# synthesis
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v
$(TOP_STAMPS)/synth.sig: $(SLICE_STAMP) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --files $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_STAMP) \
		--set "libs=$(SYNTH_LIBS_SS)" "dont_use=$(DONT_USE)" "clock_gate=$(CLOCK_GATE_CELL)" "ungated=$(TOP_UNGATED)"

# The metadata stages' data banks load through enables, because a gate's enable from the
# pins or the slice misses setup against the gate's early clock (run t08).
TOP_UNGATED := *u_md_stage.main_data_n* *u_md_stage.skid_data_n*
$(TOP_NETLIST): MACRO_LIBS := $(SLICE_LIB)
$(TOP_NETLIST): export SYNTH_UNGATED := $(TOP_UNGATED)
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sig
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),int_slice,$(TOP_DIR)/synth)

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# $(call top_stage,STAGE,SCRIPT,PREVIOUS_STAGE,SETTINGS,SESSION_VARIABLES,MORE_FILES)
# STAGE and PREVIOUS_STAGE are paths below $(TOP_DIR) without .odb.
define top_stage
$(TOP_STAMPS)/$(1).sig: $(TOP_DIR)/$(3).odb FORCE
	@mkdir -p $$(@D)
	@$(STAMP) $$@ --files $(TOP_SCRIPTS)/$(2).tcl $(TOP_SCRIPTS)/common.tcl $(TOP_SDC) $(6) \
		$(wildcard tools/hooks/top_$(2).tcl) $(TOP_STAMPS)/$(3).sig --env $(TOP_LAYOUT_ENV) $(4) --set $(5)

$(TOP_DIR)/$(1).odb: $(TOP_STAMPS)/$(1).sig
	mkdir -p $$(@D)
	TOP_OUT=$$(@D) TOP_BASE=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) $(5) $$(call layout,$(TOP_SCRIPTS)/$(2).tcl,$(TOP_DIR)/$(1).log)
endef

# floorplan, reading the netlist
# Channel widths in um, S and 0 to 7 from south to north. Channel 7 is measured from slice 7
# to the die's edge.
export TOP_CHANNEL_UM := 10 12 12 12 12 12 12 12 12
# The channel of each link's metadata stage, links 0 to 7. Link 7's stage sits in channel 6,
# since the north channel holds the global units.
export TOP_MD_STAGE_CHANNELS := 0 1 2 3 4 5 6 6
# The specification allows channels of at most 12 um, the end bands included.
TOP_MAX_CHANNEL_UM := 12
$(TOP_STAMPS)/1_floorplan.sig: $(TOP_NETLIST) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --files $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/scan_swap.tcl $(TOP_SCRIPTS)/common.tcl \
		$(TOP_SDC) $(TOP_STAMPS)/synth.sig --env $(TOP_LAYOUT_ENV) TOP_SCAN_EXCLUDE TOP_CHANNEL_UM TOP_MD_STAGE_CHANNELS

$(TOP_DIR)/1_floorplan.odb: $(TOP_STAMPS)/1_floorplan.sig
	mkdir -p $(@D)
	TOP_OUT=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) $(call layout,$(TOP_SCRIPTS)/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)

# Tree and repair load SS and FF side by side.
TOP_BOTH_CORNERS := TOP_CORNERS="SS FF"
export TOP_CLOCK_ROOT := BUFx12f_ASAP7_75t_R
export TOP_CLOCK_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export TOP_CLOCK_MAX_SKEW := 20
export TOP_SETUP_MARGIN := 5
export TOP_HOLD_MARGIN := 10
export TOP_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(eval $(call top_stage,2_pdn,pdn,1_floorplan))
# Port buffers and repeaters of the metadata runs. Their legs over a slice are RC bound, and
# on the wires of run t24 BUFx16f took 34 ps off link 6 against BUFx8 (BUFx24: 12 ps).
export TOP_SPINE_REPEATER := BUFx16f_ASAP7_75t_R
$(eval $(call top_stage,3_place,place,2_pdn,TOP_SPINE_REPEATER TOP_MD_STAGE_CHANNELS,,$(TOP_SCRIPTS)/scan_stitch.tcl))
$(eval $(call top_stage,3_cts,cts,3_place,TOP_CLOCK_ROOT TOP_CLOCK_BUFFERS TOP_CLOCK_MAX_SKEW TOP_SETUP_MARGIN \
	TOP_HOLD_MARGIN,$(TOP_BOTH_CORNERS),tools/hooks/top_cts_options.tcl))
# Setup is not repaired on global-route parasitics. There the runs over the slices read
# two to three times the wire of their routes, and repair strung small cells along them
# (10,000 to 12,000 cells, run t07); the last setup misses are repaired on the routed top.
# Hold is repaired there only where it fails: the tree's repair keeps 10 ps, and a margin
# of 0 still pads the ends that meet narrowly, which put 10,914 buffers on a route where
# two ends missed by 1.2 ps (run t09). A margin just under 0 ends that padding.
export TOP_GROUTE_SETUP_REPAIR := 0
export TOP_GROUTE_HOLD_MARGIN := -1
$(eval $(call top_stage,4_groute,groute,3_cts,TOP_SETUP_MARGIN TOP_GROUTE_HOLD_MARGIN TOP_GROUTE_SETUP_REPAIR,$(TOP_BOTH_CORNERS)))
$(eval $(call top_stage,5_route,route,4_groute,,$(TOP_BOTH_CORNERS)))
# On the routed top hold is repaired with a small margin, since a miss of 0.4 ps at FF was
# left by the margin under 0 (run t16).
export TOP_REPAIR_ROUNDS := 2
export TOP_REPAIR_HOLD_MARGIN := 2
# Sign-off's extraction lumps a long net's capacitance into fewer segments than the
# router's, and read run t32's worst path 17.6 ps slower (t28: 27.6 ps), most of it on the
# runs over the slices and on the clock. Routed repair keeps that much in hand.
export TOP_ROUTED_SETUP_MARGIN := 30
# Clock buffer for coarse steps at the slice clock pins, where one adds about 28 ps at SS.
# The fine step there, and the useful skew at the metadata stages, pick one of the delay
# cells by trial. The slice pins are held within half the 20 ps allowed between taps.
export TOP_SKEW_BUFFER := BUFx8_ASAP7_75t_R
export TOP_SLICE_CLOCK_STEP_PS := 28
export TOP_SLICE_CLOCK_SPREAD_PS := 10
# Inputs of a stage that read under this in the routed repair's session get useful skew.
# That session reads them about 40 ps worse than sign-off (run t34), and the last of them
# are left to repair and the ECO stage.
export TOP_STAGE_SKEW_TARGET_PS := 0
export TOP_SLICE_CLOCK_DELAY_CELLS := BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx10_ASAP7_75t_R \
	BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R
# A stage's leaf nets have about 20 registers. BUFx2 gave them 100 ps of slew at SS and
# 60.6 ps at TT, over sign-off's 60 ps (run t36), and BUFx3 66.5 ps at SS.
export TOP_STAGE_SKEW_CELLS := $(filter-out BUFx2_ASAP7_75t_R,$(TOP_SLICE_CLOCK_DELAY_CELLS))
# The stages whose ECO runs cross five or six slices get their clock this much later, for
# the ECO revision's flat timing (run e38). Their outputs to the slices keep over 300 ps.
export TOP_STAGE_ECO_SKEW_LINKS := 5 6 7
export TOP_STAGE_ECO_SKEW_PS := 40
export TOP_STAGE_ECO_SKEW_MIN_REGISTERS := 4
$(eval $(call top_stage,5_repair,route_repair,5_route,TOP_CLOCK_MAX_SKEW TOP_ROUTED_SETUP_MARGIN TOP_REPAIR_ROUNDS \
	TOP_REPAIR_HOLD_MARGIN TOP_SKEW_BUFFER TOP_SLICE_CLOCK_STEP_PS TOP_SLICE_CLOCK_SPREAD_PS TOP_STAGE_SKEW_TARGET_PS TOP_SLICE_CLOCK_DELAY_CELLS TOP_STAGE_SKEW_CELLS \
	TOP_STAGE_ECO_SKEW_LINKS TOP_STAGE_ECO_SKEW_PS TOP_STAGE_ECO_SKEW_MIN_REGISTERS,$(TOP_BOTH_CORNERS),$(TOP_SCRIPTS)/clean_route.tcl tools/hooks/top_route_options.tcl \
	tools/hooks/top_clock_repair.tcl))
# The last setup misses go to lower threshold voltage in place, judged at SS alone and with
# the gap between the router's timing and sign-off's kept in hand. The gap was 17.6 to
# 27.6 ps on the worst paths of runs t28 and t32, and 50.0 ps on link 6's input that missed
# by 2.3 ps at sign-off in run t34 (47.7 ps here): 41.3 ps from extraction, whose long nets
# in channel 3 came out with 40% more slew, and 8.7 ps from the delay calculation.
export TOP_ECO_SETUP_MARGIN := 60
# The same stage takes the drivers of pins near the kit's 320 ps slew limit to SLVT, with
# the gap between the router's extraction and sign-off's kept in hand: 14.1% on the
# timestamp run that broke the limit at sign-off in run t69.
export TOP_SLEW_LIMIT_PS := 320
export TOP_ECO_SLEW_MARGIN := 15
# Skew buffers of stage registers this far after the stages' mean go to SLVT, against
# sign-off's 47.05 ps.
export TOP_ECO_PORT_SPREAD_PS := 40
$(eval $(call top_stage,5_eco,eco_timing,5_repair,TOP_ECO_SETUP_MARGIN TOP_SLEW_LIMIT_PS TOP_ECO_SLEW_MARGIN TOP_ECO_PORT_SPREAD_PS,TOP_CORNER=SS,$(TOP_SCRIPTS)/vt_swap.tcl))
$(eval $(call top_stage,6_final,final,5_eco,TOP_FILL_CELLS,$(TOP_BOTH_CORNERS)))

# GDS, with each slice's own GDS in place of its abstract
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LAYER_TECH := $(PLATFORM)/KLayout/asap7.lyt
$(TOP_STAMPS)/gds.sig: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds FORCE
	@$(STAMP) $@ --files $(SLICE_SCRIPTS)/merge_gds.py $(TOP_STAMPS)/6_final.sig $(SLICE_DIR)/6_final.gds \
		--set "cells=$(TOP_CELL_GDS)" "tech=$(TOP_LAYER_TECH)" "lefs=$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)"

$(TOP_DIR)/6_final.gds: $(TOP_STAMPS)/gds.sig
	klayout -zz -rd def_file=$(TOP_DIR)/6_final.def -rd out=$@ -rd tech=$(TOP_LAYER_TECH) \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)" -rd gds="$(TOP_CELL_GDS)" \
		-rd blocks="int_slice=$(SLICE_DIR)/6_final.gds" -rd empty='fakeregfile_.*' \
		-r $(SLICE_SCRIPTS)/merge_gds.py 2>&1 | tee $(TOP_DIR)/6_final_gds.log

# The top's sign-off configurations, base and ECO, carry the bump feed points of the power
# grid.
.PHONY: top-power-sources
top-power-sources: $(TOP_DIR)/2_pdn.odb
	$(PYTHON) flow/top/power_sources.py $(TOP_DIR)/power_sources.toml signoff/$(TOP).toml
	$(PYTHON) flow/top/power_sources.py $(TOP_DIR)/power_sources.toml signoff/$(TOP)_eco.toml

.PHONY: top-cts top-route top-final top-gds
top-cts: $(TOP_DIR)/3_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# spine measurement on the routed guides
$(TOP_DIR)/spine.txt: $(TOP_DIR)/4_groute.odb flow/checks/top_spine.py
	$(PYTHON) flow/checks/top_spine.py --guides $(TOP_DIR)/4_groute.guide --def $(TOP_DIR)/4_groute.def \
		--lef $(SLICE_LEF) --label base | tee $@

.PHONY: top-floorplan top-place top-groute
top-floorplan: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-groute: $(TOP_DIR)/spine.txt

# flow checks on the placed and routed base
TOP_CHECK_LOGS := $(TOP_DIR)/synth/synth.log $(TOP_DIR)/1_floorplan.log $(TOP_DIR)/3_place.log $(TOP_DIR)/4_groute.log

.PHONY: top-checks
top-checks: $(TOP_DIR)/6_final.odb
	$(PYTHON) flow/checks/top_constrained.py $(TOP_DIR)/reports/check_setup.rpt \
		--asynchronous-inputs rst_core_n rst_axi_n rst_tod_n --forwarded-clocks axi_aclk
	$(PYTHON) flow/checks/check_sdc_objects.py --messages tools/sdc_messages.txt --markers tools/sdc_read_markers.txt \
		$(TOP_CHECK_LOGS)
	$(PYTHON) flow/checks/check_macros.py $(TOP_DIR)/3_place.def --lef $(SLICE_LEF) --master int_slice --count 8
	$(PYTHON) flow/checks/check_power.py $(TOP_DIR)/reports/power_grid.txt $(TOP_DIR)/3_place.def --pin-layer M9
	$(PYTHON) flow/checks/top_floorplan.py $(TOP_DIR)/3_place.def --lef $(SLICE_LEF) --routed $(TOP_DIR)/6_final.def \
		--channels '$(TOP_CHANNEL_UM)' --max-channel-um $(TOP_MAX_CHANNEL_UM)
	$(PYTHON) flow/checks/top_scan.py $(TOP_DIR)/3_place.def --lef $(SLICE_LEF) --chains $(TOP_SCAN_CHAINS) \
		--exclude '$(TOP_SCAN_EXCLUDE)'

# picture of the placed top, about 300 pixels wide
$(TOP_DIR)/3_place_small.png: $(TOP_DIR)/3_place.def $(TOP_SCRIPTS)/picture.tcl
	PICTURE_RESOLUTION=0.77 $(call picture,$(TOP_SCRIPTS)/picture.tcl,$<,$@) 2>&1 | tee $(TOP_DIR)/picture.log

.PHONY: top-picture
top-picture: $(TOP_DIR)/3_place_small.png
