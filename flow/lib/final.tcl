# Final stage, in two sessions around the route stage's second routing of
# the level. FINAL_STEP "eco" runs the level's ECO steps on the routed
# database and writes 6_eco_placed.odb for the route stage (ROUTE_ECO=1) to
# route again; with no steps it writes nothing. FINAL_STEP "finish" reads
# the ECO's routed database, or the routed one where there are no steps,
# extracts and reports its timing, fills the rows and writes the database,
# DEF, netlist and GDS.

set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
file mkdir $out/reports $out/logs
source flow/lib/platform.tcl
source flow/lib/procs.tcl
source flow/lib/stages.tcl
source flow/lib/eco.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
set_thread_count $::env(THREADS)
set step [expr {[info exists ::env(FINAL_STEP)] ? $::env(FINAL_STEP) : "finish"}]

if {$step eq "eco"} {
  file delete $out/6_eco_placed.odb
  if {![llength $eco_steps]} {
    puts "final: no ECO steps for $level"
    exit
  }
  open_stage {slow fast} $out/5_route.odb 1
  set_propagated_clock [all_clocks]
  progress final "routed design read"
  eco_round $eco_steps
  write_db $out/6_eco_placed.odb
  progress final "[llength $eco_steps] ECO steps applied, wrote $out/6_eco_placed.odb"
  exit
} elseif {$step ne "finish"} {
  flow_fail "FINAL_STEP is $step, not eco or finish"
}

# Read the ECO's routed design, extract its routes into every corner and
# report its timing, or read the routed design where the level has no steps
if {[llength $eco_steps]} {
  open_stage {slow fast} $out/6_eco_route.odb 1
  set_propagated_clock [all_clocks]
  extract_routed_parasitics $out/reports/eco_after.spef
  report_timing_stage 6_eco_routed
  progress final "ECO's routed design read and extracted"
} else {
  open_stage {slow fast} $out/5_route.odb 1
  set_propagated_clock [all_clocks]
  progress final "routed design read, no ECO steps"
}

# Fill every row and connect the new cells' supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS}

# Write the database, the DEF and the netlist without physical-only cells
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [list {*}$filler_cells $tap_cell] $out/6_final.v
puts "final: wrote $out/6_final.odb, $out/6_final.def and $out/6_final.v"

# Stream the GDS, merged with the cells' layout. The memory macros have no
# layout in the kit and stay empty, black boxes to the decks.
progress final "streaming the GDS"
stream_level_gds $out/6_final.def $out/6_final.gds
puts "final: wrote $out/6_final.gds"
