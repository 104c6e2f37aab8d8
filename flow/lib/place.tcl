# Placement stage

set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
file mkdir $out/reports
source flow/lib/platform.tcl
source flow/lib/procs.tcl
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# Read the floorplan
load_kit slow $place_vts $macro_masters
read_db $out/2_floorplan.odb

# Keep the cells that the constraints name by instance as they are, so that
# no repair clones or resizes them (the flag stays in the database)
mark_dont_touch 1
read_constraints [dict get $constraint_files func]
set_routing $min_routing_layer $max_routing_layer
check_constrained

# Place globally
set_dont_use $dont_use_cells
progress place "start global placement"
set timing_weights [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$timing_weights -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Report the placement before repair, which a check-only run skips to save a
# full timing update
if {$::env(REPAIR_TIMING)} {
  report_stage 3_global_place
}

# Repair slew, capacitance and fanout
progress place "start design repair"
repair_design {*}[expr {[info exists repair_max_wire_length] ? [list -max_wire_length $repair_max_wire_length] : {}}]
progress place "start legalization"
if {[info exists legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
} else {
  detailed_placement
}
estimate_parasitics -placement

# Stitch the scan chains and legalize the lockup latches. The chains go in
# ahead of the setup repair, since each flop's next scan input loads its
# output: stitched after the repair, they took the slice from -141.4 to
# -226.2 ps (run S19a).
source flow/lib/scan.tcl
source flow/$level/scan.tcl
stitch_scan_chains
detailed_placement -max_displacement 20
estimate_parasitics -placement

# Repair setup, unless the run only checks the placement. The repair stops
# on its own well short of what a second call reaches from the new parasitics
# (slice: -150.5 ps after one call, -40.5 ps after two, run S19), so it is
# called again while it still misses, up to the level's count.
if {$::env(REPAIR_TIMING)} {
  for {set pass 1} {$pass <= $repair_passes} {incr pass} {
    if {$pass > 1} {
      estimate_parasitics -placement
      if {[sta::worst_slack -max] >= 0} {
        break
      }
    }
    progress place "start timing repair $pass"
    repair_timing -setup -repair_tns $repair_tns_percent -max_iterations $repair_max_iterations
    progress place "timing repair $pass done"
  }
  detailed_placement
}
global_connect
check_placement -verbose
estimate_parasitics -placement
progress place "start checks"

# Check the placed design
check_macros
check_supplies {VDD VSS}
check_constrained
report_stage 3_place

# Write the database and the DEF
write_db $out/3_place.odb
write_def $out/3_place.def
puts "place: wrote $out/3_place.odb and $out/3_place.def"
