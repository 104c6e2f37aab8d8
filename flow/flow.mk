# Flow rules for the hardened levels

THREADS ?= 5
REPAIR_TIMING ?= 1
FLOW_BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_LIB := flow/lib/platform.tcl flow/lib/procs.tcl
STAGE_LIB := $(FLOW_LIB) flow/lib/stages.tcl
FLOW_PROGRESS := grep --line-buffered -E '^([a-z_]+: |FAIL|PASS|\[ERROR|Error)'

.PHONY: ci-flow check-flow-bad views-mbx_slice FORCE
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# RTL of each level, as its design description lists it
rtl_mbx_top := $(shell jq -r '.files[]' design.json)
rtl_mbx_slice := $(shell jq -r '.files[]' designs/mbx_slice.json)

# Views of the hardened slice, which the top reads from its floorplan on
slice_views := $(addprefix $(FLOW_BUILD)/mbx_slice/views/,mbx_slice.lef mbx_slice_SS.lib mbx_slice_TT.lib mbx_slice_FF.lib)
blocks_mbx_top := $(slice_views)
blocks_mbx_slice :=

# Layout of the hardened slice, which the top's GDS merges
gds_mbx_top := $(FLOW_BUILD)/mbx_slice/6_final.gds
gds_mbx_slice :=
corner_SS := slow
corner_TT := typical
corner_FF := fast

# Rewrite a stage's stamp only when the md5 of its input files or settings
# changes, so that a new checkout with new file dates rebuilds nothing. The
# recipe runs under make -n too, so that a dry run shows only real work.
define stamp
+@mkdir -p $(@D); { md5sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesize
synth-%: $(FLOW_BUILD)/%/1_synth.v ;

$(FLOW_BUILD)/%/1_synth.hash: flow/lib/synth.tcl flow/lib/platform.tcl flow/%/setup.tcl $$(rtl_$$*) FORCE
	$(call stamp)

$(FLOW_BUILD)/%/1_synth.v: $(FLOW_BUILD)/%/1_synth.hash
	@mkdir -p $(@D)/logs
	LEVEL=$* BUILD_DIR=$(FLOW_BUILD) $(YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/lib/synth.tcl

# Floorplan, with scan flops, macros, pins, taps and the power grid
floorplan-%: $(FLOW_BUILD)/%/2_floorplan.odb ;

$(FLOW_BUILD)/%/2_floorplan.hash: flow/lib/floorplan.tcl flow/%/floorplan.tcl $(FLOW_LIB) flow/%/setup.tcl constraints/%/func.sdc FORCE
	$(call stamp)

$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/1_synth.v $(FLOW_BUILD)/%/2_floorplan.hash $$(blocks_$$*)
	@mkdir -p $(@D)/logs
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/2_floorplan.log flow/lib/floorplan.tcl \
	  | { $(FLOW_PROGRESS) || true; }

# Place, timing driven, and repair
place-%: $(FLOW_BUILD)/%/3_place.odb ;

$(FLOW_BUILD)/%/3_place.hash: flow/lib/place.tcl flow/lib/scan.tcl flow/%/scan.tcl $(FLOW_LIB) flow/%/setup.tcl constraints/%/func.sdc FORCE
	$(call stamp,REPAIR_TIMING=$(REPAIR_TIMING))

$(FLOW_BUILD)/%/3_place.odb: $(FLOW_BUILD)/%/2_floorplan.odb $(FLOW_BUILD)/%/3_place.hash
	@mkdir -p $(@D)/logs
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) REPAIR_TIMING=$(REPAIR_TIMING) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/3_place.log flow/lib/place.tcl \
	  | { $(FLOW_PROGRESS) || true; }

# Build the clock trees and repair setup and hold
cts-%: $(FLOW_BUILD)/%/4_cts.odb ;

$(FLOW_BUILD)/%/4_cts.hash: flow/lib/cts.tcl $(STAGE_LIB) flow/%/clock.tcl flow/%/setup.tcl constraints/%/func.sdc FORCE
	$(call stamp)

$(FLOW_BUILD)/%/4_cts.odb: $(FLOW_BUILD)/%/3_place.odb $(FLOW_BUILD)/%/4_cts.hash
	@mkdir -p $(@D)/logs
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/4_cts.log flow/lib/cts.tcl \
	  | { $(FLOW_PROGRESS) || true; }

# Route globally, repair on the global routes, and route in detail. The
# second session ignores ROUTE_STOP, so that the rule always ends with its
# database.
route-%: $(FLOW_BUILD)/%/5_route.odb ;

$(FLOW_BUILD)/%/5_route.hash: flow/lib/route.tcl flow/lib/eco.tcl $(STAGE_LIB) flow/%/setup.tcl constraints/%/func.sdc FORCE
	$(call stamp)

$(FLOW_BUILD)/%/5_route.odb: $(FLOW_BUILD)/%/4_cts.odb $(FLOW_BUILD)/%/5_route.hash
	@mkdir -p $(@D)/logs
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) ROUTE_STOP=global \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/5_0_global_route.log flow/lib/route.tcl \
	  | { $(FLOW_PROGRESS) || true; }
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) RESUME_ROUTE=global ROUTE_STOP= \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/5_route.log flow/lib/route.tcl \
	  | { $(FLOW_PROGRESS) || true; }

# Extract the routed level in a session of its own, apply the level's ECO
# steps on those parasitics, route the nets that they changed (the global
# route, then the detailed route around the routes that the other nets
# keep), then fill, write the database, DEF, netlist and GDS, and extract
final-%: $(FLOW_BUILD)/%/6_final.gds ;

$(FLOW_BUILD)/%/6_final.hash: flow/lib/final.tcl flow/lib/eco.tcl flow/lib/route.tcl flow/lib/extract.tcl $(STAGE_LIB) \
  flow/%/eco.tcl flow/%/setup.tcl constraints/%/func.sdc FORCE
	$(call stamp)

$(FLOW_BUILD)/%/6_final.gds: $(FLOW_BUILD)/%/5_route.odb $(FLOW_BUILD)/%/6_final.hash $$(gds_$$*)
	@mkdir -p $(@D)/logs
	rm -f $(@D)/6_eco_placed.odb $(@D)/6_eco_0_global_route.odb $(@D)/6_eco_route.odb $(@D)/reports/eco_before.spef
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) SOURCE_DB=$(@D)/5_route.odb SPEF=$(@D)/reports/eco_before.spef \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/6_eco_extract.log flow/lib/extract.tcl \
	  | { $(FLOW_PROGRESS) || true; }
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) FINAL_STEP=eco \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/6_eco.log flow/lib/final.tcl \
	  | { $(FLOW_PROGRESS) || true; }
	set -o pipefail; if [ -f $(@D)/6_eco_placed.odb ]; then \
	  LEVEL=$* BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) ROUTE_ECO=1 ROUTE_STOP=global \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/6_eco_global_route.log flow/lib/route.tcl \
	    | { $(FLOW_PROGRESS) || true; } && \
	  LEVEL=$* BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) ROUTE_ECO=1 RESUME_ROUTE=global \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/6_eco_route.log flow/lib/route.tcl \
	    | { $(FLOW_PROGRESS) || true; } && \
	  test -f $(@D)/6_eco_route.odb; fi
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) FINAL_STEP=finish \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/6_final.log flow/lib/final.tcl \
	  | { $(FLOW_PROGRESS) || true; }

$(FLOW_BUILD)/%/6_final.odb: $(FLOW_BUILD)/%/6_final.gds ;

# Write the slice's abstract, one timing model and parasitics a corner, each
# in a session of its own, and the netlist, from the finished slice
views-mbx_slice: $(slice_views)

$(FLOW_BUILD)/mbx_slice/views.hash: flow/lib/views.tcl flow/lib/abstract.tcl $(STAGE_LIB) flow/mbx_slice/setup.tcl constraints/mbx_slice/func.sdc FORCE
	$(call stamp)

$(FLOW_BUILD)/mbx_slice/views/mbx_slice.lef: $(FLOW_BUILD)/mbx_slice/6_final.odb $(FLOW_BUILD)/mbx_slice/views.hash
	@mkdir -p $(FLOW_BUILD)/mbx_slice/logs
	set -o pipefail; LEVEL=mbx_slice BUILD_DIR=$(FLOW_BUILD) \
	  $(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/mbx_slice/logs/views_lef.log flow/lib/abstract.tcl \
	  | { $(FLOW_PROGRESS) || true; }

$(FLOW_BUILD)/mbx_slice/views/mbx_slice_%.lib: $(FLOW_BUILD)/mbx_slice/6_final.odb $(FLOW_BUILD)/mbx_slice/views.hash
	@mkdir -p $(FLOW_BUILD)/mbx_slice/logs
	set -o pipefail; LEVEL=mbx_slice BUILD_DIR=$(FLOW_BUILD) CORNER=$(corner_$*) \
	  $(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/mbx_slice/logs/views_$*.log flow/lib/views.tcl \
	  | { $(FLOW_PROGRESS) || true; }

# Write the slice's constraints of each mode as read on the finished slice,
# with its extracted parasitics
$(FLOW_BUILD)/mbx_slice/views/mbx_slice_%.sdc: $(FLOW_BUILD)/mbx_slice/views/mbx_slice_SS.lib flow/lib/mode_constraints.tcl constraints/mbx_slice/%.sdc
	set -o pipefail; LEVEL=mbx_slice MODE=$* BUILD_DIR=$(FLOW_BUILD) PARASITICS=$(FLOW_BUILD)/mbx_slice/views/mbx_slice_SS.spef \
	  $(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/mbx_slice/logs/views_$*_sdc.log flow/lib/mode_constraints.tcl \
	  | { $(FLOW_PROGRESS) || true; }

# Write the hand-off views of the top or of its revision B from the level's
# final database. Revision B shares the top's settings and has constraints
# of its own.
base_mbx_top_b := mbx_top
top_views = $(addprefix $(FLOW_BUILD)/$(1)/views/,mbx_top.lef mbx_top_SS.lib mbx_top_TT.lib mbx_top_FF.lib mbx_top.v \
  mbx_top.spef mbx_top_func.sdc mbx_top_shift.sdc)

views-%: $$(call top_views,$$*) ;

$(FLOW_BUILD)/%/views.hash: flow/lib/views.tcl flow/lib/abstract.tcl flow/lib/mode_constraints.tcl $(STAGE_LIB) \
  flow/$$(or $$(base_$$*),$$*)/setup.tcl constraints/%/func.sdc constraints/%/shift.sdc FORCE
	$(call stamp)

$(FLOW_BUILD)/%/views/mbx_top.lef: $(FLOW_BUILD)/%/6_final.odb $(FLOW_BUILD)/%/views.hash
	@mkdir -p $(FLOW_BUILD)/$*/logs
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) \
	  $(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/$*/logs/views_lef.log flow/lib/abstract.tcl \
	  | { $(FLOW_PROGRESS) || true; }

# Write one timing model a corner, each in a session of its own. The slow
# session extracts the SPEF that the other two read, and the typical one
# writes the netlist.
$(FLOW_BUILD)/%/views/mbx_top_SS.lib $(FLOW_BUILD)/%/views/mbx_top_TT.lib $(FLOW_BUILD)/%/views/mbx_top_FF.lib \
  $(FLOW_BUILD)/%/views/mbx_top.v $(FLOW_BUILD)/%/views/mbx_top.spef: \
  $(FLOW_BUILD)/%/6_final.odb $(FLOW_BUILD)/%/views.hash $(slice_views)
	@mkdir -p $(FLOW_BUILD)/$*/logs
	rm -f $(FLOW_BUILD)/$*/views/mbx_top.spef
	set -o pipefail; for corner in slow typical fast; do \
	  LEVEL=$* BASE_LEVEL=$(or $(base_$*),$*) BUILD_DIR=$(FLOW_BUILD) CORNER=$$corner PARASITICS=$(FLOW_BUILD)/$*/views/mbx_top.spef \
	    $(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/$*/logs/views_$$corner.log flow/lib/views.tcl \
	    | { $(FLOW_PROGRESS) || true; } || exit 1; \
	done

# Write the constraints of each mode as read on the final layout
$(FLOW_BUILD)/%/views/mbx_top_func.sdc $(FLOW_BUILD)/%/views/mbx_top_shift.sdc: $(FLOW_BUILD)/%/views/mbx_top.spef
	set -o pipefail; for mode in func shift; do \
	  LEVEL=$* BASE_LEVEL=$(or $(base_$*),$*) BUILD_DIR=$(FLOW_BUILD) MODE=$$mode PARASITICS=$< \
	    $(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/$*/logs/views_$${mode}_sdc.log flow/lib/mode_constraints.tcl \
	    | { $(FLOW_PROGRESS) || true; } || exit 1; \
	done

# Write a level's pin order from the pins of its final database
pin-order-%: $(FLOW_BUILD)/%/pin_order.csv ;

$(FLOW_BUILD)/%/pin_order.csv: $(FLOW_BUILD)/%/6_final.odb flow/lib/pin_order.tcl flow/lib/procs.tcl
	@mkdir -p $(@D)/logs
	set -o pipefail; LEVEL=$* BUILD_DIR=$(FLOW_BUILD) \
	  $(OPENROAD) -no_init -exit -log $(@D)/logs/pin_order.log flow/lib/pin_order.tcl \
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

# Show that the check fails on settings that claim another floorplan, and on
# a layout that a case damages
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

# Show that the flow's own checks stop it on a damaged copy of the slice floorplan
check-flow-bad: $(FLOW_BUILD)/mbx_slice/2_floorplan.odb flow/lib/check_damaged.tcl $(STAGE_LIB)
	@for case in tests/cases/flow_bad_*.tcl; do \
	  echo "check-flow-bad: $$case must stop the flow"; \
	  log=$(FLOW_BUILD)/mbx_slice/logs/$$(basename $$case .tcl).log; \
	  if LEVEL=mbx_slice BUILD_DIR=$(FLOW_BUILD) CASE=$$case \
	    $(OPENROAD) -no_init -exit flow/lib/check_damaged.tcl > $$log 2>&1; then \
	    tail -n 3 $$log; echo "FAIL: $$case passed the flow's checks"; exit 1; \
	  fi; \
	  if ! grep -q '^FAIL: ' $$log; then \
	    tail -n 5 $$log; echo "FAIL: $$case stopped without the flow's message"; exit 1; \
	  fi; \
	  grep -m 3 -E '^(FAIL|supply|Warning: There)' $$log; \
	  echo "check-flow-bad: $$case stopped the flow as expected"; \
	done

# Check the constraints and taps of a placed level before routing
early-%: $(FLOW_BUILD)/%/3_place.odb
	$(SIGNOFF) run signoff/$*.toml --early $< --out $(FLOW_BUILD)/signoff_early_$*

# Continuous integration: the slice through global placement and its checks.
# Timing repair is left to the full placement run, to keep the landing checks short.
ci-flow: REPAIR_TIMING = 0
ci-flow: place-mbx_slice check-floorplan-mbx_slice check-floorplan-bad
