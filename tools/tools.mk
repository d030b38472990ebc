# SYNTHESIS
# The constraints and the stamp folder of the layout being built; the Makefile sets both for each
# revision and grade.
FUNC_SDC ?= constraints/func.sdc
STAMPS ?= build/stamps
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pisanite_cva.v
SYNTH_SDC := $(SYNTH_DIR)/pisanite_cva.sdc
SYNTH_VT ?= RVT LVT
RTL_FILES := $(sort $(wildcard rtl/*.v))
SYNTHESIZE = SYNTH_VT="$(SYNTH_VT)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES)
# $(call synthesize_files,FOLDER,SOURCES) synthesizes other sources the same way.
synthesize_files = SYNTH_VT="$(SYNTH_VT)" gatesyn tools/synth.tcl $(1) constraints/func.sdc $(2)

# The Vt choice is written to a file of the synthesis folder, rewritten only when it changes, so that
# the stamp of the synthesis inputs follows it. Each make writes its own temporary file, so that makes
# side by side do not remove each other's.
SYNTH_OPTIONS = $(SYNTH_DIR)/options.txt
SYNTH_INPUTS = tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) $(SYNTH_OPTIONS)

$(SYNTH_OPTIONS): FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; echo "SYNTH_VT=$(SYNTH_VT)" > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(STAMPS)/synth.sha: $(SYNTH_OPTIONS)

# The netlist follows the digest of its inputs (see the Makefile), and is
# removed first so that a failed run leaves none behind.
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_NETLIST) $(SYNTH_SDC)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(SYNTH_SDC)

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder behind build/ with its inputs in in/.
EQUIV_DIR := build/eqcheck
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_REMOVED_PORTS ?=
EQUIV_RTL_FILES ?= $(RTL_FILES)
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS = $(KIT_LIB_DIR)/fakeram7_256x256.lib $(KIT_LIB_DIR)/fakeram_256x128.lib
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
    $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(MACRO_LIBS)
EQUIV_REFERENCE = gatesyn ref --top pisanite_cva \
    $(addprefix --lib ,$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
    -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(EQUIV_RTL_FILES)
EQUIV_JOB = sed "s|@LIBERTY@|$(shell echo $(EQUIV_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" tools/equiv.yaml
EQUIV_CHECK = eqcheck --config job.yaml

define run_equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE) > $(EQUIV_DIR)/reference.log 2>&1 || { cat $(EQUIV_DIR)/reference.log; exit 1; }
	$(if $(EQUIV_REMOVED_PORTS),python3 scripts/remove_outputs.py --top pisanite_cva \
	    $(addprefix --port ,$(EQUIV_REMOVED_PORTS)) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v,\
	    cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v)
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_CHECK) > check.log 2>&1; status=$$?; tail -n 3 check.log; \
	    echo $$status > exit_status; exit $$status
endef

# The check's exit status when it found a difference; 0 is a proof, and any other status is no answer.
EQUIV_DIFFERENCE_STATUS := 1

# LAYOUT
LAYOUT = laypnr -no_init -no_splash -exit -threads 8

# SIMULATION
SIMULATE = poppy sim
SIMULATION_THREADS = 4

# $(call simulate_rtl,TOP,ARGUMENTS) runs from X in four states and exits
# non-zero on $error, $fatal or a failed assertion. Netlists run without
# their specify blocks.
simulate_rtl = $(SIMULATE) --threads $(SIMULATION_THREADS) --top $(1) $(2)
simulate_netlist = $(SIMULATE) -nospecify --threads $(SIMULATION_THREADS) --top $(1) $(2)

# Zero-delay models of the kit's cells in all three Vt flavours, written from
# the slow Liberty. Clock gates get none and come from tb/models.
CELL_MODELS := build/scan_sim/cells.v
CELL_MODEL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
    $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

$(CELL_MODELS):
	mkdir -p $(dir $@)
	gatesyn models $(addprefix --lib ,$(CELL_MODEL_LIBS)) -o $@ > $(dir $@)cells.log 2>&1 \
	    || { cat $(dir $@)cells.log; rm -f $@; exit 1; }

# INSTALLED TOOLS
# CI calls this before anything else, so that a missing tool stops it at once.
REQUIRED_TOOLS := signoff gatesyn laypnr poppy eqcheck openroad verilator

tools-check:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools: $(REQUIRED_TOOLS)"
