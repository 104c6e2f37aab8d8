# Shiner-MBX build

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
OUT ?= build/ci

.DEFAULT_GOAL := all

include flow/flow.mk

.PHONY: all ci early-top model

all: place-mbx_top

# Run the landing checks
ci: REPAIR_TIMING = 0
ci: function-mbx_top function-mbx_slice ci-flow early-mbx_slice early-top

# Check the lock, design description, bench and mutants of a level
function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only lock,design,bench,mutants --out $(OUT)/function_$*

# Check the top's constraints on its synthesized netlist
early-top: $(FLOW_BUILD)/mbx_top/1_synth.v
	$(SIGNOFF) run signoff/mbx_top.toml --early $< --out $(FLOW_BUILD)/signoff_early_mbx_top

# Run the protocol models, outside CI
model:
	$(MAKE) -C model BUILD=$(abspath build/model)
