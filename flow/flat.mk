# Flat timing of the block: the top with the gate netlist and parasitics of each slice

FLAT_DIR ?= $(BUILD)/flat
FLAT_CORNERS := SS FF
FLAT_TOP_NETLIST ?= $(BUILD)/arouca_int/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/arouca_int/6_final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/int_slice/6_final.v
FLAT_SLICE_SPEF ?= $(BUILD)/int_slice/6_final.spef
FLAT_SDC ?= constraints/arouca_int.sdc
FLAT_MAX_SKEW_PS ?= 100
# every channel tap within 20 ps of the others at SS and FF, read at the slice clock pins
FLAT_MAX_SLICE_CLOCK_SPREAD_PS ?= 20
FLAT_MAX_UNANNOTATED ?= 0

# A session that stops leaves its summary short, and the judge below names what is missing.
$(FLAT_DIR)/%/flat_timing.txt: FORCE
	mkdir -p $(@D)
	rm -f $@
	FLAT_CORNER=$* FLAT_LIBS="$(LAYOUT_LIBS_$*)" FLAT_OUT=$(@D) FLAT_SDC=$(FLAT_SDC) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	$(call layout,flow/checks/flat_timing.tcl,$(@D)/flat_timing.log) > /dev/null || true

.PHONY: flat-timing
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner)/flat_timing.txt)
	$(PYTHON) flow/checks/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
		--slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF) --inputs $(FLAT_SDC) $(MACRO_LIBS) \
		--max-skew-ps $(FLAT_MAX_SKEW_PS) --max-slice-clock-spread-ps $(FLAT_MAX_SLICE_CLOCK_SPREAD_PS) --max-unannotated $(FLAT_MAX_UNANNOTATED) \
		$(foreach corner,$(FLAT_CORNERS),--report $(corner)=$(FLAT_DIR)/$(corner)/flat_timing.txt)
