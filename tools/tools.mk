# Tool commands. Everything outside tools/ calls the tools through these.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
FLOW_HOOKS := $(CURDIR)/tools/hooks
export FLOW_HOOKS

# $(call synthesize,TOP,FILES,SDC,BLACKBOXES,OUT_DIR)
# Writes OUT_DIR/TOP.v, the reports beside it and the stages for the
# equivalence check.
define synthesize
mkdir -p $(5)
SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" SYNTH_OUT=$(5) \
SYNTH_LIBS="$(SYNTH_LIBS_SS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=/opt/signoff \
$(SYNTH_TOOL) --run-record $(5)/run.json tools/synth.tcl 2>&1 | tee $(5)/synth.log
endef

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)

# $(call equivalence,TOP,FILES,BLACKBOXES,NETLIST,STAGES,WORK_DIR,CLOCKS,CONSTANTS,REMOVED_OUTPUTS)
# CLOCKS and REMOVED_OUTPUTS are lists of names, CONSTANTS of name:value.
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs in in/ below it. Only exit 0
# is a pass.
define equivalence
test -n "$(6)" && rm -rf $(6) && mkdir -p $(6)/in
$(SYNTH_TOOL) ref --top $(1) --lib "$(SYNTH_LIBS_SS) $(MACRO_LIBS)" $(foreach box,$(3),--blackbox $(box)) \
	$(foreach port,$(9),--remove-port $(port)) --findings $(6)/in/ref.findings -o $(6)/in/ref.v $(2) 2>&1 | tee $(6)/ref.log
$(PYTHON) tools/remove_ports.py $(4) $(6)/in/netlist.v $(9)
cp -r $(5) $(6)/in/stages
sed -e "s|@TOP@|$(1)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" \
	-e "s|@LIBS@|$(call yaml_list,$(sort $(SYNTH_LIBS_SS) $(LAYOUT_LIBS_SS)) $(MACRO_LIBS))|" \
	-e "s|@CLOCKS@|$(call yaml_list,$(7))|" -e "s|@CONSTANTS@|$(subst :,: ,$(call yaml_list,$(8)))|" \
	tools/equiv_job.yaml.in > $(6)/job.yaml
cd $$(realpath $(6)) && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee equiv.log
endef
EQUIV_BUDGET ?= 1200
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

# $(call picture,SCRIPT,DEF,PNG)
picture = PICTURE_DEF=$(2) PICTURE_PNG=$(3) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1)

# $(call gate_simulation,FILE_LIST,TOP,LOG)
# A netlist with the kit's cell models, untimed and from unknown state. The
# run exits 1 on $error.
SIM_TOOL := poppy
SIM_THREADS ?= 4
gate_simulation = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --seed 1 2>&1 | tee $(3)

# $(call rtl_simulation,FILE_LIST,TOP,LOG,PLUSARGS)
# RTL from unknown state, four-valued. The run exits 1 on $error.
rtl_simulation = $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --seed 1 $(4) 2>&1 | tee $(3)
