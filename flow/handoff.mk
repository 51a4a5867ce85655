# Hand-off views, pin order and divider alignment

HANDOFF_DIR      := $(VARIANT_BUILD)/handoff
HANDOFF_THREADS  ?= 3
HANDOFF_SPEF_DIR ?= $(VARIANT_BUILD)/signoff/parasitics
HANDOFF_SIGNOFF_TIMING ?= $(VARIANT_BUILD)/signoff/timing
PYTHON_EXE       ?= python3
HANDOFF_NETLIST  ?= $(FLOW_RESULTS)/6_final.v

# Build the routed design first unless FLOW_RESULTS names another run's results
HANDOFF_LAYOUT := $(if $(filter command line,$(origin FLOW_RESULTS)),,$(FINAL_DEF) $(FINAL_GDS))

.PHONY: handoff handoff-fails divider-align divider-align-fails pin-order pin-order-fails

# Divider alignment on the RTL and the routed netlist
divider-align: $(HANDOFF_LAYOUT)
	DIVIDER_DIR=$(VARIANT_BUILD)/divider_align scripts/divider_align.sh --report $(REPORTS_DIR)/divider_align.rst $(HANDOFF_NETLIST)

divider-align-fails:
	scripts/divider_align.sh --fails

# Pin order tables from the routed DEF
pin-order: $(HANDOFF_LAYOUT)
	$(PYTHON) scripts/pin_order.py $(FINAL_DEF) --out $(REPORTS_DIR)

# Show the pin order failing on a copy with cap0_buffer[0] moved to the north edge
pin-order-fails: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF_DIR)/fails
	awk '/- cap0_buffer\[0\] \+ NET/ { found = 1 } found && /\+ FIXED \(/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 137964 195958 )"); found = 0 } { print }' \
	  $(FINAL_DEF) > $(HANDOFF_DIR)/fails/moved_pin.def
	@if $(PYTHON) scripts/pin_order.py $(HANDOFF_DIR)/fails/moved_pin.def --out $(HANDOFF_DIR)/fails; then \
	  echo "pin order: passed a pin off its edge"; exit 1; else echo "pin order: failed on the moved pin, as it must"; fi

# Sequential libraries with the clock gates' output arcs unconditioned
# The stock ICG arc is conditioned on ENA or SE, and OpenSTA then passes no clock
# edge through a gate whose enable is held, leaving its registers untimed. Sign-off
# times them, so every hand-off session reads these run-time copies.
HANDOFF_LIB_DIR := $(HANDOFF_DIR)/work/lib
handoff_libs = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))

$(HANDOFF_LIB_DIR)/%.lib: $(PLATFORM_NLDM)/%.lib
	@mkdir -p $(@D)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

# Corner names and the supply that each corner's Liberty must carry
handoff_corner = $(if $(filter ff,$(1)),FF,SS)
HANDOFF_VOLTAGE_ss := 0.63
HANDOFF_VOLTAGE_ff := 0.77

# Outline of the layout settings, frozen at RTL freeze, and the pins of the routed layout
HANDOFF_OUTLINE := $(call config_value,SOB_DIE_WIDTH) $(call config_value,SOB_DIE_HEIGHT)
HANDOFF_PINS = $(shell awk '/^PINS / { print $$2; exit }' $(FINAL_DEF))
HANDOFF_SUPPLY_PINS := 2

# Constraints and timing models of one corner, each in a session of its own, with the
# port budgets counted from the reference registers of the sign-off's timing table
handoff_env = LIB_FILES='$(call handoff_libs,$(2))' HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$(2).spef \
  HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_SDC_IN=constraints/$(1).sdc \
  HANDOFF_REFERENCE=$(HANDOFF_SIGNOFF_TIMING)/$(1)/$(2)/sta.tsv

# The constraints are written in OpenSTA, the sign-off's timer, from the routed netlist
handoff_sdc_run = HANDOFF_NETLIST_COPY=$(HANDOFF_DIR)/sob.v sta -no_splash -exit flow/handoff_sdc.tcl

.SECONDEXPANSION:

$(HANDOFF_DIR)/sob_func_%.sdc: $(HANDOFF_LAYOUT) constraints/func.sdc flow/handoff_sdc.tcl $$(call handoff_libs,$$(call handoff_corner,$$*)) \
  $(HANDOFF_DIR)/sob.v | $(HANDOFF_DIR)/sob_$$*.spef
	@mkdir -p $(HANDOFF_DIR)/work
	$(call handoff_env,func,$(call handoff_corner,$*)) HANDOFF_SDC_OUT=$@ HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/work/model_func_$*.sdc \
	  $(handoff_sdc_run) > $(HANDOFF_DIR)/work/sdc_func_$*.log 2>&1 || { tail -5 $(HANDOFF_DIR)/work/sdc_func_$*.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/work/sdc_func_$*.log

$(HANDOFF_DIR)/sob_shift_%.sdc: $(HANDOFF_LAYOUT) constraints/shift.sdc flow/handoff_sdc.tcl $$(call handoff_libs,$$(call handoff_corner,$$*)) \
  $(HANDOFF_DIR)/sob.v | $(HANDOFF_DIR)/sob_$$*.spef
	@mkdir -p $(HANDOFF_DIR)/work
	$(call handoff_env,shift,$(call handoff_corner,$*)) HANDOFF_SDC_OUT=$@ \
	  $(handoff_sdc_run) > $(HANDOFF_DIR)/work/sdc_shift_$*.log 2>&1 || { tail -5 $(HANDOFF_DIR)/work/sdc_shift_$*.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/work/sdc_shift_$*.log

# The abstract comes from the slow session
$(HANDOFF_DIR)/sob_%.lib: $(HANDOFF_DIR)/sob_func_%.sdc flow/handoff_views.tcl
	$(call handoff_env,func,$(call handoff_corner,$*)) HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/work/model_func_$*.sdc HANDOFF_LIB=$@ \
	  $(if $(filter ss,$*),HANDOFF_LEF=$(HANDOFF_DIR)/sob.lef) \
	  $(call pnr_run,flow/handoff_views.tcl,$(HANDOFF_THREADS)) > $(HANDOFF_DIR)/work/views_$*.log
	@grep '^handoff:' $(HANDOFF_DIR)/work/views_$*.log

$(HANDOFF_DIR)/sob.lef: $(HANDOFF_DIR)/sob_ss.lib

# Copies of the layout, netlist and parasitics
$(HANDOFF_DIR)/sob.gds: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/sob.v: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_NETLIST) $@

$(HANDOFF_DIR)/sob_%.spef:
	@mkdir -p $(HANDOFF_DIR)
	@test -s $(HANDOFF_SPEF_DIR)/$(call handoff_corner,$*).spef \
	  || { echo "handoff: no $(HANDOFF_SPEF_DIR)/$(call handoff_corner,$*).spef; run make signoff first"; exit 1; }
	cp $(HANDOFF_SPEF_DIR)/$(call handoff_corner,$*).spef $@

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,sob.gds sob.lef sob_ss.lib sob_ff.lib sob.v sob_ss.spef sob_ff.spef \
  sob_func_ss.sdc sob_func_ff.sdc sob_shift_ss.sdc sob_shift_ff.sdc)

# Read-back checks, each leaving a log beside the views
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_TOLERANCE ?= 2.0

$(HANDOFF_CHECKS)/lef.log: $(HANDOFF_DIR)/sob.lef scripts/handoff_read_lef.tcl
	@mkdir -p $(@D)
	CHECK_TECH_LEF=$(PLATFORM_LEF)/asap7_tech_1x_201209.lef CHECK_LEF=$< CHECK_OUTLINE='$(HANDOFF_OUTLINE)' CHECK_PINS=$(HANDOFF_PINS) \
	  openroad -no_splash -exit scripts/handoff_read_lef.tcl > $@.run 2>&1 || { cat $@.run; exit 1; }
	@grep '^lef_check:' $@.run; mv $@.run $@

$(HANDOFF_CHECKS)/lib_%.log: $(HANDOFF_DIR)/sob_%.lib scripts/handoff_read_lib.tcl
	@mkdir -p $(@D)
	CHECK_LIB=$< CHECK_PINS=$$(( $(HANDOFF_PINS) - $(HANDOFF_SUPPLY_PINS) )) CHECK_VOLTAGE=$(HANDOFF_VOLTAGE_$*) \
	  sta -no_splash -exit scripts/handoff_read_lib.tcl > $@.run 2>&1 || { cat $@.run; exit 1; }
	@grep '^lib_check:' $@.run; mv $@.run $@

$(HANDOFF_CHECKS)/gds.log: $(HANDOFF_DIR)/sob.gds scripts/handoff_read_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_read_gds.py $< $(HANDOFF_OUTLINE) > $@.run 2>&1 || { cat $@.run; exit 1; }
	@cat $@.run; mv $@.run $@

# Each SDC against the sign-off's slack at every endpoint of its mode and corner
handoff_check_sdc = LIB_FILES='$(call handoff_libs,$(call handoff_corner,$(2)))' CHECK_NETLIST=$(HANDOFF_DIR)/sob.v \
  CHECK_SPEF=$(HANDOFF_DIR)/sob_$(2).spef CHECK_SDC=$(3) CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
  CHECK_REFERENCE=$(HANDOFF_SIGNOFF_TIMING)/$(1)/$(call handoff_corner,$(2))/sta.tsv \
  sta -no_splash -exit scripts/handoff_sdc_check.tcl

$(HANDOFF_CHECKS)/sdc_%.log: $(HANDOFF_DIR)/sob_%.sdc $(HANDOFF_DIR)/sob.v $(HANDOFF_DIR)/sob_$$(lastword $$(subst _, ,$$*)).spef \
  scripts/handoff_sdc_check.tcl
	@mkdir -p $(@D)
	$(call handoff_check_sdc,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$<) > $@.run 2>&1 || { grep '^sdc_check:\|rror' $@.run; exit 1; }
	@grep '^sdc_check:' $@.run; mv $@.run $@

HANDOFF_READBACK := $(addprefix $(HANDOFF_CHECKS)/,lef.log lib_ss.log lib_ff.log gds.log \
  sdc_func_ss.log sdc_func_ff.log sdc_shift_ss.log sdc_shift_ff.log)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READBACK)
	@echo "handoff: views in $(HANDOFF_DIR), every read-back passed"
	@ls -l $(HANDOFF_VIEWS)

# Show the read-backs failing on a wrong outline, a cut GDS and port delays from the mean arrival
handoff-fails: $(HANDOFF_DIR)/sob.lef $(HANDOFF_DIR)/sob.gds $(HANDOFF_DIR)/sob_func_ss.sdc $(HANDOFF_DIR)/sob.v $(HANDOFF_DIR)/sob_ss.spef
	@mkdir -p $(HANDOFF_DIR)/fails
	sed 's/SIZE \([0-9.]*\) BY/SIZE 300 BY/' $(HANDOFF_DIR)/sob.lef > $(HANDOFF_DIR)/fails/sob.lef
	@if CHECK_TECH_LEF=$(PLATFORM_LEF)/asap7_tech_1x_201209.lef CHECK_LEF=$(HANDOFF_DIR)/fails/sob.lef CHECK_OUTLINE='$(HANDOFF_OUTLINE)' \
	  CHECK_PINS=$(HANDOFF_PINS) openroad -no_splash -exit scripts/handoff_read_lef.tcl > $(HANDOFF_DIR)/fails/lef.log 2>&1; then \
	  echo "handoff: LEF read-back passed a wrong outline"; exit 1; else grep '^lef_check:' $(HANDOFF_DIR)/fails/lef.log; fi
	head -c 1000000 $(HANDOFF_DIR)/sob.gds > $(HANDOFF_DIR)/fails/sob.gds
	@if $(PYTHON_EXE) scripts/handoff_read_gds.py $(HANDOFF_DIR)/fails/sob.gds $(HANDOFF_OUTLINE) > $(HANDOFF_DIR)/fails/gds.log 2>&1; then \
	  echo "handoff: GDS read-back passed a cut stream"; exit 1; else cat $(HANDOFF_DIR)/fails/gds.log; fi
	awk '/^set outside/ { clock = $$0 } /^set_(input|output)_delay/ && clock ~ /clk_core/ { $$4 = sprintf("%.2f", $$4 + ($$1 == "set_input_delay" ? -25 : 25)) } { print }' \
	  $(HANDOFF_DIR)/sob_func_ss.sdc > $(HANDOFF_DIR)/fails/sob_func_ss.sdc
	@if $(call handoff_check_sdc,func,ss,$(HANDOFF_DIR)/fails/sob_func_ss.sdc) > $(HANDOFF_DIR)/fails/sdc.log 2>&1; then \
	  echo "handoff: SDC read-back passed port delays off by 25 ps"; exit 1; else grep '^sdc_check:' $(HANDOFF_DIR)/fails/sdc.log; fi
	@echo "handoff: every read-back failed on its broken copy, as it must"
