# Flat timing of the block: the top with the gate netlist and parasitics of each slice

FLAT_DIR ?= $(BUILD)/flat
FLAT_CORNERS := SS FF
FLAT_REVISION ?= base
FLAT_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/6_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/6_final.spef
FLAT_SDC ?= $(TOP_SDC)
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

.PHONY: flat-timing flat-timing-eco
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner)/flat_timing.txt)
	$(PYTHON) flow/checks/flat_timing.py --revision $(FLAT_REVISION) --top-netlist $(FLAT_TOP_NETLIST) \
		--top-spef $(FLAT_TOP_SPEF) --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF) \
		--sdc $(FLAT_SDC) --inputs $(MACRO_LIBS) \
		--max-skew-ps $(FLAT_MAX_SKEW_PS) --max-slice-clock-spread-ps $(FLAT_MAX_SLICE_CLOCK_SPREAD_PS) --max-unannotated $(FLAT_MAX_UNANNOTATED) \
		$(foreach corner,$(FLAT_CORNERS),--report $(corner)=$(FLAT_DIR)/$(corner)/flat_timing.txt)

# ECO revision, its top over eight ECO slices with its own constraints
flat-timing-eco:
	$(MAKE) flat-timing FLAT_REVISION=eco FLAT_DIR=$(BUILD)/flat_eco \
		FLAT_TOP_NETLIST=$(TOP_ECO_DIR)/6_final.v FLAT_TOP_SPEF=$(TOP_ECO_DIR)/6_final.spef \
		FLAT_SLICE_NETLIST=$(SLICE_ECO_DIR)/6_final.v FLAT_SLICE_SPEF=$(SLICE_ECO_DIR)/6_final.spef \
		FLAT_SDC=$(TOP_ECO_SDC)
