# Routing stage

set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
file mkdir $out/reports
source flow/lib/platform.tcl
source flow/lib/procs.tcl
source flow/lib/stages.tcl
source flow/lib/eco.tcl
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# RESUME_ROUTE starts the stage from a database that an earlier run kept:
# "global" from the first global route, to repair again, and "detail" from
# the repaired one, to route in detail again. ROUTE_ECO=1 routes the nets
# that the final stage's ECO left without wires, with its own database and
# report names.
set resume [expr {[info exists ::env(RESUME_ROUTE)] ? $::env(RESUME_ROUTE) : ""}]
set eco_route [expr {[info exists ::env(ROUTE_ECO)] && $::env(ROUTE_ECO)}]
set changed_only [expr {$eco_route && $eco_keep_routes}]
if {$eco_route} {
  set stage 6_eco
  set first 6_eco_placed
} else {
  set stage 5
  set first 4_cts
}
set start [dict get [list "" $first global ${stage}_0_global_route detail ${stage}_1_global_route] $resume]
open_stage {slow fast} $out/$start.odb 1
set_propagated_clock [all_clocks]

# Route globally up to the layer above the top routing layer where the level
# names one, and give that layer no room. The global router blocks the top
# routing layer over a macro wherever the macro obstructs the layer below,
# so a top whose blocks end on M6 loses all of M7 over them. Detailed
# routing keeps to the level's layers.
if {[info exists global_route_top_layer]} {
  set_routing_layers -signal $min_routing_layer-$global_route_top_layer \
    -clock $min_clock_routing_layer-$global_route_top_layer
  set_global_routing_layer_adjustment $global_route_top_layer 1.0
}
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
progress route "design read from $out/$start.odb"

# Favour the nets with the worst slack where the level asks for it, on every
# global route of the stage. The router drops the resistance-aware mode on
# any call that does not name it, the incremental ones too.
set critical [expr {[info exists global_route_critical_percent] ?
  [list -critical_nets_percentage $global_route_critical_percent -resistance_aware] : {}}]

# Route globally. Overflow that the rounds leave goes to the detailed
# router, and the congestion report lists where it lies.
if {$resume eq ""} {
  # Take the tree's non-default rules off the clock nets where the level
  # asks for it. Against overflow the global router drops a rule net by net
  # (GRT-0273) and routes the whole design again each time.
  if {[info exists route_clock_ndr] && !$route_clock_ndr} {
    set ruled 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
      }
    }
    progress route "non-default rules taken off $ruled clock nets"
  }
  pin_access
  global_route -congestion_report_file $out/reports/${stage}_congestion.rpt -congestion_iterations $global_route_rounds \
    -allow_congestion -verbose {*}$critical
  progress route "global route done"
  write_db $out/${stage}_0_global_route.odb
}

# End the session after the global route where ROUTE_STOP asks for it
# ("global"; "repaired" ends it after the repairs on the global routes), and
# repair in a new session from the database. In the session that routed,
# the slew repair on the slice's routes had not ended its first pass after
# 30 minutes, and from the database it took 85 seconds (run S24).
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  exit
}

# Repair on the global routes, then reroute what the repairs moved. The
# repairs run inside an incremental global route, since cells that they add
# have no routes until it ends. Inside it the global-route estimate is
# refused (EST-0005), so the bulk hold repair there reads placement
# parasitics. An ECO route of the changed nets alone repairs nothing here:
# the global-route estimate would stand for the detailed routes that the
# unchanged nets keep, and the ECO's steps ran on their extracted
# parasitics.
if {$resume ne "detail" && !$changed_only} {
  estimate_parasitics -global_routing
  report_timing_stage ${stage}_global_route
  if {$route_repair_design} {
    global_route -start_incremental {*}$critical
    repair_design {*}[expr {[info exists repair_max_wire_length] ? [list -max_wire_length $repair_max_wire_length] : {}}]
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion_repair_design.rpt -allow_congestion {*}$critical
    estimate_parasitics -global_routing
    progress route "design repaired"
  } else {
    progress route "design repair on the global routes left out"
  }
  global_route -start_incremental {*}$critical
  if {$route_repair_setup} {
    repair_timing -setup -repair_tns $tree_repair_tns_percent -max_iterations $tree_repair_max_iterations
  }
  if {![info exists route_repair_hold] || $route_repair_hold} {
    if {[info exists hold_bulk_cell]} {
      repair_hold_in_bulk $hold_margin_ps $hold_bulk_cell $hold_bulk_steps $hold_bulk_rounds $hold_bulk_limit placement
    }
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion_repair_timing.rpt -allow_congestion {*}$critical
  estimate_parasitics -global_routing
  progress route "timing repaired"
  check_placement -verbose
  report_clock_tree ${stage}_global_route
  report_timing_stage ${stage}_global_route_repaired
  write_db $out/${stage}_1_global_route.odb
}
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "repaired"} {
  exit
}

# Route in detail on the level's own layers, with the router's own
# iteration count where the level gives none
progress route "start detailed route"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
if {$changed_only} {
  # The ECO's nets without wires, around the routes that the others keep
  pin_access
  progress route "pin access done"
  route_changed_nets $out/reports/${stage}_route_drc.rpt $eco_route_retries
} else {
  set rounds [expr {$detailed_route_rounds eq "" ? {} : [list -droute_end_iter $detailed_route_rounds]}]
  detailed_route -output_drc $out/reports/${stage}_route_drc.rpt -output_maze $out/logs/${stage}_route_maze.log \
    -drc_report_iter_step 5 {*}$rounds -verbose 1
}
progress route "detailed route done"

# Check antennas, with no rules on this kit, and that every net is routed
check_antennas -report_file $out/reports/${stage}_antennas.rpt
set markers [detailed_route_num_drvs]
if {![design_is_routed]} {
  flow_fail "some nets are not routed"
}
puts "route: $markers routing markers left"
report_design_area

# Write the database
write_db $out/${stage}_route.odb
puts "route: wrote $out/${stage}_route.odb"
