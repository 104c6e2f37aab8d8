# Revision B: the interface ECO on revision A's routed top

.PHONY: final-mbx_top_b check-eco-size check-eco-size-bad check-eco-budgets check-eco-budgets-bad scan-shift-mbx_top_b signoff-mbx_top_b

eco_b_modes := func shift

# Apply the ECO to revision A's routed top, route the changed nets, fill, and
# write revision B's database, DEF, netlist, GDS and constraints, then count
# what it changed
final-mbx_top_b: $(FLOW_BUILD)/mbx_top_b/6_final.gds $(eco_b_modes:%=$(FLOW_BUILD)/mbx_top_b/6_final_%.sdc) check-eco-size

$(FLOW_BUILD)/mbx_top_b/6_final.hash: flow/lib/eco_b.tcl flow/lib/eco.tcl flow/lib/extract.tcl $(STAGE_LIB) flow/mbx_top_b/eco.tcl flow/mbx_top_b/setup.tcl \
  flow/mbx_top/setup.tcl constraints/mbx_top_b/func.sdc constraints/mbx_top/func.sdc FORCE
	$(call stamp)

$(FLOW_BUILD)/mbx_top_b/6_final.gds: $(FLOW_BUILD)/mbx_top/6_final.odb $(FLOW_BUILD)/mbx_top_b/6_final.hash $(gds_mbx_top)
	@mkdir -p $(@D)/logs
	rm -f $(@D)/reports/eco_before.spef
	set -o pipefail; LEVEL=mbx_top_b BUILD_DIR=$(FLOW_BUILD) SOURCE_DB=$< SPEF=$(@D)/reports/eco_before.spef \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/6_eco_extract.log flow/lib/extract.tcl \
	  | { $(FLOW_PROGRESS) || true; }
	rm -f $(@D)/6_0_eco_global_route.odb
	set -o pipefail; LEVEL=mbx_top_b BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) ECO_STOP=global \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/6_eco.log flow/lib/eco_b.tcl \
	  | { $(FLOW_PROGRESS) || true; }
	test -f $(@D)/6_0_eco_global_route.odb
	set -o pipefail; LEVEL=mbx_top_b BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) RESUME_ECO=detail \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(@D)/logs/6_final.log flow/lib/eco_b.tcl \
	  | { $(FLOW_PROGRESS) || true; }

# Write the constraints of each mode as read on revision B's final layout,
# with the parasitics that the ECO extracted. The script writes them among
# the views, from where they are copied.
$(FLOW_BUILD)/mbx_top_b/6_final_%.sdc: $(FLOW_BUILD)/mbx_top_b/6_final.gds flow/lib/mode_constraints.tcl \
  constraints/mbx_top_b/%.sdc constraints/mbx_top/%.sdc
	set -o pipefail; LEVEL=mbx_top_b BASE_LEVEL=mbx_top BUILD_DIR=$(FLOW_BUILD) MODE=$* \
	  PARASITICS=$(FLOW_BUILD)/mbx_top_b/reports/eco_after.spef \
	  $(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/mbx_top_b/logs/6_final_$*_sdc.log flow/lib/mode_constraints.tcl \
	  | { $(FLOW_PROGRESS) || true; }
	cp $(FLOW_BUILD)/mbx_top_b/views/mbx_top_$*.sdc $@

# Count the cells that the ECO added, removed, moved or resized against the
# limit of 10% of revision A's synthesized cells
check-eco-size: $(FLOW_BUILD)/mbx_top_b/6_final.gds scripts/check_eco_size.tcl
	tclsh scripts/check_eco_size.tcl -before $(FLOW_BUILD)/mbx_top/6_final.def -after $(FLOW_BUILD)/mbx_top_b/6_final.def \
	  -synth $(FLOW_BUILD)/mbx_top/1_synth.v -report $(FLOW_BUILD)/mbx_top_b/reports/eco_size.txt

# Show that the count fails on a case that changes 3 of 21 cells
bad_eco_size := tclsh scripts/check_eco_size.tcl -before tests/cases/eco_size_before.def \
  -after tests/cases/eco_size_after.def -synth tests/cases/eco_size_synth.v

check-eco-size-bad:
	$(call expect_failure,check_eco_size_too_many,$(bad_eco_size),^check_eco_size: FAIL.*3 of 21 cells changed)

# Check revision B's ingress and dequeue budgets in its constraints as read
# on the final layout, which the sign-off tool holds to revision A's
check-eco-budgets: $(FLOW_BUILD)/mbx_top_b/6_final_func.sdc scripts/check_eco_budgets.tcl
	tclsh scripts/check_eco_budgets.tcl -sdc $<

# Show that the budget check fails where one port keeps revision A's budget
check-eco-budgets-bad:
	$(call expect_failure,eco_budgets_low,tclsh scripts/check_eco_budgets.tcl -sdc tests/cases/eco_budgets_low.sdc,^check_eco_budgets: FAIL.*1 not at 500)

# Shift a pattern through every scan chain of revision B's netlist. The ECO
# moves flops and rebuffers their routes but keeps each chain's order, so
# revision A's chain description serves.
scan-shift-mbx_top_b: $(FLOW_BUILD)/mbx_top_b/6_final.gds $(FLOW_BUILD)/mbx_slice/6_final.gds scripts/scan_shift.tcl scripts/scan_shift_tb.sv
	tclsh scripts/scan_shift.tcl mbx_top -build $(FLOW_BUILD) -netlist $(FLOW_BUILD)/mbx_top_b/6_final.v \
	  -chains $(FLOW_BUILD)/mbx_top_b/reports/scan_chains.json -work $(FLOW_BUILD)/mbx_top_b/scan_shift

# Run revision B's full sign-off
signoff-mbx_top_b: $(FLOW_BUILD)/mbx_top_b/6_final.gds
	$(SIGNOFF) run signoff/mbx_top_b.toml -j $(THREADS)
