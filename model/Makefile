# Protocol models

BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 2
TIME_LIMIT := 300

# Model runs: name, source, constant settings, deadlock check
RUNS := ring_plain ring_core ring_qtr token_engine token_engine_record

ring_plain_SOURCE := ring.m
ring_plain_SET := CORE_RESET=false QTR_RESET=false
ring_plain_DEADLOCK := stuck

ring_core_SOURCE := ring.m
ring_core_SET := CORE_RESET=true QTR_RESET=false
ring_core_DEADLOCK := stuck

ring_qtr_SOURCE := ring.m
ring_qtr_SET := CORE_RESET=false QTR_RESET=true
ring_qtr_DEADLOCK := stuck

token_engine_SOURCE := token_engine.m
token_engine_SET := COUNT_RECORD=false
token_engine_DEADLOCK := stuttering

token_engine_record_SOURCE := token_engine.m
token_engine_record_SET := FAST_READ=false
token_engine_record_DEADLOCK := stuttering

# Rules as they stood before the models. Each run must find its error.
FAULTS := ring_lost_zero ring_lost_fixed ring_group_after_token ring_lost_unannounced \
          token_engine_slot_epoch token_engine_entry_epoch token_engine_own_reuse \
          token_engine_late_group token_engine_chain_stall \
          token_engine_fast_unknown token_engine_record_any token_engine_partial_twice

ring_lost_zero_SOURCE := ring.m
ring_lost_zero_SET := CORE_RESET=true QTR_RESET=false VARIANT=1
ring_lost_zero_DEADLOCK := stuck

ring_lost_fixed_SOURCE := ring.m
ring_lost_fixed_SET := CORE_RESET=true QTR_RESET=false VARIANT=2
ring_lost_fixed_DEADLOCK := stuck

ring_group_after_token_SOURCE := ring.m
ring_group_after_token_SET := CORE_RESET=false QTR_RESET=false VARIANT=3
ring_group_after_token_DEADLOCK := stuck

ring_lost_unannounced_SOURCE := ring.m
ring_lost_unannounced_SET := CORE_RESET=true QTR_RESET=false VARIANT=4
ring_lost_unannounced_DEADLOCK := stuck

token_engine_slot_epoch_SOURCE := token_engine.m
token_engine_slot_epoch_SET := COUNT_RECORD=false VARIANT=1
token_engine_slot_epoch_DEADLOCK := stuttering

token_engine_entry_epoch_SOURCE := token_engine.m
token_engine_entry_epoch_SET := COUNT_RECORD=false VARIANT=2
token_engine_entry_epoch_DEADLOCK := stuttering

token_engine_own_reuse_SOURCE := token_engine.m
token_engine_own_reuse_SET := COUNT_RECORD=false VARIANT=3
token_engine_own_reuse_DEADLOCK := stuttering

token_engine_late_group_SOURCE := token_engine.m
token_engine_late_group_SET := COUNT_RECORD=false VARIANT=4
token_engine_late_group_DEADLOCK := stuttering

token_engine_chain_stall_SOURCE := token_engine.m
token_engine_chain_stall_SET := COUNT_RECORD=false VARIANT=5
token_engine_chain_stall_DEADLOCK := stuttering

token_engine_fast_unknown_SOURCE := token_engine.m
token_engine_fast_unknown_SET := COUNT_RECORD=false VARIANT=6
token_engine_fast_unknown_DEADLOCK := stuttering

token_engine_record_any_SOURCE := token_engine.m
token_engine_record_any_SET := FAST_READ=false VARIANT=7
token_engine_record_any_DEADLOCK := stuttering

token_engine_partial_twice_SOURCE := token_engine.m
token_engine_partial_twice_SET := COUNT_RECORD=false VARIANT=8
token_engine_partial_twice_DEADLOCK := stuttering

.PHONY: all runs faults check-tools clean $(RUNS) $(FAULTS)

all: $(RUNS) $(FAULTS)
	@echo "model: all $(words $(RUNS)) runs passed and all $(words $(FAULTS)) fault runs found their error"

runs: $(RUNS)
	@echo "model: all $(words $(RUNS)) runs passed"

faults: $(FAULTS)
	@echo "model: all $(words $(FAULTS)) fault runs found their error"

check-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(BUILD)

# Write the run's copy of the model with its constants set
define configure
	@echo "model: $(1): $($(1)_SOURCE) $(if $($(1)_SET),with $($(1)_SET),as written)"
	@cp $($(1)_SOURCE) $(BUILD)/$(1).m
	@for setting in $($(1)_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(BUILD)/$(1).m || { echo "model: $(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --threads $(THREADS) --pack-state off \
	  --deadlock-detection $($(1)_DEADLOCK) \
	  --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "model: $(1): checking, at most $(TIME_LIMIT) s"
endef

$(RUNS): check-tools
	$(call configure,$@)
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(BUILD)/$@.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $@: FAIL, stopped after $(TIME_LIMIT) s (cut the model down)"; exit 1; \
	elif [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log && [ -n "$$states" ]; then \
	  echo "model: $@: PASS, $$states"; \
	else \
	  echo "model: $@: FAIL (exit $$status), $${states:-no state count}"; \
	  grep -A 2 'error trace for' $(BUILD)/$@.log | tail -n 1; \
	  echo "model: $@: trace in $(BUILD)/$@.log"; exit 1; \
	fi

$(FAULTS): check-tools
	$(call configure,$@)
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	error=$$(grep -A 2 'error trace for' $(BUILD)/$@.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$error" ]; then \
	  echo "model: $@: found, $$error"; \
	else \
	  echo "model: $@: MISSED, the run found no error (exit $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
