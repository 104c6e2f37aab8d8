# Synthesis stage

yosys -import
set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
file mkdir $out/reports
source flow/lib/platform.tcl
source flow/$level/setup.tcl
puts "synth: $level, $clock_period_ps ps, [join $synth_vts {, }]"

# Read kit cells and macros as black boxes
set liberty_files [platform_liberty slow $synth_vts]
foreach master $macro_masters {
  lappend liberty_files [lindex [platform_macro_views $master] 1]
}
foreach file $liberty_files {
  read_liberty -lib -overwrite $file
}

# Elaborate, loading each module from its own file, with hardened blocks as
# black boxes. Raise the loop limit, since the check-bit loops of the ECC code
# unroll past the default 4,000.
set blackbox_args {}
foreach master $block_masters {
  lappend blackbox_args --blackboxed-module $master
}
read_slang --top $design_name --no-implicit-memories --ignore-assertions --keep-hierarchy \
  --unroll-limit 100000 {*}$blackbox_args -y rtl --libext .sv $design_top_file
hierarchy -check -top $design_name

# Strip the parameters that the elaborator leaves on black-box instances,
# because the timer rejects a parameter on a Liberty cell
foreach master $block_masters {
  tee -q -o $out/blackbox_$master.il dump $design_name/t:$master
  set handle [open $out/blackbox_$master.il]
  set names [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]]]
  close $handle
  set names [lsearch -all -inline -not -glob $names *parameter*]
  foreach name $names {
    setparam -unset $name $design_name/t:$master
  }
  puts "synth: $master is a black box, [llength $names] parameters stripped"
}

# Keep each unit under the top whole, so cells can be counted by unit
setattr -mod -set keep_hierarchy 1 $design_name/c:* %M A:blackbox %d

# Map to generic gates. The FSM pass is left out, because it re-encodes
# state registers under new names, and sign-off matches every register of
# the netlist to the RTL's by name (the AXI slave's state, run T9).
synth -top $design_name -flatten -noabc -nofsm
opt -purge

# Name flops after their outputs, so paths read by register name
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to the plain flop that has a scan twin
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [platform_liberty slow [lindex $synth_vts 0]] end] {*}$dont_use_args
opt
setundef -zero

# Write the mapping script with the period in place, since ABC reads no
# variables from a script file
set abc_script $out/abc.script
set handle [open $abc_script w]
puts $handle [join [list strash {&get -n} {&fraig -x} {&put} scorr dc2 dretime strash {&get -n} {&dch -f} {&put} \
  "map -D $clock_period_ps" {buffer -c -N 8} topo {stime -c} "upsize -c -D $clock_period_ps" \
  "dnsize -c -D $clock_period_ps" {stime -p}] \n]
close $handle
set handle [open $out/abc.constr w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle

# Map logic with the classic mapper, because &nf crashes on these
# libraries in the installed ABC
set abc_liberty {}
foreach file [platform_liberty slow $synth_vts] {
  if {![string match *_SEQ_* $file]} {
    lappend abc_liberty -liberty $file
  }
}
abc -D $clock_period_ps -constr $out/abc.constr -script $abc_script {*}$abc_liberty {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$pass_buffer_cell
check -assert -mapped

# Count cells by unit
set stat_liberty {}
foreach file $liberty_files {
  lappend stat_liberty -liberty $file
}
tee -q -o $out/reports/synth_stat.txt stat -top $design_name {*}$stat_liberty

# Flatten and write the netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $out/reports/synth_flat_stat.txt stat {*}$stat_liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
puts "synth: wrote $out/1_synth.v"
