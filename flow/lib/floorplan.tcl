# Floorplan stage

set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
file mkdir $out/reports
source flow/lib/platform.tcl
source flow/lib/procs.tcl
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# Read the netlist
load_kit slow $place_vts $macro_masters
read_verilog $out/1_synth.v
link_design $design_name
progress floorplan "$design_name linked, [llength [[ord::get_db_block] getInsts]] instances"

# Swap in scan flops, so that the core is sized with them
swap_scan_flops $scan_flop scan_en

# Read the main mode's constraints
read_constraints [dict get $constraint_files func]

# Size the core, place macros and pins, cut rows and build the grid
source flow/$level/floorplan.tcl

# Check macros and supplies
progress floorplan "grid built"
check_macros
check_supplies {VDD VSS}

# Write the database
write_db $out/2_floorplan.odb
puts "floorplan: wrote $out/2_floorplan.odb"
