# Layout flow

FLOW_WORK      := build/flow
FLOW_RESULTS   := $(FLOW_WORK)/results/asap7/sob/base
FLOW_HOOKS     := $(FLOW_WORK)/hooks
FLOW_THREADS   := 6
PLACED_DEF     := $(FLOW_WORK)/sob_placed.def
PLACED_NETLIST := $(FLOW_WORK)/sob_placed.v
PLACED_REPORT  := $(FLOW_WORK)/sob_placed_report.log
PIN_ORDER      := $(FLOW_WORK)/sob_pin_order.csv
FINAL_DEF      := $(FLOW_RESULTS)/6_final.def
FINAL_GDS      := $(FLOW_RESULTS)/6_final.gds
LAYOUT_VIEWER  ?= openroad

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS    := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram7_64x28.lef

# The platform sets its own list, so it is extended here; DFFHQx4 has no scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The netlist comes from synthesis, so the flow's own synthesis steps are never remade
flow_make = $(ORFS_MAKE) --no-print-directory \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_HOOKS=$(abspath $(FLOW_HOOKS)) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(SYNTH_SDC)) \
  -o $(abspath $(FLOW_RESULTS))/1_1_yosys_canonicalize.rtlil

check_layout = LEF_FILES='$(FLOW_LEFS)' LAYOUT_DEF=$(1) FLOW_CONFIG=flow/config.mk \
  $(PNR_EXE) -threads $(FLOW_THREADS) -exit scripts/check_layout.tcl

.PHONY: flow-inputs floorplan place place-report cts layout-check layout-check-fails layout-picture

# Copy the netlist, constraints and hooks to where the flow reads them, only when their content changed, so
# that a stage reruns for a real change and never for a date alone
flow-inputs:
	@test -s $(SYNTH_NETLIST) || { echo "flow: no netlist $(SYNTH_NETLIST)"; exit 1; }
	@test -s $(SYNTH_SDC) || { echo "flow: no constraints $(SYNTH_SDC)"; exit 1; }
	@mkdir -p $(FLOW_HOOKS) $(FLOW_RESULTS)
	@for file in flow/*.tcl flow/config.mk; do \
	  cmp -s $$file $(FLOW_HOOKS)/$${file#flow/} || { echo "flow: $$file changed"; cp $$file $(FLOW_HOOKS)/; }; \
	done
	@cmp -s $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v \
	  || { echo "flow: netlist changed"; cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; }
	@cmp -s $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc \
	  || { echo "flow: constraints changed"; cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; }

# Run the flow's stages up to one database
$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/4_cts.odb: flow-inputs
	$(flow_make) $(abspath $@) $(abspath $(@:.odb=.sdc))

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

cts: $(FLOW_RESULTS)/4_cts.odb

# Write the placed design as DEF and Verilog for the open tools, the early sign-off and equivalence
$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_RESULTS)/3_place.odb
	PLACED_ODB=$< PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/write_def.tcl
	cp $(FLOW_RESULTS)/sob_pin_order.csv $(PIN_ORDER)

place: $(PLACED_DEF)

# Report timing per clock, the worst paths, area and a congestion estimate of the placed design
$(PLACED_REPORT): $(FLOW_RESULTS)/3_place.odb flow/report_place.tcl
	$(flow_make) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_place_report > /dev/null
	cp $(FLOW_WORK)/logs/asap7/sob/base/3_place_report.log $@
	@sed -n '/^Setup at the slow corner/,/^clk_qtr/p' $@

place-report: $(PLACED_REPORT)

# Route and write the final layout
$(FINAL_DEF) $(FINAL_GDS) &: flow-inputs
	$(flow_make) $(abspath $(FINAL_DEF)) $(abspath $(FINAL_GDS))

# Hold the placed design to the floorplan and scan targets
layout-check: $(PLACED_DEF)
	$(call check_layout,$(PLACED_DEF))

# Show the check failing on a copy of the layout with one R0 bank macro turned to MY
layout-check-fails: $(PLACED_DEF)
	awk '!done && / fakeram_256x64 \+ (FIXED|PLACED) .*\) N ;$$/ { sub(/\) N ;$$/, ") FN ;"); done = 1; print "turned:", $$2 > "/dev/stderr" } { print }' \
	  $(PLACED_DEF) > $(FLOW_WORK)/sob_placed_turned.def
	@if $(call check_layout,$(FLOW_WORK)/sob_placed_turned.def); then \
	  echo "layout check: passed a turned macro"; exit 1; else echo "layout check: failed on the turned macro, as it must"; fi

layout-picture: $(PLACED_DEF)
	LEF_FILES='$(FLOW_LEFS)' LAYOUT_DEF=$(PLACED_DEF) PICTURE=$(FLOW_WORK)/sob_placed.png QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -threads $(FLOW_THREADS) -gui -no_splash scripts/picture.tcl
