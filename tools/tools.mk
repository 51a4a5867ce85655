# Tools of the flow

# Executables
SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE   := $(shell command -v laypnr)
SIM_EXE   := $(shell command -v poppy)
EQ_EXE    := $(shell command -v eqcheck)

.PHONY: check-tools
check-tools:
	@test -n "$(SYNTH_EXE)" || { echo "tools: gatesyn is not on PATH"; exit 1; }
	@test -n "$(PNR_EXE)" || { echo "tools: laypnr is not on PATH"; exit 1; }
	@test -n "$(SIM_EXE)" || { echo "tools: poppy is not on PATH"; exit 1; }
	@test -n "$(EQ_EXE)" || { echo "tools: eqcheck is not on PATH"; exit 1; }
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "tools: no ASAP7 platform under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	@echo "tools: $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQ_EXE), ORFS in $(FLOW_HOME)"

# Synthesis results that layout reads
VARIANT_BUILD ?= build
SYNTH_DIR     := $(VARIANT_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/sob.v
SYNTH_SDC     := $(SYNTH_DIR)/sob.sdc

# Stock ORFS makefile run on the place-and-route tool
ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)

# Slow-corner views for synthesis
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
asap7_ss_libs = $(foreach vt,$(1), \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LIBS := $(strip $(call asap7_ss_libs,RVT SLVT))
SYNTH_MACRO_LIBS := $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_64x28.lib
SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(ASAP7_DIR)/lef/fakeram_256x64.lef \
    $(ASAP7_DIR)/lef/fakeram7_64x28.lef
SYNTH_THREADS ?= 3

# Synthesis run: $(call synth_run,out_dir,rtl_files,n_banks,sdc)
synth_run = SYNTH_OUT='$(1)' SYNTH_RTL='$(2)' SYNTH_N_BANKS='$(3)' SYNTH_SDC='$(4)' \
    SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS='$(SYNTH_THREADS)' \
    SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' SYNTH_LEFS='$(strip $(SYNTH_LEFS))' \
    $(SYNTH_EXE) tools/synth.tcl

# Equivalence run: $(call eq_run,out_dir,netlist,rtl_files,n_banks,synthesis_stages)
# Layout may swap cells to LVT, so the check reads every flavour.
# The checker refuses inputs behind a link and in its working folder, so it
# runs in the real folder with its inputs in in/. Scan outputs come off both
# designs, and scan_en is held at 0.
EQ_LIBS := $(call asap7_ss_libs,RVT LVT SLVT) $(SYNTH_MACRO_LIBS)

define eq_run
rm -rf $(1)/in $(1)/verdict.txt && mkdir -p $(1)/in
@echo "eq: reference of the RTL, N_BANKS = $(4)"
@$(SYNTH_EXE) ref --top sob $(addprefix --lib ,$(EQ_LIBS)) -G N_BANKS=$(4) --remove-port scan_out \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
$(PYTHON) tools/drop_ports.py $(2) sob $(1)/in/net.v --port scan_out
cp -r $(5) $(1)/in/stages
@golden_x=free; \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then \
    golden_x=dont_care; echo "eq: the RTL leaves values open ($(1)/in/ref.findings), so golden_x is dont_care"; fi; \
libs=$$(printf "'%s', " $(EQ_LIBS)); \
sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(SYNTH_THREADS)|" tools/eq.yaml.in > $(1)/job.yaml
@echo "eq: proving $(2) against the RTL, log in $(1)/eqcheck.log"
@cd $$(realpath $(1)) && $(EQ_EXE) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
grep -h "Verdict" $(1)/eqcheck.out | tee $(1)/verdict.txt
endef

# Four-state simulation of a file list and top, with extra plusargs
sim_fourstate = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads 2 --build-threads 2 $(3)

# Zero-delay simulation of a netlist with the kit's cell models, with extra plusargs
sim_netlist = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads 3 --build-threads 3 -nospecify $(3)

# Run a Tcl script of OpenROAD commands on the router: $(call pnr_run,script,threads)
pnr_run = $(PNR_EXE) -threads $(2) -exit $(1)

# Hold repair of the timing ECO: only endpoints that miss, so that a few misses
# cost a few buffers and not a repair of every path near the margin
PNR_HOLD_OPTIONS := -hold_missed_only

# Tree builder's own options, by design: the derivative's trees wait for no later tree to spare hold cells
# (flow/sob16.mk says why)
PNR_CTS_OPTIONS := $(if $(filter sob16,$(VARIANT)),-no_tree_balance)
