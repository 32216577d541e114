# arouca_int ECO revision: metadata pins on the south edge and packet ports at 50%, on the
# routed base, with the slices of their own ECO revision

TOP_ECO_DIR := $(TOP_DIR)/eco
TOP_ECO_STAMPS := $(TOP_ECO_DIR)/stamps
TOP_ECO_SDC := $(TOP_ECO_DIR)/$(TOP).sdc
TOP_ECO_SLICE_LIBS := $(SLICE_ECO_VIEWS)/$(SLICE)_SS.lib $(SLICE_ECO_VIEWS)/$(SLICE)_FF.lib

# constraints
# The base's constraints stay as they are, and the ECO's are a patched copy.
$(TOP_ECO_STAMPS)/sdc.sig: FORCE
	@$(STAMP) $@ --files $(TOP_SDC) eco/$(TOP)/$(TOP)_sdc.patch

$(TOP_ECO_SDC): $(TOP_ECO_STAMPS)/sdc.sig
	mkdir -p $(@D)
	patch --fuzz=0 --quiet -o - $(TOP_SDC) eco/$(TOP)/$(TOP)_sdc.patch > $@

# The ECO's sessions read and write under TOP_ECO_DIR, with its constraints and the slices'
# ECO views.
TOP_ECO_SESSION := TOP_OUT=$(TOP_ECO_DIR) TOP_SDC=$(TOP_ECO_SDC) SLICE_LIB_SS=$(SLICE_ECO_VIEWS)/$(SLICE)_SS.lib \
	SLICE_LIB_FF=$(SLICE_ECO_VIEWS)/$(SLICE)_FF.lib

# ECO database
# Hold on the short md runs is repaired with both corners loaded, keeping this margin.
export TOP_ECO_HOLD_MARGIN := 8
# A packet ready input whose hold reads under this in the ECO's session gets a buffer at its
# slice pin. The session read pkt_out1_ready about 15 ps better than sign-off did (run e43).
export TOP_ECO_READY_HOLD_PS := 20
export TOP_ECO_REPEATER := BUFx12f_ASAP7_75t_SL
$(TOP_ECO_STAMPS)/6_route.sig: $(TOP_DIR)/6_final.odb $(TOP_ECO_SDC) $(TOP_ECO_SLICE_LIBS) FORCE
	@$(STAMP) $@ --files $(TOP_SCRIPTS)/eco_metadata.tcl $(TOP_SCRIPTS)/common.tcl $(TOP_SCRIPTS)/clean_route.tcl \
		tools/hooks/top_route_options.tcl $(TOP_ECO_SDC) $(TOP_STAMPS)/6_final.sig $(TOP_ECO_STAMPS)/sdc.sig \
		$(TOP_ECO_SLICE_LIBS) --env PLATFORM TECH_LEF CELL_LEFS LAYOUT_LIBS_SS LAYOUT_LIBS_FF SLICE_LEF \
		TOP_ECO_REPEATER TOP_MD_STAGE_CHANNELS TOP_FILL_CELLS TOP_ECO_HOLD_MARGIN TOP_ECO_READY_HOLD_PS --set $(TOP_BOTH_CORNERS)

$(TOP_ECO_DIR)/6_route.odb: $(TOP_ECO_STAMPS)/6_route.sig
	mkdir -p $(@D)
	$(TOP_ECO_SESSION) $(TOP_BOTH_CORNERS) TOP_ECO_START=$(TOP_DIR)/6_final.odb \
		$(call layout,$(TOP_SCRIPTS)/eco_metadata.tcl,$(TOP_ECO_DIR)/6_route.log)

# Last setup misses, by threshold-voltage swaps at SS within this margin, found on the
# extracted route and applied to the routed database
export TOP_ECO_VT_MARGIN := 15
$(TOP_ECO_STAMPS)/6_vt.sig: $(TOP_ECO_DIR)/6_route.odb FORCE
	@$(STAMP) $@ --files $(TOP_SCRIPTS)/eco_vt.tcl $(TOP_SCRIPTS)/vt_swap.tcl $(TOP_SCRIPTS)/common.tcl $(TOP_ECO_STAMPS)/6_route.sig \
		--env TOP_ECO_VT_MARGIN

$(TOP_ECO_DIR)/reports/eco_vt_swaps.txt: $(TOP_ECO_STAMPS)/6_vt.sig
	$(TOP_ECO_SESSION) TOP_CORNER=SS $(call layout,$(TOP_SCRIPTS)/eco_vt.tcl,$(TOP_ECO_DIR)/6_vt.log)

$(TOP_ECO_STAMPS)/6_final.sig: $(TOP_ECO_DIR)/reports/eco_vt_swaps.txt FORCE
	@$(STAMP) $@ --files $(TOP_SCRIPTS)/eco_final.tcl $(TOP_SCRIPTS)/common.tcl $(TOP_ECO_STAMPS)/6_vt.sig \
		--env TOP_FILL_CELLS

$(TOP_ECO_DIR)/6_final.odb: $(TOP_ECO_STAMPS)/6_final.sig
	$(TOP_ECO_SESSION) $(call layout,$(TOP_SCRIPTS)/eco_final.tcl,$(TOP_ECO_DIR)/6_final.log)

$(TOP_ECO_DIR)/6_final.def $(TOP_ECO_DIR)/6_final.v $(TOP_ECO_DIR)/6_final.spef: $(TOP_ECO_DIR)/6_final.odb
	@test -f $@

# Setup and hold, each corner in a session of its own
.PRECIOUS: $(TOP_ECO_STAMPS)/check_%.sig
$(TOP_ECO_STAMPS)/check_%.sig: $(TOP_ECO_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $(TOP_SCRIPTS)/eco_check.tcl $(TOP_SCRIPTS)/common.tcl $(TOP_ECO_STAMPS)/6_final.sig \
		--set corner=$*

$(TOP_ECO_DIR)/reports/eco_timing_%.txt: $(TOP_ECO_STAMPS)/check_%.sig
	$(TOP_ECO_SESSION) TOP_CORNER=$* $(call layout,$(TOP_SCRIPTS)/eco_check.tcl,$(TOP_ECO_DIR)/eco_check_$*.log)

$(TOP_ECO_DIR)/reports/eco_summary.txt: $(TOP_ECO_DIR)/6_final.odb $(TOP_ECO_DIR)/reports/eco_timing_SS.txt \
	$(TOP_ECO_DIR)/reports/eco_timing_FF.txt
	cat $(TOP_ECO_DIR)/reports/eco_counts.txt $(filter %.txt,$^) > $@

.PHONY: top-eco
top-eco: $(TOP_ECO_DIR)/6_final.def $(TOP_ECO_DIR)/reports/eco_summary.txt
	cat $(TOP_ECO_DIR)/reports/eco_summary.txt

# GDS, with the slices' ECO GDS
$(TOP_ECO_STAMPS)/gds.sig: $(TOP_ECO_DIR)/6_final.odb $(SLICE_ECO_DIR)/6_final.gds FORCE
	@$(STAMP) $@ --files $(SLICE_SCRIPTS)/merge_gds.py $(TOP_ECO_STAMPS)/6_final.sig $(SLICE_ECO_DIR)/6_final.gds \
		--set "cells=$(TOP_CELL_GDS)" "tech=$(TOP_LAYER_TECH)" "lefs=$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)"

$(TOP_ECO_DIR)/6_final.gds: $(TOP_ECO_STAMPS)/gds.sig
	klayout -zz -rd def_file=$(TOP_ECO_DIR)/6_final.def -rd out=$@ -rd tech=$(TOP_LAYER_TECH) \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)" -rd gds="$(TOP_CELL_GDS)" \
		-rd blocks="int_slice=$(SLICE_ECO_DIR)/6_final.gds" -rd empty='fakeregfile_.*' \
		-r $(SLICE_SCRIPTS)/merge_gds.py 2>&1 | tee $(TOP_ECO_DIR)/6_final_gds.log

.PHONY: top-eco-gds
top-eco-gds: $(TOP_ECO_DIR)/6_final.gds

# The floorplan check on the ECO: metadata pins on the south edge, all else as the base
.PHONY: top-checks-eco
top-checks-eco: $(TOP_ECO_DIR)/6_final.def
	$(PYTHON) flow/checks/top_floorplan.py $(TOP_ECO_DIR)/6_final.def --lef $(SLICE_LEF) --metadata-edge south \
		--routed $(TOP_ECO_DIR)/6_final.def --channels '$(TOP_CHANNEL_UM)' --max-channel-um $(TOP_MAX_CHANNEL_UM)

# Packet ports at 50% in func
# Sign-off holds them only to the 40% of the locked limits, whose entries bind ahead of the
# ECO's own, so the ECO's constraints are checked here as the timer reads them on the top's
# netlist: 470.5 ps of the 941 ps period on every packet port of the eight links.
TOP_ECO_PACKET_DELAY_PS := 470.5
TOP_ECO_BUDGET_SDC ?= $(TOP_ECO_SDC)
TOP_ECO_BUDGET_DIR ?= $(TOP_ECO_DIR)/packet_budgets

# $(call port_delays,SDC,OUT_DIR)
# A session that stops leaves its files missing or cut short, and the judge fails on them.
define port_delays
rm -rf $(2)
mkdir -p $(2)
PORT_DELAYS_LIBS="$(LAYOUT_LIBS_SS) $(SLICE_LIB)" PORT_DELAYS_NETLIST=$(TOP_NETLIST) PORT_DELAYS_TOP=$(TOP) \
	PORT_DELAYS_MODE=func PORT_DELAYS_SDC=$(1) PORT_DELAYS_OUT=$(2) \
	$(call layout,flow/checks/port_delays.tcl,$(2)/session.log) > /dev/null || true
endef

# $(call packet_budgets,DIR)
packet_budgets = $(PYTHON) flow/checks/packet_budgets.py $(1)/resolved.sdc $(1)/ports.txt --clock clk_core \
	--max-delay-ps $(TOP_ECO_PACKET_DELAY_PS) --links 8

.PHONY: top-eco-packet-budgets
top-eco-packet-budgets: $(TOP_ECO_BUDGET_SDC) $(TOP_NETLIST)
	$(call port_delays,$(TOP_ECO_BUDGET_SDC),$(TOP_ECO_BUDGET_DIR))
	$(call packet_budgets,$(TOP_ECO_BUDGET_DIR))

# Each case must fail with the text of its expected.txt. The base case runs the base's
# constraints (40%) through the same session, and the others hold hand-made session files.
PACKET_BUDGET_CASES := $(BUILD)/cases
.PHONY: top-eco-packet-budget-cases
top-eco-packet-budget-cases: $(TOP_NETLIST)
	$(call port_delays,$(TOP_SDC),$(PACKET_BUDGET_CASES)/packet_budgets_base)
	status=0; \
	for case in tests/cases/packet_budgets_*; do \
		name=$$(basename $$case); files=$$case; \
		test -f $$case/ports.txt || files=$(PACKET_BUDGET_CASES)/$$name; \
		result=$$($(call packet_budgets,$$files) 2>&1 || true); \
		if echo "$$result" | grep -qF -f $$case/expected.txt; then echo "ok $$name: $$(echo "$$result" | head -3)"; \
		else echo "FAIL $$name: $$result"; status=1; fi; \
	done; \
	exit $$status

# sign-off of the ECO revision against the base's limits
.PHONY: signoff-top-eco
signoff-top-eco: $(TOP_ECO_DIR)/6_final.def top-eco-gds top-eco-packet-budgets slice-eco-abstract
	$(PYTHON) flow/top/power_sources.py --check $(TOP_DIR)/power_sources.toml signoff/$(TOP)_eco.toml
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --out $(BUILD)/signoff/$(TOP)_eco -j $(CI_CORES)
