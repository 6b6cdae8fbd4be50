# Murphi models of the check lane, checked with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(MODEL_DIR)/../build/model
THREADS ?= 2
TIME_LIMIT ?= 300

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: model model-e2e model-pipeline model-broken model-e2e-overrange clean

model: model-e2e model-e2e-overrange model-pipeline model-broken

# Generate and compile
$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $(MODEL_DIR)/%.m | $(BUILD)
	cp $< $@

$(BUILD)/lane_pipeline_bypass%.m: $(MODEL_DIR)/lane_pipeline.m | $(BUILD)
	sed 's/^  BYPASS_WRITES : 4;/  BYPASS_WRITES : $*;/' $< > $@
	grep -q '^  BYPASS_WRITES : $*;' $@

$(BUILD)/e2e_messages_overrange.m: $(MODEL_DIR)/e2e_messages.m | $(BUILD)
	sed 's/^  OVERRANGE_SENDER : false;/  OVERRANGE_SENDER : true;/' $< > $@
	grep -q '^  OVERRANGE_SENDER : true;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run a checker, keep its log and print it without the progress lines.
# Arguments: checker, exit status wanted, message wanted in the log.
define run_checker
timeout $(TIME_LIMIT) $(1) > $(1).log 2>&1; status=$$?; \
grep -v 'states explored in' $(1).log; \
if [ $$status -eq 124 ]; then echo "$(1): stopped after $(TIME_LIMIT) s"; exit 1; fi; \
if [ $$status -ne $(2) ]; then echo "$(1): exit status $$status, expected $(2)"; exit 1; fi; \
grep -q '$(3)' $(1).log || { echo "$(1): log lacks '$(3)'"; exit 1; }
endef

# Models that must pass
model-e2e: $(BUILD)/e2e_messages.checker
	@$(call run_checker,$<,0,No error found)

model-pipeline: $(BUILD)/lane_pipeline.checker
	@$(call run_checker,$<,0,No error found)

# A bypass that misses the older writes must be caught. The four-write version is the only
# one that passes, so these runs pass only when the checker reports the fault. Three writes
# is the bypass from before the far-side write stage, which misses the write on the read's edge.
model-broken: $(BUILD)/lane_pipeline_bypass1.checker $(BUILD)/lane_pipeline_bypass2.checker \
              $(BUILD)/lane_pipeline_bypass3.checker
	@$(call run_checker,$(word 1,$^),1,K state differs from the ghost\|K used an undefined state read)
	@$(call run_checker,$(word 2,$^),1,K state differs from the ghost\|K used an undefined state read)
	@$(call run_checker,$(word 3,$^),1,K used an undefined state read)

# A faulty sender that puts a counter above the maximum into a good PDU: the rule that such a
# counter fails in every state must keep the stored counter within the maximum.
model-e2e-overrange: $(BUILD)/e2e_messages_overrange.checker
	@$(call run_checker,$<,0,No error found)

clean:
	rm -rf $(BUILD)
