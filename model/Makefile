# Protocol models

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16
TIMEOUT = 300

.PHONY: all model faults clean
.SECONDARY:

all: model

model: $(BUILD)/message-1.pass $(BUILD)/message-2.pass $(BUILD)/message-3.pass $(BUILD)/admission.pass

faults: $(BUILD)/message-1-fault-1.fail $(BUILD)/message-3-fault-2.fail \
        $(BUILD)/admission-fault-1.fail $(BUILD)/admission-fault-2.fail $(BUILD)/admission-fault-3.fail

$(BUILD):
	mkdir -p $(BUILD)

# Set the TASK and FAULT constants of a model copy
$(BUILD)/message-%.m: message.m | $(BUILD)
	sed -e 's/^  TASK : 1;/  TASK : $(word 1,$(subst -fault-, ,$*));/' \
	    -e 's/^  FAULT : 0;/  FAULT : $(or $(word 2,$(subst -fault-, ,$*)),0);/' $< > $@

$(BUILD)/admission.m: admission.m | $(BUILD)
	cp $< $@

$(BUILD)/admission-fault-%.m: admission.m | $(BUILD)
	sed -e 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	@echo "model: generating verifier for $*"
	$(RUMUR) --quiet --threads 1 --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run a model that must pass
$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "model: checking $*"
	@rm -f $@
	@if timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 && grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1; \
	  echo "model: $* passed"; touch $@; \
	else \
	  tail -n 20 $(BUILD)/$*.log; echo "model: $* FAILED, see $(BUILD)/$*.log"; exit 1; \
	fi

# Run a mutated model that must fail with a counterexample
$(BUILD)/%.fail: $(BUILD)/%.bin
	@echo "model: checking that $* fails"
	@rm -f $@
	@timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "error trace for the error" $(BUILD)/$*.log; then \
	  grep -A2 "error trace for the error" $(BUILD)/$*.log | tail -1; \
	  echo "model: $* failed as expected"; touch $@; \
	else \
	  echo "model: $* did not give a counterexample (exit $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
