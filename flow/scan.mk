# Scan shift simulation of the top, and the block's static drop

# scan shift through every chain of the top
# Chains 0 to 7 run through the eight slices, so the slices' final netlist
# is simulated in each of them. Like the slice's, the target reads the
# netlists as they stand and starts no layout stage. TOP_SCAN_NETLIST,
# TOP_SCAN_REPORT, TOP_SCAN_SLICE_NETLIST, TOP_SCAN_SLICE_REPORT and
# TOP_SCAN_DIR point it at other netlists.
TOP_SCAN_NETLIST ?= $(TOP_DIR)/6_final.v
TOP_SCAN_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v
TOP_SCAN_REPORT ?= $(TOP_DIR)/reports/scan_chains.txt
TOP_SCAN_SLICE_REPORT ?= $(SLICE_DIR)/reports/scan_chains.txt
TOP_SCAN_DIR ?= $(BUILD)/top_scan/final
TOP_SCAN_CLOCKS := clk_core clk_tod
TOP_SCAN_HELD := rst_core_n=1 rst_axi_n=1 rst_tod_n=1

.PHONY: top-scan-sim
top-scan-sim:
	rm -f $(TOP_SCAN_DIR)/sim.log
	$(PYTHON) flow/checks/scan_shift.py prepare --netlist $(TOP_SCAN_NETLIST) --chains $(TOP_SCAN_REPORT) \
		--block $(TOP_SCAN_SLICE_NETLIST) $(TOP_SCAN_SLICE_REPORT) --models $(PLATFORM)/verilog/stdcell \
		$(foreach clock,$(TOP_SCAN_CLOCKS),--clock $(clock)) $(foreach held,$(TOP_SCAN_HELD),--tie $(held)) \
		--out $(TOP_SCAN_DIR) rtl/models/fakeregfile_64x64.sv tests/scan/scan_shift_tb.sv
	status=0; \
	$(call gate_simulation,$(TOP_SCAN_DIR)/files.f,scan_shift_tb,$(TOP_SCAN_DIR)/sim.log) > /dev/null || status=$$?; \
	$(PYTHON) flow/checks/scan_shift.py judge --chains $(TOP_SCAN_REPORT) --log $(TOP_SCAN_DIR)/sim.log; \
	if [ $$status -ne 0 ]; then echo "FAIL simulation exit status $$status"; exit 1; fi

# the ECO revision's netlists
# Neither ECO adds a flop or stitches anew, so they keep the base's stitch
# reports. The netlist walk holds every chain of the ECO netlists to them.
.PHONY: top-scan-sim-eco
top-scan-sim-eco:
	$(MAKE) top-scan-sim TOP_SCAN_NETLIST=$(TOP_ECO_DIR)/6_final.v TOP_SCAN_SLICE_NETLIST=$(SLICE_ECO_DIR)/6_final.v \
		TOP_SCAN_DIR=$(BUILD)/top_scan/eco

# netlist of an earlier stage, for a run before the final database exists
TOP_SCAN_DEV_DIR := $(BUILD)/top_scan/dev
TOP_SCAN_DEV_DATABASE ?= $(TOP_DIR)/3_place.odb

.PHONY: top-scan-dev-netlist
top-scan-dev-netlist:
	mkdir -p $(TOP_SCAN_DEV_DIR)
	SCAN_DATABASE=$(TOP_SCAN_DEV_DATABASE) SCAN_NETLIST_OUT=$(TOP_SCAN_DEV_DIR)/$(basename $(notdir $(TOP_SCAN_DEV_DATABASE))).v \
		$(call layout,tests/scan/write_netlist.tcl,$(TOP_SCAN_DEV_DIR)/netlist.log)

# the block's static drop per rail
# Each level's drop comes from its own sign-off run, and the two add up.
BLOCK_IR_LEVELS ?= int_slice=$(BUILD)/signoff/int_slice arouca_int=$(BUILD)/signoff/arouca_int

.PHONY: block-ir block-ir-eco block-ir-cases
block-ir:
	$(PYTHON) flow/checks/block_ir.py $(BLOCK_IR_LEVELS)

# the ECO revision, from the two ECO sign-off runs
block-ir-eco:
	$(MAKE) block-ir BLOCK_IR_LEVELS="$(SLICE)_eco=$(BUILD)/signoff/$(SLICE)_eco $(TOP)_eco=$(BUILD)/signoff/$(TOP)_eco"

# The cases pair the slice's own report with hand-made top reports. Each
# case's last line of output must hold the text of its expected.txt, and
# block_ir_missing has no report at all.
block-ir-cases:
	status=0; \
	for case in tests/cases/block_ir_*/; do \
		result=$$($(PYTHON) flow/checks/block_ir.py int_slice=$(BUILD)/signoff/int_slice arouca_int=$$case | tail -1 || true); \
		if echo "$$result" | grep -qF -f $$case/expected.txt; then echo "ok $$case: $$result"; \
		else echo "FAIL $$case: $$result"; status=1; fi; \
	done; \
	exit $$status
