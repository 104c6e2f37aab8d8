# Flow checks on a damaged floorplan

set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
source flow/lib/platform.tcl
source flow/lib/procs.tcl
source flow/$level/setup.tcl

# Read the floorplan and its constraints, as the placement stage does
load_kit slow $place_vts $macro_masters
read_db $out/2_floorplan.odb
read_constraints [dict get $constraint_files func]
puts "check_damaged: $level floorplan read, applying $::env(CASE)"

# Damage the copy in memory and run the check that must stop the flow
source $::env(CASE)
puts "check_damaged: $::env(CASE) passed every check"
