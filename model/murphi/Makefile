ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

MODELS := cpb_messages cpb_ledger_pipe

.PHONY: all $(MODELS) clean
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# a run passes only when the verifier exits 0, inside the time limit, and reports no error
$(MODELS): %: $(BUILD)/%
	@echo "running $* (limit $(TIME_LIMIT) s)"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v "states explored in\|further liveness constraints" $(BUILD)/$*.log | tail -25; \
	if [ $$status -eq 124 ]; then echo "FAIL $*: no result within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then echo "FAIL $*"; exit 1; fi; \
	echo "PASS $*"

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
