# Arouca-INT implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
export THREADS

# kit
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
LEF_DIR := $(PLATFORM)/lef
CELL_KINDS := AO INVBUF OA SEQ SIMPLE
corner_libs = $(foreach vt,$(2),$(foreach kind,$(CELL_KINDS),$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2*.lib*))))

# Synthesis maps to RVT and LVT at the slow corner. SLVT is read by the
# layout only for timing repair.
SYNTH_LIBS_SS := $(call corner_libs,SS,RVT LVT)
LAYOUT_LIBS_SS := $(call corner_libs,SS,RVT LVT SLVT)
LAYOUT_LIBS_TT := $(call corner_libs,TT,RVT LVT SLVT)
LAYOUT_LIBS_FF := $(call corner_libs,FF,RVT LVT SLVT)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeregfile_64x64.lef
export PLATFORM TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS

# Cells without a scan twin are barred, so every flop but the reset
# synchronizers' can become an SDFH. The fractional sizes are barred as in
# the kit's own flow.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

.PHONY: all
all: slice-place

include tools/tools.mk
include flow/slice.mk
include flow/slice_eco.mk
-include flow/top.mk
-include flow/top_eco.mk
include flow/flat.mk
include flow/scan.mk
include flow/handoff.mk

# CI: the slice through placement with its checks, then equivalence of its last netlist
.PHONY: ci-flow
ci-flow: slice-place
	$(MAKE) slice-checks
	$(MAKE) equivalence-slice
-include flow/ci.mk
