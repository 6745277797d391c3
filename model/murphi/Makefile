BUILD ?= ../../build/murphi
MODELS := messages pipeline

# generated verifiers take no options, so threads are fixed here
RUMUR_FLAGS := --threads 4 --colour off
TIME_LIMIT := 300

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run fails on an error, on a liveness violation and on the time limit
$(MODELS): %: $(BUILD)/%
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A2 "error trace for the error" $(BUILD)/$*.log | sed "s/^[[:space:]]*/$*: /"; \
	  echo "$*: failed, trace in $(BUILD)/$*.log"; exit 1; fi; \
	grep -E "states, [0-9]+ rules fired" $(BUILD)/$*.log | sed "s/^[[:space:]]*/$*: no error, /"

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
