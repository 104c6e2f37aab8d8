# Flow rules for the hardened levels

THREADS ?= 5
REPAIR_TIMING ?= 1
FLOW_BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_LIB := flow/lib/platform.tcl flow/lib/procs.tcl
FLOW_PROGRESS := grep --line-buffered -E '^([a-z_]+: |FAIL|PASS|\[ERROR|Error)'

.PHONY: ci-flow
.SECONDARY:

# Synthesize
synth-%: $(FLOW_BUILD)/%/1_synth.v ;

$(FLOW_BUILD)/%/1_synth.v: flow/lib/synth.tcl flow/lib/platform.tcl flow/%/setup.tcl $(wildcard rtl/*.sv)
	@mkdir -p $(@D)/logs
	LEVEL=$* BUILD_DIR=$(FLOW_BUILD) $(YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/lib/synth.tcl

# Floorplan, with scan flops, macros, pins, taps and the power grid
floorplan-%: $(FLOW_BUILD)/%/2_floorplan.odb ;

$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/1_synth.v flow/lib/floorplan.tcl flow/%/floorplan.tcl $(FLOW_LIB) flow/%/setup.tcl constraints/%/func.sdc
	@mkdir -p $(@D)/logs
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/2_floorplan.log flow/lib/floorplan.tcl \
	  | { $(FLOW_PROGRESS) || true; }

# Place, timing driven, and repair
place-%: $(FLOW_BUILD)/%/3_place.odb ;

$(FLOW_BUILD)/%/3_place.odb: $(FLOW_BUILD)/%/2_floorplan.odb flow/lib/place.tcl $(FLOW_LIB) flow/%/setup.tcl constraints/%/func.sdc
	@mkdir -p $(@D)/logs
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) REPAIR_TIMING=$(REPAIR_TIMING) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/3_place.log flow/lib/place.tcl \
	  | { $(FLOW_PROGRESS) || true; }

# Draw the placed level for the documents
image-%: $(FLOW_BUILD)/%/3_place.odb flow/lib/image.tcl
	@mkdir -p doc/images
	LEVEL=$* BUILD_DIR=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/lib/image.tcl | { $(FLOW_PROGRESS) || true; }

# Hold the placed design to the floorplan and scan targets
check-floorplan-%: $(FLOW_BUILD)/%/3_place.odb scripts/check_floorplan.tcl
	LEVEL=$* BUILD_DIR=$(FLOW_BUILD) SETTINGS=flow/$*/setup.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Show that the check fails on settings that claim another floorplan
check-floorplan-bad: $(FLOW_BUILD)/mbx_slice/3_place.odb scripts/check_floorplan.tcl
	@for case in tests/cases/floorplan_*.tcl; do \
	  echo "check-floorplan-bad: $$case must fail"; \
	  LEVEL=mbx_slice BUILD_DIR=$(FLOW_BUILD) SETTINGS=$$case \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/mbx_slice/logs/check_bad.log 2>&1; \
	  grep -E 'check_floorplan: .*FAIL' $(FLOW_BUILD)/mbx_slice/logs/check_bad.log; \
	  if ! grep -q 'check_floorplan: FAIL, ' $(FLOW_BUILD)/mbx_slice/logs/check_bad.log; then \
	    echo "FAIL: $$case did not fail the floorplan check"; exit 1; \
	  fi; \
	  echo "check-floorplan-bad: $$case failed as expected"; \
	done

# Check the constraints and taps of a placed level before routing
early-%: $(FLOW_BUILD)/%/3_place.odb
	$(SIGNOFF) run signoff/$*.toml --early $< --out $(FLOW_BUILD)/signoff_early_$*

# Continuous integration: the slice through global placement and its checks.
# Timing repair is left to the full placement run, to keep the landing checks short.
ci-flow: REPAIR_TIMING = 0
ci-flow: place-mbx_slice check-floorplan-mbx_slice check-floorplan-bad
