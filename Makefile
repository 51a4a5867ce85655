# sob build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Design: sob, the product, or sob16, its 16-bank derivative (sob16/sob16.mk). Both are built from release 1.2's
# sources with the patches of the later releases, applied to a copy in the build folder. Each has its own design
# description, sign-off configuration, layout settings and build folder.
VARIANT ?= sob
ifeq ($(VARIANT),sob)
N_BANKS ?= 12
VARIANT_BUILD := build
DESIGN_JSON := design.json
CONFIG := signoff/sob.toml
FLOW_CONFIG := flow/config.mk
VARIANT_SRC := build/src/patched
REPORTS_DIR := doc/reports
FINDINGS_DIR := tests/findings
else ifeq ($(VARIANT),sob16)
N_BANKS := 16
VARIANT_BUILD := build/sob16
DESIGN_JSON := sob16/design.json
CONFIG := signoff/sob16.toml
FLOW_CONFIG := flow/sob16.mk
VARIANT_SRC := build/sob16/src/patched
REPORTS_DIR := doc/reports/sob16
FINDINGS_DIR := sob16/findings
else
$(error VARIANT is sob or sob16)
endif
# The project's scripts take the sources from the variant's design description
export DESIGN_JSON

include tools/tools.mk

PYTHON ?= python3
SIGNOFF ?= signoff
# Cores of the whole sign-off run, which needs about 35 GB at four
SIGNOFF_JOBS ?= 4

# RTL as the design description lists it
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN_JSON) lists no RTL files)
endif

.PHONY: all synth synth-units eq place early early-synth bench model ci signoff signoff-excerpt clean FORCE
.DEFAULT_GOAL := all
all: synth

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so that a
# stage reruns on new content and never on a new date alone.
define content_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) has new inputs"; fi
endef

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)

$(SYNTH_DIR)/inputs.sha: FORCE $(VARIANT_SRC)
	$(call content_stamp,$@,$(SYNTH_INPUTS),N_BANKS=$(N_BANKS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: N_BANKS = $(N_BANKS), log in $(SYNTH_DIR)/synth.log"
	rm -rf $(SYNTH_DIR)/stages
	@$(call synth_run,$(SYNTH_DIR),$(RTL_FILES),$(N_BANKS),constraints/func.sdc) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log
	cp constraints/func.sdc $(SYNTH_SDC)
	$(PYTHON) scripts/cell_count.py $@ | tee $(SYNTH_DIR)/cell_count.txt

synth: $(SYNTH_NETLIST)

# Cells by unit, from a synthesis that keeps the unit boundaries
UNITS_DIR := $(VARIANT_BUILD)/synth-units

$(UNITS_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS) scripts/unit_cells.py,N_BANKS=$(N_BANKS))

$(UNITS_DIR)/sob.v: $(UNITS_DIR)/inputs.sha
	@echo "synth-units: N_BANKS = $(N_BANKS), log in $(UNITS_DIR)/synth.log"
	@SYNTH_KEEP_UNITS=1 $(call synth_run,$(UNITS_DIR),$(RTL_FILES),$(N_BANKS),constraints/func.sdc) > $(UNITS_DIR)/synth.log 2>&1 \
	    || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }

synth-units: $(UNITS_DIR)/sob.v
	$(PYTHON) scripts/unit_cells.py $< --rst doc/reports/cells_by_unit.rst

# Equivalence of a netlist with the RTL
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(VARIANT_BUILD)/eq

$(EQ_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(EQ_NETLIST) $(RTL_FILES) tools/eq.yaml.in tools/tools.mk tools/drop_ports.py,$(EQ_NETLIST) N_BANKS=$(N_BANKS))

$(EQ_DIR)/verdict.txt: $(EQ_DIR)/inputs.sha $(SYNTH_NETLIST)
	$(call eq_run,$(EQ_DIR),$(EQ_NETLIST),$(RTL_FILES),$(N_BANKS),$(SYNTH_DIR)/stages)

eq: $(EQ_DIR)/verdict.txt

# Layout through placement
# flow/flow.mk names the placed DEF and netlist (PLACED_DEF, PLACED_NETLIST)
# and the routed DEF and GDS (FINAL_DEF, FINAL_GDS), with their rules.
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

# Hand-off views, pin order and the divider-align simulation
include flow/handoff.mk

# The product's patched sources
include src.mk

# The 16-bank derivative
include sob16/sob16.mk

place early ci signoff: | flow/flow.mk

flow-inputs: $(SYNTH_NETLIST)

place: $(PLACED_DEF)

# Sign-off checks of constraints and taps before routing
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(VARIANT_BUILD)/signoff-early

early-synth: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(CONFIG) --early $(SYNTH_NETLIST) --out $(VARIANT_BUILD)/signoff-early-synth

# Testbench on the RTL
.PHONY: fourstate
fourstate: $(VARIANT_SRC)
	scripts/fourstate.sh

bench: $(VARIANT_SRC)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(VARIANT_BUILD)/signoff-bench

# Share of the edges that pass each clock gate in the workload run
.PHONY: gate-duty
gate-duty: $(VARIANT_SRC)
	scripts/gate_duty.sh

# Known misses: the cases of tests/findings (sob16/findings for the derivative), each failing on the current design
.PHONY: findings
findings: $(VARIANT_SRC)
	FINDINGS_DIR=$(FINDINGS_DIR) FINDINGS_OUT=$(VARIANT_BUILD)/tb/findings scripts/findings.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Landing checks of both designs side by side, each through placement. Each runs in a make of its own without a job server, since the
# layout flow's makefile does not build its stages in parallel; the derivative's log follows the product's.
.PHONY: ci-sob
ci:
	@mkdir -p build
	@echo "ci: the derivative's checks run beside the product's, log in build/ci-sob16.log"
	@$(MAKE) ci-sob16 > build/ci-sob16.log 2>&1 & derivative=$$!; \
	status=0; $(MAKE) ci-sob || status=1; \
	wait $$derivative || { echo "ci: the derivative's checks failed"; status=1; }; \
	echo "ci: log of the derivative's checks"; cat build/ci-sob16.log; \
	exit $$status

ci-sob: check-tools bench fourstate synth place layout-check early
	@test -n "$(PLACED_NETLIST)" || { echo "ci: flow/flow.mk names no PLACED_NETLIST"; exit 1; }
	$(PYTHON) scripts/cell_count.py $(PLACED_DEF)
	$(MAKE) eq EQ_NETLIST=$(PLACED_NETLIST) EQ_DIR=$(VARIANT_BUILD)/eq-placed

# Whole sign-off of the product, from a clean checkout to GDS: its sign-off run, the project's own checks on its
# layout and the known misses. The derivative's is 'make signoff-sob16'.
signoff: $(FINAL_DEF) $(FINAL_GDS) $(VARIANT_SRC)
	@test "$(VARIANT)" = sob || { echo "signoff: the product's release run; make signoff-sob16 runs the derivative's"; exit 1; }
	$(PYTHON) scripts/cell_count.py $(SYNTH_NETLIST)
	$(PYTHON) scripts/cell_count.py $(FINAL_DEF)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out $(VARIANT_BUILD)/signoff || status=1; \
	$(MAKE) own || status=1; \
	$(MAKE) signoff-excerpt || status=1; \
	$(MAKE) findings || status=1; \
	exit $$status

# The project's own checks on a design's layout: four-state reset, scan shift through every chain, clocks,
# cross-ratio slack, clock gates, floorplan and scan targets, divider alignment, pin order, and the hand-off views
# from its database and sign-off run
.PHONY: own
own: $(FINAL_DEF) $(FINAL_GDS) $(VARIANT_SRC)
	@status=0; \
	FOURSTATE_DIR=$(VARIANT_BUILD)/tb/fourstate scripts/fourstate.sh || status=1; \
	SCAN_DIR=$(VARIANT_BUILD)/scan scripts/scan_shift.sh $(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) clock-report slack-table gate-checks CLOCK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) layout-check-final || status=1; \
	$(MAKE) divider-align pin-order handoff || status=1; \
	exit $$status

# Short excerpt of the sign-off report, committed beside the slack table
signoff-excerpt:
	$(PYTHON) scripts/signoff_excerpt.py $(VARIANT_BUILD)/signoff/report.json $(REPORTS_DIR)/signoff.rst

clean:
	rm -rf build/*

FORCE:
