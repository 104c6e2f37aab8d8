# Slice views before sign-off

# Read the newest slice database: placed if it exists, else the floorplan
set slice_dir $::env(BUILD_DIR)/mbx_slice
set out_dir $::env(BUILD_DIR)/mbx_top/estimate
file mkdir $out_dir
set source_db $slice_dir/3_place.odb
if {![file exists $source_db]} {
  set source_db $slice_dir/2_floorplan.odb
}
if {![file exists $source_db]} {
  puts "FAIL: no slice database in $slice_dir"
  exit 1
}
read_db $source_db
set block [ord::get_db_block]
puts "slice_estimate: reading $source_db"

# Write the abstract: size, pins and supply straps as the slice database has them
write_abstract_lef -bloat_occupied_layers $out_dir/mbx_slice.lef
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]

# Estimate the port timing in ps, clock latency inside the slice included, since the slice has no tree yet.
# Every slice port is registered at the boundary, so one figure serves each direction.
set input_setup 100
set input_hold 150
set output_delay 300
set output_slew 30

# Group the slice ports into buses
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set ports $bus direction $direction
    dict set ports $bus msb [expr {max($bit, [dict exists $ports $bus msb] ? [dict get $ports $bus msb] : 0)}]
  } else {
    dict set ports $name direction $direction
    dict set ports $name msb -1
  }
}
puts "slice_estimate: [dict size $ports] ports, $width x $height um"

# Write the Liberty view
set lib [open $out_dir/mbx_slice.lib w]
puts $lib "library (mbx_slice_estimate) \{"
puts $lib "  delay_model : table_lookup;"
puts $lib "  time_unit : \"1ps\";"
puts $lib "  voltage_unit : \"1V\";"
puts $lib "  current_unit : \"1mA\";"
puts $lib "  pulling_resistance_unit : \"1kohm\";"
puts $lib "  leakage_power_unit : \"1nW\";"
puts $lib "  capacitive_load_unit (1, ff);"
puts $lib "  nom_process : 1;"
puts $lib "  nom_voltage : 0.63;"
puts $lib "  nom_temperature : 100;"
foreach threshold {input_threshold_pct output_threshold_pct} {
  puts $lib "  ${threshold}_rise : 50;"
  puts $lib "  ${threshold}_fall : 50;"
}
puts $lib "  slew_lower_threshold_pct_rise : 10;"
puts $lib "  slew_upper_threshold_pct_rise : 90;"
puts $lib "  slew_lower_threshold_pct_fall : 10;"
puts $lib "  slew_upper_threshold_pct_fall : 90;"
foreach msb [lsort -unique -integer [dict values [dict map {name port} $ports {dict get $port msb}]]] {
  if {$msb < 0} {
    continue
  }
  set bits [expr {$msb + 1}]
  puts $lib "  type (bus$bits) \{ base_type : array; data_type : bit; bit_width : $bits; bit_from : $msb; bit_to : 0; downto : true; \}"
}
puts $lib "  cell (mbx_slice) \{"
puts $lib "    area : [format %.1f [expr {$width * $height}]];"
puts $lib "    dont_use : true;"
dict for {name port} $ports {
  set direction [dict get $port direction]
  set msb [dict get $port msb]
  if {$msb < 0} {
    puts $lib "    pin ($name) \{"
  } else {
    puts $lib "    bus ($name) \{"
    puts $lib "      bus_type : bus[expr {$msb + 1}];"
  }
  puts $lib "      direction : $direction;"
  if {$name eq "clk"} {
    puts $lib "      clock : true;"
    puts $lib "      capacitance : 2.0;"
  } elseif {$direction eq "input"} {
    puts $lib "      capacitance : 0.6;"
    foreach type {setup_rising hold_rising} value [list $input_setup $input_hold] {
      puts $lib "      timing () \{ related_pin : \"clk\"; timing_type : $type;"
      puts $lib "        rise_constraint (scalar) \{ values (\"$value\"); \} fall_constraint (scalar) \{ values (\"$value\"); \} \}"
    }
  } else {
    puts $lib "      timing () \{ related_pin : \"clk\"; timing_type : rising_edge;"
    puts $lib "        cell_rise (scalar) \{ values (\"$output_delay\"); \} cell_fall (scalar) \{ values (\"$output_delay\"); \}"
    puts $lib "        rise_transition (scalar) \{ values (\"$output_slew\"); \} fall_transition (scalar) \{ values (\"$output_slew\"); \} \}"
  }
  puts $lib "    \}"
}
puts $lib "  \}"
puts $lib "\}"
close $lib
puts "slice_estimate: wrote $out_dir/mbx_slice.lef and $out_dir/mbx_slice.lib"
