# ============================================================================
# Makefile : build and check the Murphi models
# ============================================================================

HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD   := $(abspath $(HERE)/../build/model)
MODELS  := protocol pipeline

RUMUR   := rumur
RFLAGS  := --threads 2 --deadlock-detection stuttering --colour off
CC      := cc
CFLAGS  := -std=c11 -O2 -mcx16
LIBS    := -lpthread
LIMIT   := 300

# Variants with one adopted rule cleared, each expected to fail
PROTOCOL_RULES := LOCK_COMPLETING HOLD_TO_EGRESS VICTIM_RESERVE CREDIT_AFTER_REQ
PIPELINE_RULES := LOCK_COMPLETING VICTIM_RESERVE ENGINE_RMW SPLIT_HOLD

.PHONY: all run findings clean
.SECONDARY:

all: run

run: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

# Build
$(BUILD)/%.c: $(HERE)/%.m | $(BUILD)
	$(RUMUR) $(RFLAGS) --output $@ $<

$(BUILD)/variant/%.c: $(BUILD)/variant/%.m
	$(RUMUR) $(RFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LIBS)

$(BUILD):
	mkdir -p $@

# Check, failing on a violation, a deadlock or a time-out
$(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	@echo "checking $*"
	@start=$$(date +%s); status=0; \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	grep -v '^[[:space:]]*thread [0-9]*:' $(BUILD)/$*.log | tail -n 20; \
	echo "$* took $$((end - start)) s, exit status $$status"; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAILED"; exit 1; fi; \
	touch $@

# Findings: each variant must fail with the counterexample in the README
findings: $(foreach r,$(PROTOCOL_RULES),$(BUILD)/variant/protocol-$(r).result) \
          $(foreach r,$(PIPELINE_RULES),$(BUILD)/variant/pipeline-$(r).result)
	@cat $^

$(BUILD)/variant/%.m: | $(BUILD)
	@mkdir -p $(dir $@)
	@model=$$(echo $* | cut -d- -f1); rule=$$(echo $* | cut -d- -f2); \
	sed "s/^\(  $$rule *:\) true;/\1 false;/" $(HERE)/$$model.m > $@; \
	grep -q "^  $$rule *: false;" $@ || { echo "no switch $$rule in $$model.m"; exit 1; }

$(BUILD)/variant/%.result: $(BUILD)/variant/%
	@status=0; timeout $(LIMIT) $< > $(BUILD)/variant/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -v '^[[:space:]]*thread [0-9]*:' $(BUILD)/variant/$*.log \
	  | grep -E 'failed|violated|deadlock|No error found|State Space Explored' | head -n 2 | tr '\n' ' '); \
	if [ $$status -eq 124 ]; then summary="time-out after $(LIMIT) s"; fi; \
	echo "$*: exit $$status, $$summary" > $@

clean:
	rm -rf $(BUILD)
