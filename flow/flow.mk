# Layout flow

FLOW_WORK      := $(VARIANT_BUILD)/flow
FLOW_RESULTS   := $(FLOW_WORK)/results/asap7/sob/base
FLOW_LOGS      := $(FLOW_WORK)/logs/asap7/sob/base
FLOW_HOOKS     := $(FLOW_WORK)/hooks
FLOW_THREADS   := 6
PLACED_DEF     := $(FLOW_WORK)/sob_placed.def
PLACED_NETLIST := $(FLOW_WORK)/sob_placed.v
PIN_ORDER      := $(FLOW_WORK)/sob_pin_order.csv
CTS_ODB        := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB        := $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_ODB      := $(FLOW_RESULTS)/5_2_route.odb
ROUTED_ODB     := $(FLOW_RESULTS)/5_route.odb
FILL_ODB       := $(FLOW_RESULTS)/6_1_fill.odb
FINAL_ODB      := $(FLOW_RESULTS)/6_final.odb
FINAL_DEF      := $(FLOW_RESULTS)/6_final.def
FINAL_SPEF     := $(FLOW_RESULTS)/6_final.spef
FINAL_GDS      := $(FLOW_RESULTS)/6_final.gds
LAYOUT_VIEWER  ?= openroad

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS    := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram7_64x28.lef

# Libraries of one corner (SS or FF) for the project's timing scripts, every flavour that layout may use
PLATFORM_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,RVT LVT SLVT, \
    $(PLATFORM_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(PLATFORM_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(PLATFORM_NLDM)/fakeram_256x64.lib $(PLATFORM_NLDM)/fakeram7_64x28.lib

# The platform sets its own list, so it is extended here; DFFHQx4 has no scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The netlist comes from synthesis, so the flow's own synthesis steps are never remade
flow_make = $(ORFS_MAKE) --no-print-directory \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_HOOKS=$(abspath $(FLOW_HOOKS)) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' SOB_HOLD_OPTIONS='$(PNR_HOLD_OPTIONS)' \
  SOB_CTS_OPTIONS='$(PNR_CTS_OPTIONS)' \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(SYNTH_SDC)) \
  -o $(abspath $(FLOW_RESULTS))/1_1_yosys_canonicalize.rtlil

# Run one of the project's scripts on a layout: $(call layout_script,script,odb,corner,extra settings)
layout_script = LIB_FILES='$(call corner_libs,$(if $(filter fast,$(3)),FF,SS))' LAYOUT_CORNER=$(3) \
  LAYOUT_ODB=$(2) LAYOUT_SDC=constraints/func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(4) \
  $(PNR_EXE) -threads $(FLOW_THREADS) -exit $(1)

check_layout = LEF_FILES='$(FLOW_LEFS)' LAYOUT_DEF=$(1) FLOW_CONFIG=flow/config.mk \
  $(PNR_EXE) -threads $(FLOW_THREADS) -exit scripts/check_layout.tcl

.PHONY: flow-inputs floorplan place place-report cts cts-report grt grt-report route fill eco-copy final gds \
  clock-report clock-report-fails slack-table hold-causes layout-check layout-check-fails layout-check-final layout-picture \
  layout-picture-final

# Copy the netlist, constraints and hooks to where the flow reads them, only when their content changed, so
# that a stage reruns for a real change and never for a date alone; PNR_CTS_OPTIONS, where the tools' make include
# sets it, holds the tree builder's own options and goes to cts_options.txt for the same reason
flow-inputs:
	@test -s $(SYNTH_NETLIST) || { echo "flow: no netlist $(SYNTH_NETLIST)"; exit 1; }
	@test -s $(SYNTH_SDC) || { echo "flow: no constraints $(SYNTH_SDC)"; exit 1; }
	@mkdir -p $(FLOW_HOOKS) $(FLOW_RESULTS)
	@for file in flow/*.tcl $(sort flow/config.mk $(FLOW_CONFIG)); do \
	  cmp -s $$file $(FLOW_HOOKS)/$${file#flow/} || { echo "flow: $$file changed"; cp $$file $(FLOW_HOOKS)/; }; \
	done
	@echo '$(PNR_CTS_OPTIONS)' > $(FLOW_HOOKS)/cts_options.new; \
	  cmp -s $(FLOW_HOOKS)/cts_options.new $(FLOW_HOOKS)/cts_options.txt \
	  || { echo "flow: tree builder options changed"; cp $(FLOW_HOOKS)/cts_options.new $(FLOW_HOOKS)/cts_options.txt; }
	@cmp -s $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v \
	  || { echo "flow: netlist changed"; cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; }
	@cmp -s $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc \
	  || { echo "flow: constraints changed"; cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; }

# Run the flow's stages up to one database; each stage saves its own
$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb $(CTS_ODB): flow-inputs
	$(flow_make) $(abspath $@) $(abspath $(@:.odb=.sdc))

$(GRT_ODB) $(ROUTE_ODB): flow-inputs
	$(flow_make) $(abspath $@)

# Timing ECO between routing and the final report: $(call eco_run,routed odb,output odb,work folder,extra settings).
# Its output takes the place of the flow's fill stage, which copies the routed design unchanged without USE_FILL.
# PNR_HOLD_OPTIONS, where the tools' make include sets it, adds the router's own options to the hold repair.
config_value = $(firstword $(foreach file,$(FLOW_CONFIG) flow/config.mk,$(shell sed -n 's/^export $(1) *= *//p' $(file))))
eco_run = ECO_IN=$(1) ECO_OUT=$(2) ECO_WORK=$(3) ECO_SDC_DIR=constraints \
  ECO_SLOW_LIBS='$(call corner_libs,SS)' ECO_FAST_LIBS='$(call corner_libs,FF)' \
  ECO_HOLD_MARGIN=$(call config_value,HOLD_SLACK_MARGIN) OR_SEED=$(call config_value,OR_SEED) \
  MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call config_value,MIN_CLK_ROUTING_LAYER) ECO_HOLD_OPTIONS='$(PNR_HOLD_OPTIONS)' \
  FILL_CELLS='$(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))' \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(4) $(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/eco.tcl

# The flow's own stages are always asked, so the ECO hashes its inputs itself and reruns only on new content
ECO_WORK := $(FLOW_WORK)/eco
ECO_INPUTS := flow/eco.tcl flow/rc.tcl constraints/func.sdc constraints/shift.sdc flow/config.mk tools/tools.mk
$(FILL_ODB): flow-inputs
	$(flow_make) $(abspath $(ROUTED_ODB)) $(abspath $(ROUTED_ODB:.odb=.sdc))
	@mkdir -p $(ECO_WORK); sum=$$(sha256sum $(ROUTED_ODB) $(ECO_INPUTS) | sha256sum); \
	if [ -e $@ ] && [ "$$sum" = "$$(cat $(ECO_WORK)/inputs.sha 2>/dev/null)" ]; then \
	  echo "eco: $@ is up to date"; \
	else \
	  rm -f $@ $(ECO_WORK)/inputs.sha; \
	  $(call eco_run,$(ROUTED_ODB),$@,$(ECO_WORK),) > $(ECO_WORK)/eco.log 2>&1 || { grep "^eco:" $(ECO_WORK)/eco.log; exit 1; }; \
	  sed -n '/^eco:/p; /^scene /,/^$$/p' $(ECO_WORK)/eco.log; \
	  cp $(ROUTED_ODB:.odb=.sdc) $(@:.odb=.sdc); \
	  echo "$$sum" > $(ECO_WORK)/inputs.sha; \
	fi

# Run the ECO on a copy of a routed design in ECO_COPY (5_route.odb there), with ECO_HOLD_EXTRA ps more hold margin
ECO_COPY ?= build/eco-dev
ECO_HOLD_EXTRA ?= 0
eco-copy:
	@test -s $(ECO_COPY)/5_route.odb || { echo "eco: no $(ECO_COPY)/5_route.odb"; exit 1; }
	$(call eco_run,$(ECO_COPY)/5_route.odb,$(ECO_COPY)/6_1_fill.odb,$(ECO_COPY)/eco,ECO_HOLD_EXTRA=$(ECO_HOLD_EXTRA)) \
	  2>&1 | tee $(ECO_COPY)/eco.log

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

cts: $(CTS_ODB)

grt: $(GRT_ODB)

route: $(ROUTE_ODB)

fill: $(FILL_ODB)

# Write the placed design as DEF and Verilog for the open tools, the early sign-off and equivalence
$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_RESULTS)/3_place.odb
	PLACED_ODB=$< PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/write_def.tcl
	cp $(FLOW_RESULTS)/sob_pin_order.csv $(PIN_ORDER)

place: $(PLACED_DEF)

# Report timing per clock, area and, for the placement, a congestion estimate of one stage
stage_report = $(flow_make) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) REPORT_STAGE=$(1) \
  RUN_LOG_NAME_STEM=$(1)_report > /dev/null && cp $(FLOW_LOGS)/$(1)_report.log $(FLOW_WORK)/sob_$(1)_report.log \
  && sed -n '/^Setup at the slow corner/,/^Design area/p' $(FLOW_WORK)/sob_$(1)_report.log

$(FLOW_WORK)/sob_3_place_report.log: $(FLOW_RESULTS)/3_place.odb flow/report_stage.tcl
	$(call stage_report,3_place)

$(FLOW_WORK)/sob_4_cts_report.log: $(CTS_ODB) flow/report_stage.tcl
	$(call stage_report,4_cts)

$(FLOW_WORK)/sob_5_1_grt_report.log: $(GRT_ODB) flow/report_stage.tcl
	$(call stage_report,5_1_grt)

place-report: $(FLOW_WORK)/sob_3_place_report.log

cts-report: $(FLOW_WORK)/sob_4_cts_report.log

grt-report: $(FLOW_WORK)/sob_5_1_grt_report.log

# Final report, with extraction, and the GDS
$(FINAL_DEF) $(FINAL_ODB) $(FINAL_SPEF) &: $(FILL_ODB)
	$(flow_make) SKIP_REPORT_METRICS=0 $(abspath $(FINAL_DEF))

$(FINAL_GDS): $(FINAL_DEF)
	$(flow_make) $(abspath $@)

final: $(FINAL_DEF)

gds: $(FINAL_GDS)

# Measure insertion and skew at both corners on the database after the tree, or on CLOCK_ODB
CLOCK_ODB ?= $(CTS_ODB)
clock_settings = $(if $(filter %6_final.odb,$(CLOCK_ODB)),LAYOUT_SPEF=$(FINAL_SPEF),$(if $(findstring /5_,$(CLOCK_ODB)),LAYOUT_ROUTED=1))

clock_run = $(call layout_script,scripts/clock_report.tcl,$(CLOCK_ODB),$(1),$(clock_settings)) \
  > $(FLOW_WORK)/sob_clock_$(1).log || status=1; sed -n '/^Clock report/,$$p' $(FLOW_WORK)/sob_clock_$(1).log

clock-report: $(CLOCK_ODB)
	@status=0; $(call clock_run,slow); $(call clock_run,fast); exit $$status

# Show the clock report failing on the placed design, which has no tree
clock-report-fails: $(FLOW_RESULTS)/3_place.odb
	@if $(call layout_script,scripts/clock_report.tcl,$<,slow,) > $(FLOW_WORK)/sob_clock_untreed.log; then \
	  echo "clock report: passed a design without a tree"; exit 1; \
	else grep -E "FAIL|Clock report" $(FLOW_WORK)/sob_clock_untreed.log; echo "clock report: failed on the design without a tree, as it must"; fi

# Tabulate the cross-ratio slack at both corners, one session each, on CLOCK_ODB
SLACK_TABLE := $(FLOW_WORK)/sob_slack_table.rst
slack-table: $(CLOCK_ODB)
	$(call layout_script,scripts/slack_table.tcl,$(CLOCK_ODB),slow,$(clock_settings) SLACK_ROWS=$(FLOW_WORK)/sob_slack_slow.tsv)
	$(call layout_script,scripts/slack_table.tcl,$(CLOCK_ODB),fast,$(clock_settings) SLACK_ROWS=$(FLOW_WORK)/sob_slack_fast.tsv \
	  SLACK_TABLE=$(SLACK_TABLE) SLACK_INPUTS='$(FLOW_WORK)/sob_slack_slow.tsv $(FLOW_WORK)/sob_slack_fast.tsv')
	cat $(SLACK_TABLE)

# Sort the hold buffers of HOLD_ODB by the class of path that each serves, one session a corner; HOLD_SPEF_slow and
# HOLD_SPEF_fast name extracted parasitics of each corner, where there are any
HOLD_ODB ?= $(FINAL_ODB)
hold_settings = HOLD_ROWS=$(FLOW_WORK)/sob_hold_$(1).tsv $(if $(HOLD_SPEF_$(1)),LAYOUT_SPEF=$(HOLD_SPEF_$(1)),LAYOUT_ROUTED=1)
hold_run = $(call layout_script,scripts/hold_causes.tcl,$(HOLD_ODB),$(1),$(call hold_settings,$(1))) \
  > $(FLOW_WORK)/sob_hold_$(1).log && sed -n '/^Hold buffers by class/,$$p' $(FLOW_WORK)/sob_hold_$(1).log

hold-causes: $(HOLD_ODB)
	$(call hold_run,slow)
	$(call hold_run,fast)

# Sort the hold buffers of HOLD_ODB by mode, corner and class at SS, TT and FF, one session a corner, and name the
# stage that inserted each from the databases after the tree and after global route. HOLD_SPEF_slow, _typical and
# _fast name extracted parasitics of each corner, where there are any.
HOLD_DIR      := $(FLOW_WORK)/hold
HOLD_THREADS  := 4
HOLD_TREE_ODB ?= $(CTS_ODB)
HOLD_ROUTE_ODB ?= $(GRT_ODB)
hold_libs = $(call corner_libs,$(if $(filter fast,$(1)),FF,$(if $(filter typical,$(1)),TT,SS)))
hold_class_run = LIB_FILES='$(call hold_libs,$(1))' LAYOUT_CORNER=$(1) LAYOUT_ODB=$(HOLD_ODB) \
  LAYOUT_SDC=constraints/func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HOLD_ROWS=$(HOLD_DIR)/classes_$(1).tsv \
  HOLD_MARGIN=$(call config_value,HOLD_SLACK_MARGIN) $(if $(HOLD_SPEF_$(1)),LAYOUT_SPEF=$(HOLD_SPEF_$(1)),LAYOUT_ROUTED=1) \
  $(PNR_EXE) -threads $(HOLD_THREADS) -exit scripts/hold_classes.tcl > $(HOLD_DIR)/classes_$(1).log
hold_names_run = LAYOUT_ODB=$(1) HOLD_NAMES=$(HOLD_DIR)/names_$(2).txt $(PNR_EXE) -threads $(HOLD_THREADS) -exit scripts/hold_names.tcl \
  | grep "^Hold names"

.PHONY: hold-classes scan-neighbours
hold-classes: $(HOLD_ODB)
	@mkdir -p $(HOLD_DIR)
	$(call hold_names_run,$(HOLD_TREE_ODB),tree)
	$(call hold_names_run,$(HOLD_ROUTE_ODB),route)
	$(call hold_class_run,slow)
	$(call hold_class_run,typical)
	$(call hold_class_run,fast)
	$(PYTHON) scripts/hold_table.py --rows $(HOLD_DIR) --tree-names $(HOLD_DIR)/names_tree.txt \
	  --route-names $(HOLD_DIR)/names_route.txt --margin $(call config_value,HOLD_SLACK_MARGIN) | tee $(HOLD_DIR)/table.txt

# Count scan chain neighbours on different clock leaves of SCAN_ODB at FF, as stitched and as ordered by leaf
SCAN_ODB ?= $(CTS_ODB)
scan-neighbours: $(SCAN_ODB)
	@mkdir -p $(HOLD_DIR)
	LIB_FILES='$(call corner_libs,FF)' LAYOUT_CORNER=fast LAYOUT_ODB=$(SCAN_ODB) LAYOUT_SDC=constraints/func.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(if $(SCAN_SPEF),LAYOUT_SPEF=$(SCAN_SPEF),) \
	  $(PNR_EXE) -threads $(HOLD_THREADS) -exit scripts/scan_neighbours.tcl > $(HOLD_DIR)/scan_neighbours_$(notdir $(SCAN_ODB:.odb=)).log
	sed -n '/^Scan hops/,$$p' $(HOLD_DIR)/scan_neighbours_$(notdir $(SCAN_ODB:.odb=)).log

# Hold the placed design to the floorplan and scan targets
layout-check: $(PLACED_DEF)
	$(call check_layout,$(PLACED_DEF))

# The same checks on the routed design, with the SLVT share
layout-check-final: $(FINAL_DEF)
	$(call check_layout,$(FINAL_DEF))

# Show the check failing on a copy of the layout with one R0 bank macro turned to MY
layout-check-fails: $(PLACED_DEF)
	awk '!done && / fakeram_256x64 \+ (FIXED|PLACED) .*\) N ;$$/ { sub(/\) N ;$$/, ") FN ;"); done = 1; print "turned:", $$2 > "/dev/stderr" } { print }' \
	  $(PLACED_DEF) > $(FLOW_WORK)/sob_placed_turned.def
	@if $(call check_layout,$(FLOW_WORK)/sob_placed_turned.def); then \
	  echo "layout check: passed a turned macro"; exit 1; else echo "layout check: failed on the turned macro, as it must"; fi

layout-picture: $(PLACED_DEF)
	LEF_FILES='$(FLOW_LEFS)' LAYOUT_DEF=$(PLACED_DEF) PICTURE=$(FLOW_WORK)/sob_placed.png QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -threads $(FLOW_THREADS) -gui -no_splash scripts/picture.tcl

# Picture of the routed design, and the README's 600-pixel copy of it
LAYOUT_PNG ?= $(if $(filter sob16,$(VARIANT)),doc/layout_sob16.png,doc/layout.png)
layout-picture-final: $(FINAL_DEF)
	LEF_FILES='$(FLOW_LEFS)' LAYOUT_DEF=$(FINAL_DEF) PICTURE=$(FLOW_WORK)/sob_final.png QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -threads $(FLOW_THREADS) -gui -no_splash scripts/picture.tcl
	convert $(FLOW_WORK)/sob_final.png -resize 600x $(LAYOUT_PNG)

# Power of a sign-off power run by group, unit, clock domain and register; POWER_ODB must be the layout that the run
# read, and POWER_RUN the run's folder
POWER_ODB ?= $(FINAL_ODB)
POWER_RUN ?= build/signoff/sob
.PHONY: power-table
power-table: $(POWER_ODB)
	LAYOUT_ODB=$(POWER_ODB) DOMAIN_ROWS=$(FLOW_WORK)/sob_domains.tsv $(PNR_EXE) -threads $(FLOW_THREADS) \
	  -exit scripts/clock_domains.tcl > $(FLOW_WORK)/sob_domains.log
	$(PYTHON) scripts/power_table.py $(POWER_RUN)/power $(FLOW_WORK)/sob_domains.tsv --report $(POWER_RUN)/report.json \
	  --activity $(POWER_RUN)/activity/activity.tcl > $(FLOW_WORK)/sob_power_table.rst
	cat $(FLOW_WORK)/sob_power_table.rst

# Power of each gated group against an earlier run: BEFORE_RUN and BEFORE_ODB name that run's folder and layout
.PHONY: gate-savings
gate-savings: $(POWER_ODB)
	@test -n "$(BEFORE_RUN)" -a -n "$(BEFORE_ODB)" || { echo "gate-savings: name BEFORE_RUN and BEFORE_ODB"; exit 1; }
	LAYOUT_ODB=$(BEFORE_ODB) DOMAIN_ROWS=$(FLOW_WORK)/sob_domains_before.tsv $(PNR_EXE) -threads $(FLOW_THREADS) \
	  -exit scripts/clock_domains.tcl > $(FLOW_WORK)/sob_domains_before.log
	LAYOUT_ODB=$(POWER_ODB) DOMAIN_ROWS=$(FLOW_WORK)/sob_domains.tsv $(PNR_EXE) -threads $(FLOW_THREADS) \
	  -exit scripts/clock_domains.tcl > $(FLOW_WORK)/sob_domains.log
	$(PYTHON) scripts/gate_savings.py $(BEFORE_RUN)/power $(FLOW_WORK)/sob_domains_before.tsv $(POWER_RUN)/power \
	  $(FLOW_WORK)/sob_domains.tsv | tee $(FLOW_WORK)/sob_gate_savings.rst

# Worst setup (SS) and hold (FF) of the clock gates' enables, by kind of gate, on CLOCK_ODB
.PHONY: gate-checks
gate-checks: $(CLOCK_ODB)
	$(call layout_script,scripts/gate_checks.tcl,$(CLOCK_ODB),slow,$(clock_settings)) | grep "^Gate checks"
	$(call layout_script,scripts/gate_checks.tcl,$(CLOCK_ODB),fast,$(clock_settings)) | grep "^Gate checks"
