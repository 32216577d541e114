# Checks run on every landing (the README's test command)

CI_DIR := $(BUILD)/ci
# Sign-off reads the constraints in its own modes. The layout flow's free scan enable
# (SCAN_EN_FREE, exported to the top's stages) must not reach it.
SIGNOFF := env -u SCAN_EN_FREE signoff
CI_CORES ?= 6
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-early
ci: ci-model ci-function ci-flow ci-early reset-xcheck

# reference model's own tests
ci-model:
	$(PYTHON) model/test_model.py

# testbench on the RTL, and its mutants, at both levels
ci-function:
	$(SIGNOFF) run signoff/arouca_int.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/arouca_int_function -j $(CI_CORES)
	$(SIGNOFF) run signoff/int_slice.toml --only lock,design,bench,coverage --out $(CI_DIR)/int_slice_function -j $(CI_CORES)

# constraints and taps of every level before routing: the placed slice, the synthesized top
ci-early: $(SLICE_DIR)/3_3_place.odb slice-abstract top-synth
	$(SIGNOFF) run signoff/int_slice.toml --early $(SLICE_DIR)/3_3_place.def --out $(CI_DIR)/int_slice_early -j $(CI_CORES)
	$(SIGNOFF) run signoff/arouca_int.toml --early $(TOP_NETLIST) --out $(CI_DIR)/arouca_int_early -j $(CI_CORES)

# small layout pictures for the documents, from the latest layouts
.PHONY: doc-images
doc-images:
	mkdir -p doc/images
	PICTURE_RESOLUTION=0.4 $(call picture,$(SLICE_SCRIPTS)/picture.tcl,$(SLICE_DIR)/6_final.def,doc/images/int_slice_layout.png)
	PICTURE_RESOLUTION=1.4 $(call picture,$(TOP_SCRIPTS)/picture.tcl,$(TOP_DIR)/6_final.def,doc/images/arouca_int_layout.png)

# every level from a clean checkout to GDS, then sign-off and the project's
# own checks
.PHONY: signoff signoff-slice signoff-top signoff-own
signoff: signoff-slice signoff-top signoff-slice-eco signoff-top-eco
	$(MAKE) signoff-own

# own checks of the whole block: four-state reset simulation, scan shift
# through every top chain, flat timing with skew, the static drop of both
# levels, SLVT share per level and for the block (eight slices and the top),
# and the top's floorplan with its channel widths. The ECO revision is held
# to the same targets on its own databases and sign-off runs. Each runs, and
# the target fails at the end if any of them failed.
OWN_CHECKS := reset-xcheck top-scan-sim flat-timing block-ir slvt-share top-checks \
	top-scan-sim-eco flat-timing-eco block-ir-eco slvt-share-eco top-checks-eco

signoff-own:
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || { echo "FAIL own check $$check"; status=1; }; \
	done; \
	exit $$status

# SLVT share, each slice netlist counted eight times for the block
SLVT_NETLISTS ?= $(SLICE)=$(SLICE_DIR)/6_final.v:8 $(TOP)=$(TOP_DIR)/6_final.v

.PHONY: slvt-share slvt-share-eco
slvt-share:
	$(PYTHON) flow/checks/slvt_share.py $(SLVT_NETLISTS)

slvt-share-eco:
	$(MAKE) slvt-share SLVT_NETLISTS="$(SLICE)_eco=$(SLICE_ECO_DIR)/6_final.v:8 $(TOP)_eco=$(TOP_ECO_DIR)/6_final.v"

signoff-slice: slice-gds slice-abstract slice-checks
	$(MAKE) slice-scan-sim
	$(SIGNOFF) run signoff/int_slice.toml --out $(BUILD)/signoff/int_slice -j $(CI_CORES)

signoff-top: signoff-slice top-gds
	$(PYTHON) flow/top/power_sources.py --check $(TOP_DIR)/power_sources.toml signoff/arouca_int.toml
	$(SIGNOFF) run signoff/arouca_int.toml --out $(BUILD)/signoff/arouca_int -j $(CI_CORES)

# top-level RTL from unknown state through the three resets, then no X or Z
# on the control outputs. XCHECK_REPLACE (ORIGINAL=COPY) simulates a changed
# copy of a design file, and XCHECK_ARGS passes plusargs to the bench.
XCHECK_DIR ?= $(BUILD)/xcheck/rtl
XCHECK_REPLACE ?=
XCHECK_ARGS ?=

.PHONY: reset-xcheck
reset-xcheck:
	rm -f $(XCHECK_DIR)/sim.log
	$(PYTHON) flow/checks/reset_xcheck.py prepare --out $(XCHECK_DIR) $(foreach swap,$(XCHECK_REPLACE),--replace $(swap))
	status=0; \
	$(call rtl_simulation,$(XCHECK_DIR)/files.f,reset_xcheck_tb,$(XCHECK_DIR)/sim.log,$(XCHECK_ARGS)) > /dev/null || status=$$?; \
	$(PYTHON) flow/checks/reset_xcheck.py judge --log $(XCHECK_DIR)/sim.log; \
	if [ $$status -ne 0 ]; then echo "FAIL simulation exit status $$status"; exit 1; fi
