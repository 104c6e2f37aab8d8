# Interface ECO stage

set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
file mkdir $out/reports $out/logs
source flow/lib/platform.tcl
source flow/lib/procs.tcl
source flow/lib/stages.tcl
source flow/lib/eco.tcl
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# Print the worst setup and hold slack of each group of ports, setup at the slow corner and hold at the
# fast one, and write their worst paths (stage: report name)
proc report_port_groups {stage} {
  set groups {}
  foreach lane {0 1 2 3 4 5 6 7} {
    set side [expr {$lane in $::eco_lanes ? "moved" : "kept"}]
    dict lappend groups "$side pop inputs" "pop_valid\[$lane\]" "pop_queue\[[expr {2 * $lane}]\]" "pop_queue\[[expr {2 * $lane + 1}]\]"
    dict lappend groups "$side pop ready" "pop_ready\[$lane\]"
    dict lappend groups "$side dequeue lanes" "dq_valid\[$lane\]"
    for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
      dict lappend groups "$side dequeue lanes" "dq_data\[$bit\]"
    }
  }
  set file $::out/reports/6_eco_ports_$stage.rpt
  set handle [open $file w]
  foreach label {"ingress inputs" "moved pop inputs" "moved pop ready" "moved dequeue lanes" "kept dequeue lanes"} {
    if {$label eq "ingress inputs"} {
      set ports [get_ports {ig_valid[*] ig_data[*]}]
    } else {
      set ports [get_ports [dict get $groups $label]]
    }
    set direction [expr {[string match *inputs $label] ? "-from" : "-to"}]
    set line "eco: $stage, $label:"
    foreach {delay corner check} {max slow setup min fast hold} {
      set path [lindex [find_timing_paths $direction $ports -path_delay $delay -corner $corner -group_path_count 1] 0]
      if {$path eq ""} {
        append line " no $check path at $corner,"
        continue
      }
      append line [format " %s %.1f ps at %s (%s)," $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] $corner]
      sta::redirect_string_begin
      report_checks $direction $ports -path_delay $delay -corner $corner -fields {cap slew} -digits 1
      puts $handle "$label, $check at $corner\n[sta::redirect_string_end]"
    }
    puts [string trimright $line ","]
  }
  close $handle
}

# Read revision A's routed top with revision B's constraints. RESUME_ECO=detail starts instead from
# the database that an earlier run kept after the global route of the changed nets, to route them in
# detail again.
set resume [expr {[info exists ::env(RESUME_ECO)] ? $::env(RESUME_ECO) : ""}]
set start_db [expr {$resume eq "detail" ? "$out/6_0_eco_global_route.odb" : "$::env(BUILD_DIR)/$eco_base/6_final.odb"}]
open_stage {slow fast} $start_db 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
progress eco "read $start_db"

if {$resume eq ""} {
  # Time the ports on revision A's extracted wires, against the raised
  # budgets. The session before this one extracted them: an extraction here
  # would rewrite revision A's routed wires in memory (run S29), and the
  # route of the changed nets found thousands of untouched nets with broken
  # connections after one (runs S28, B1).
  if {![file exists $out/reports/eco_before.spef]} {
    flow_fail "eco: no parasitics of revision A at $out/reports/eco_before.spef"
  }
  estimate_parasitics -placement
  read_parasitics $out/reports/eco_before.spef
  report_port_groups before
  progress eco "timed revision A"

  # Note each cell's place and master, and take out the fill
  remove_fillers
  set start_places {}
  foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }

  # Edit inside an incremental global route, which routes afterwards only the nets whose wires are gone
  foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  source flow/$level/eco.tcl
  progress eco "edits applied"

  # Legalize the new and moved cells alone. Every other placed cell is locked while the legalizer
  # runs and is placed again after it.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $start_places $name] && [dict get $start_places $name] eq $now && ![dict exists $eco_moved $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      dict set changed $name [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Measure how far the legalizer took the changed cells from where the edits put them
  set largest 0
  set total 0
  set units [$block getDbUnitsPerMicron]
  dict for {name place} $changed {
    lassign $place x y
    lassign [[$block findInst $name] getLocation] now_x now_y
    set distance [expr {abs($now_x - $x) + abs($now_y - $y)}]
    set largest [expr {max($largest, $distance)}]
    incr total $distance
  }
  puts [format "eco: %d changed cells legalized, moved %.1f um on average and %.1f um at most" [dict size $changed] \
    [expr {$total / double(max(1, [dict size $changed])) / $units}] [expr {$largest / double($units)}]]

  # Drop the wires of every net on a changed cell and of every net that the edits touched
  set rerouted $eco_nets
  dict for {name place} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  set dropped [drop_wires [dict keys $rerouted]]
  puts "eco: [dict size $rerouted] changed nets, $dropped of them with wires dropped, to route again"
  set handle [open $out/reports/6_eco_nets.txt w]
  puts $handle [join [lsort -dictionary [dict keys $rerouted]] \n]
  close $handle

  # Route the changed nets
  global_route -end_incremental -congestion_report_file $out/reports/6_eco_congestion.rpt -allow_congestion
  progress eco "global route of the changed nets done"
  write_db $out/6_0_eco_global_route.odb

  # End the session here where ECO_STOP asks for it ("global"), and route in
  # detail in a session of its own (RESUME_ECO=detail), as the level's own
  # final stage does
  if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global"} {
    exit
  }
}

# Route the changed nets in detail, on access points computed once for every pin
pin_access
progress eco "pin access done"

route_changed_nets $out/reports/6_eco_drc.rpt $eco_route_retries
progress eco "detailed route done"

# Check antennas, with no rules on this kit, and that every net is routed
check_antennas -report_file $out/reports/6_eco_antennas.rpt
if {![design_is_routed]} {
  flow_fail "some nets are not routed"
}
puts "eco: [detailed_route_num_drvs] routing markers left"

# Fill every row, connect the new cells' supplies and check
filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS}

# Write the database, the DEF and the netlist without physical-only cells
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [list {*}$filler_cells $tap_cell] $out/6_final.v
puts "eco: wrote $out/6_final.odb, $out/6_final.def and $out/6_final.v"

# The scan chains keep revision A's order and length, since the ECO moves flops and adds buffers
# only, so revision A's chain description serves revision B
file copy -force $::env(BUILD_DIR)/$eco_base/reports/scan_chains.json $out/reports/scan_chains.json
puts "eco: copied revision A's scan chain description to $out/reports/scan_chains.json"

# Stream the GDS, merged with the cells' and the slice's layout
progress eco "streaming the GDS"
stream_level_gds $out/6_final.def $out/6_final.gds
puts "eco: wrote $out/6_final.gds"

# Time the ports and the design again on the extracted wires, after the
# database is written, since the extraction rewrites the routed wires in
# memory (the slice's final stage lost most of its patch shapes that way,
# run S29)
extract_routed_parasitics $out/reports/eco_after.spef
report_port_groups after
report_timing_stage 6_eco
progress eco "timed revision B"
