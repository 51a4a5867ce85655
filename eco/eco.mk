# Release 1.3 ECO: the OVERFLOW register on the routed design of release 1.2

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/overflow_rtl.patch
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
