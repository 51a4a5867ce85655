# The product's sources: release 1.2's RTL, testbench and directed cases, with the OVERFLOW change of release 1.3
# (eco/) and the repairs of releases 1.5 and 1.6 (repair/), applied as patches to a copy in build/src. The derivative's copy
# (sob16/sob16.mk) takes the same patches and its own after them.

SRC_DIR     := build/src
SRC_PATCHES := eco/overflow_rtl.patch eco/overflow_tests.patch repair/rtl.patch repair/tests.patch repair/ready_rtl.patch repair/ready_tests.patch repair/rows_rtl.patch repair/rows_tests.patch
SRC_SOURCES  = $(sort $(wildcard rtl/*.sv rtl/files.f tb/*.sv tests/cases/*.txt))

.PHONY: src

$(SRC_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(SRC_SOURCES) $(SRC_PATCHES),)

$(SRC_DIR)/patched: $(SRC_DIR)/inputs.sha
	rm -rf $(SRC_DIR)/rtl $(SRC_DIR)/tb $(SRC_DIR)/tests $@
	mkdir -p $(SRC_DIR)/tests
	cp -r rtl tb $(SRC_DIR)/
	cp -r tests/cases $(SRC_DIR)/tests/
	@for patch in $(SRC_PATCHES); do \
	  echo "src: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(SRC_DIR) < $$patch || exit 1; \
	done
	@test -z "$$(find $(SRC_DIR) -name '*.rej' -o -name '*.orig')" || { echo "src: a patch left rejects"; exit 1; }
	echo "$(SRC_PATCHES)" > $@

src: $(SRC_DIR)/patched
