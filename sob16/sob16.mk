# sob16: the 16-bank derivative of the product
#
# Its sources are the product's, the RTL and bench of release 1.2 with the OVERFLOW patches and the repairs, at
# sixteen banks. Any target of the Makefile builds the derivative with VARIANT=sob16 (synth, place, early, bench, cts,
# grt, route, final, gds, clock-report and the rest); its results go to build/sob16.

SOB16_SRC     := build/sob16/src
SOB16_PATCHES := eco/overflow_rtl.patch eco/overflow_tests.patch repair/rtl.patch repair/tests.patch repair/ready_rtl.patch repair/ready_tests.patch repair/rows_rtl.patch repair/rows_tests.patch sob16/n_banks.patch sob16/bench.patch sob16/cases.patch
SOB16_SOURCES  = $(sort $(wildcard rtl/*.sv rtl/files.f tb/*.sv tests/cases/*.txt))

.PHONY: sob16-src signoff-sob16 sob16-signoff sob16-own sob16-bench sob16-ci ci-sob16

# Patched copy of the sources
$(SOB16_SRC)/inputs.sha: FORCE
	$(call content_stamp,$@,$(SOB16_SOURCES) $(SOB16_PATCHES),)

$(SOB16_SRC)/patched: $(SOB16_SRC)/inputs.sha
	rm -rf $(SOB16_SRC)/rtl $(SOB16_SRC)/tb $(SOB16_SRC)/tests $@
	mkdir -p $(SOB16_SRC)/tests
	cp -r rtl tb $(SOB16_SRC)/
	cp -r tests/cases $(SOB16_SRC)/tests/
	@for patch in $(SOB16_PATCHES); do \
	  echo "sob16: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(SOB16_SRC) < $$patch || exit 1; \
	done
	@test -z "$$(find $(SOB16_SRC) -name '*.rej' -o -name '*.orig')" || { echo "sob16: a patch left rejects"; exit 1; }
	echo "$(SOB16_PATCHES)" > $@

sob16-src: $(SOB16_SRC)/patched

# Whole sign-off of the derivative, from a clean checkout to GDS: its sign-off run and the project's own checks on
# its layout. The product's release run stays 'make signoff'.
signoff-sob16:
	$(MAKE) VARIANT=sob16 sob16-signoff

sob16_guard = @test "$(VARIANT)" = sob16 || { echo "$@: run with VARIANT=sob16, or make signoff-sob16"; exit 1; }

sob16-signoff: $(FINAL_DEF) $(FINAL_GDS) $(SOB16_SRC)/patched
	$(sob16_guard)
	$(PYTHON) scripts/cell_count.py $(SYNTH_NETLIST)
	$(PYTHON) scripts/cell_count.py $(FINAL_DEF)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out $(VARIANT_BUILD)/signoff || status=1; \
	$(MAKE) sob16-own || status=1; \
	$(PYTHON) scripts/signoff_excerpt.py $(VARIANT_BUILD)/signoff/report.json $(REPORTS_DIR)/signoff.rst || status=1; \
	$(MAKE) findings || status=1; \
	exit $$status

# The project's own checks on the derivative's layout ('make own' in the Makefile)
sob16-own: $(FINAL_DEF) $(FINAL_GDS) $(SOB16_SRC)/patched
	$(sob16_guard)
	$(MAKE) own

# Testbench of the derivative, and its landing checks through global placement
sob16-bench: $(SOB16_SRC)/patched
	$(sob16_guard)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(VARIANT_BUILD)/signoff-bench

sob16-ci: $(SOB16_SRC)/patched
	$(sob16_guard)
	$(MAKE) sob16-bench synth place layout-check early

ci-sob16:
	$(MAKE) VARIANT=sob16 sob16-ci
