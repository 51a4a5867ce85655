# Release 1.3 ECO: the OVERFLOW register on the routed design of release 1.2

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/overflow_rtl.patch eco/overflow_tests.patch
ECO_CONFIG  := signoff/sob_eco.toml
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/files.f tb/*.sv tests/cases/*.txt))

.PHONY: eco-src

# Patched copy of the sources
$(ECO_SRC)/inputs.sha: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $@
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@test -z "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')" || { echo "eco: a patch left rejects"; exit 1; }
	echo "$(ECO_PATCHES)" > $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched RTL, with the base design's script and settings
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/sob.v

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/patched FORCE
	$(call content_stamp,$@,$(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),N_BANKS=$(N_BANKS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@echo "eco: synthesis of the patched RTL, log in $(ECO_SYNTH_DIR)/synth.log"
	rm -rf $(ECO_SYNTH_DIR)/stages
	@$(call synth_run,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),$(N_BANKS),constraints/func.sdc) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(ECO_SYNTH_DIR)/synth.log
	$(PYTHON) scripts/cell_count.py $@ | tee $(ECO_SYNTH_DIR)/cell_count.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# Gate-level change: the patched synthesis against the routed netlist of the start
ECO_START     := $(FINAL_ODB)
ECO_CHANGE    := $(ECO_DIR)/change/change.tcl
ECO_ROUNDS    := 6

$(ECO_DIR)/change/inputs.sha: $(ECO_SYNTH_NETLIST) $(FINAL_ODB) FORCE
	$(call content_stamp,$@,$(ECO_SYNTH_NETLIST) $(FLOW_RESULTS)/6_final.v eco/cones.py,ECO_ROUNDS=$(ECO_ROUNDS))

$(ECO_CHANGE): $(ECO_DIR)/change/inputs.sha
	$(PYTHON) eco/cones.py $(FLOW_RESULTS)/6_final.v $(ECO_SYNTH_NETLIST) $(addprefix --lib ,$(EQ_LIBS)) \
	  --rounds $(ECO_ROUNDS) --change $@.new | tee $(ECO_DIR)/change/cones.log
	mv $@.new $@

.PHONY: eco-change
eco-change: $(ECO_CHANGE)

# Layout of the ECO, as a variant of the flow whose fill stage is the ECO script
ECO_RESULTS   := $(FLOW_WORK)/results/asap7/sob/eco
ECO_LOGS      := $(FLOW_WORK)/logs/asap7/sob/eco
ECO_FILL_ODB  := $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL_ODB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds
ECO_LAYOUT_WORK := $(ECO_DIR)/layout
# Hold margin at the ends that the change touches: the flow's 10 ps and the 3.5 ps by which the sign-off extraction
# read release 1.2's fast-corner hold below the flow's own, rounded up
ECO_HOLD_MARGIN := 14
ECO_LAYOUT_INPUTS := eco/overflow.tcl flow/rc.tcl constraints/func.sdc constraints/shift.sdc flow/config.mk tools/tools.mk

eco_layout_run = ECO_START=$(ECO_START) ECO_CHANGE=$(ECO_CHANGE) ECO_OUT=$(1) ECO_WORK=$(ECO_LAYOUT_WORK) \
  ECO_SDC_DIR=constraints ECO_RC_TCL=flow/rc.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SLOW_LIBS='$(call corner_libs,SS)' ECO_FAST_LIBS='$(call corner_libs,FF)' OR_SEED=$(call config_value,OR_SEED) \
  MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call config_value,MIN_CLK_ROUTING_LAYER) \
  FILL_CELLS='$(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))' \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_EXE) -threads $(FLOW_THREADS) -exit eco/overflow.tcl

$(ECO_LAYOUT_WORK)/inputs.sha: $(ECO_CHANGE) $(FINAL_ODB) FORCE
	$(call content_stamp,$@,$(ECO_CHANGE) $(FINAL_ODB) $(ECO_LAYOUT_INPUTS),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

$(ECO_FILL_ODB): $(ECO_LAYOUT_WORK)/inputs.sha
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_LAYOUT_WORK)
	rm -f $@
	@echo "eco: layout of the change, log in $(ECO_LAYOUT_WORK)/eco.log"
	@$(call eco_layout_run,$@) > $(ECO_LAYOUT_WORK)/eco.log 2>&1 || { grep "^eco:" $(ECO_LAYOUT_WORK)/eco.log; tail -5 $(ECO_LAYOUT_WORK)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_LAYOUT_WORK)/eco.log
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Final report, extraction and GDS of the ECO from the flow's own final steps
$(ECO_FINAL_DEF) $(ECO_FINAL_ODB) &: $(ECO_FILL_ODB)
	$(flow_make) FLOW_VARIANT=eco SKIP_REPORT_METRICS=0 do-6_report > $(ECO_LAYOUT_WORK)/final.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_WORK)/final.log; exit 1; }

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF)
	$(flow_make) FLOW_VARIANT=eco do-gds > $(ECO_LAYOUT_WORK)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_WORK)/gds.log; exit 1; }

.PHONY: eco-layout eco-final
eco-layout: $(ECO_FILL_ODB)
eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# Testbench of the ECO configuration on the patched copy
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))

.PHONY: eco-bench eco-fourstate eco-scan-shift eco-layout-check eco-own eco-signoff
eco-bench: $(ECO_SRC)/patched
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco-bench

# Four-state reset simulation of the patched RTL and testbench
eco-fourstate: $(ECO_SRC)/patched
	RTL_FILES='$(ECO_RTL_FILES)' BENCH_FILES='$(ECO_BENCH_FILES)' FOURSTATE_DIR=build/tb/fourstate-eco scripts/fourstate.sh

# Scan shift through every chain of the ECO's routed netlist
eco-scan-shift: $(ECO_FINAL_DEF)
	SCAN_DIR=build/scan-eco scripts/scan_shift.sh $(ECO_RESULTS)/6_final.v

eco-layout-check: $(ECO_FINAL_DEF)
	$(call check_layout,$(ECO_FINAL_DEF))

# The project's own checks on the ECO's layout: clocks, cross-ratio slack, clock gates, floorplan and scan targets,
# scan shift, divider alignment and pin order, and the hand-off views from the ECO's database and sign-off run
ECO_HANDOFF := FLOW_RESULTS=$(ECO_RESULTS) FINAL_ODB=$(ECO_FINAL_ODB) FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) \
  HANDOFF_DIR=build/handoff-eco HANDOFF_SPEF_DIR=build/signoff-eco/parasitics HANDOFF_SIGNOFF_TIMING=build/signoff-eco/timing
# Hold at the touched endpoints, the ECO's own extraction against the sign-off run's; the margin of 14 ps covers
# 4 ps of difference
ECO_SIGNOFF_DIR := build/signoff-eco
.PHONY: eco-hold-correlation
eco-hold-correlation: $(ECO_FILL_ODB)
	$(PYTHON) eco/hold_correlation.py $(ECO_LAYOUT_WORK)/touched_slack.tsv $(ECO_SIGNOFF_DIR)/timing \
	  --allowed-ps $$(( $(ECO_HOLD_MARGIN) - $(call config_value,HOLD_SLACK_MARGIN) ))

eco-own: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	@status=0; \
	$(MAKE) eco-hold-correlation || status=1; \
	$(MAKE) eco-fourstate || status=1; \
	$(MAKE) eco-scan-shift || status=1; \
	$(MAKE) clock-report slack-table gate-checks CLOCK_ODB=$(ECO_FINAL_ODB) FINAL_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) eco-layout-check || status=1; \
	$(MAKE) divider-align pin-order handoff $(ECO_HANDOFF) || status=1; \
	exit $$status

# Sign-off of the ECO configuration alone, on the built layout
eco-signoff: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_SRC)/patched
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_DIR)
