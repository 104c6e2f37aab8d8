#!/usr/bin/env tclsh
# Four-state reset check

set name check_four_state
set out [expr {[info exists env(OUT)] ? $env(OUT) : "build/checks/four_state"}]
set cycles [expr {[info exists env(CYCLES)] ? $env(CYCLES) : 600}]
file mkdir $out

# Stop with the verdict
proc fail {reason} {
  puts "$::name: FAIL, $reason"
  exit 1
}

# Check the tools
foreach tool {yosys iverilog vvp jq timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

# List the RTL as the design description gives it
if {[catch {exec jq -r {.files[]} design.json} listing]} {
  fail "cannot read the file list of design.json: $listing"
}
set sources [split $listing \n]
if {![llength $sources]} {
  fail "design.json lists no RTL"
}

# Put a case file in place of the RTL file of the module it declares
if {[info exists env(CASE)] && $env(CASE) ne ""} {
  set handle [open $env(CASE)]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*module\s+(\w+)} $text -> replaced]} {
    fail "$env(CASE) declares no module"
  }
  set index [lsearch -exact $sources rtl/$replaced.sv]
  if {$index < 0} {
    fail "$env(CASE) replaces $replaced, which the RTL does not contain"
  }
  set sources [lreplace $sources $index $index $env(CASE)]
  puts "$name: case $env(CASE) replaces rtl/$replaced.sv"
}

# Copy the kit's SRAM model without its timing block and with plain writes.
# The model ORs every write into the old word, which leaves zero bits of a
# word written over an unknown one unknown.
set kit_model $env(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
if {![file exists $kit_model]} {
  fail "no SRAM model at $kit_model"
}
set handle [open $kit_model]
set text [read $handle]
close $handle
set fixes [regsub {\(wd_in\) \| \(mem\[addr_in\]\)} $text {(wd_in)} text]
set fixes [expr {$fixes + [regsub {\n\s*specify.*?endspecify} $text {} text]}]
if {$fixes != 2} {
  fail "the kit's SRAM model no longer has the write and timing block this check edits"
}
set model $out/fakeram_256x128.v
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# Tell a time-out from other tool failures
set limit [expr {[info exists env(TIMEOUT)] ? $env(TIMEOUT) : 900}]
proc timed_out {} {
  expr {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124}
}

# Write the RTL back as plain Verilog with Yosys. Icarus rejects a part-select
# of an array element picked by a variable index, which the RTL uses, so it
# simulates this netlist instead. Only proc runs after elaboration, so no
# register or unknown value is optimized away, and the kit cells and the SRAM
# stay black boxes that keep their own models.
set netlist $out/mbx_top_elaborated.v
file delete -force $netlist
set script $out/elaborate.ys
set handle [open $script w]
puts $handle "read_verilog -sv -lib scripts/four_state_cells.sv"
puts $handle "read_verilog -lib $model"
puts $handle "read_slang --top mbx_top --no-implicit-memories --ignore-assertions --keep-hierarchy --unroll-limit 100000 $sources"
puts $handle "hierarchy -check -top mbx_top"
puts $handle "proc"
puts $handle "simplemap t:\$bwmux"
puts $handle "write_verilog -noattr $netlist"
close $handle
puts "$name: elaborating [llength $sources] RTL files with Yosys"
set elaborated [expr {![catch {exec timeout $limit yosys -s $script >& $out/elaborate.log}]}]
if {!$elaborated && [timed_out]} {
  fail "Yosys timed out after $limit s"
}
set handle [open $out/elaborate.log]
set log [read $handle]
close $handle
if {!$elaborated || ![file exists $netlist]} {
  puts [join [lrange [split [string trimright $log] \n] end-20 end] \n]
  fail "Yosys did not elaborate the design, see $out/elaborate.log"
}

# Stop on a Yosys warning, since it can hide a change to X behaviour
set warnings [regexp -all -inline -line {^Warning: .*$} $log]
if {[llength $warnings]} {
  puts [join [lrange $warnings 0 9] \n]
  fail "Yosys gave [llength $warnings] warnings while elaborating"
}

# Compile the netlist with the harness
set binary $out/four_state.vvp
set files [list $netlist $model scripts/four_state_cells.sv scripts/four_state_tb.sv]
puts "$name: compiling the elaborated design with iverilog -g2012"
if {[catch {exec timeout $limit iverilog -g2012 -s four_state_tb -o $binary {*}$files >& $out/compile.log}]} {
  if {[timed_out]} {
    fail "iverilog timed out after $limit s"
  }
  set handle [open $out/compile.log]
  set log [read $handle]
  close $handle
  puts [join [lrange [split [string trimright $log] \n] 0 19] \n]
  fail "iverilog did not compile the design"
}

# Simulate, echoing the harness as it runs
puts "$name: simulating $cycles cycles after reset"
set log $out/simulation.log
set pipe [open "| timeout $limit vvp -n $binary +cycles=$cycles 2>@1" r]
set handle [open $log w]
set verdict ""
while {[gets $pipe line] >= 0} {
  puts $handle $line
  if {[string match "four_state: *" $line]} {
    puts $line
  }
  regexp {^four_state: (PASS|FAIL.*)$} $line -> verdict
}
close $handle
if {[catch {close $pipe} message]} {
  if {[timed_out]} {
    fail "vvp timed out after $limit s, see $log"
  }
  fail "vvp stopped: $message"
}

# Report
if {$verdict eq ""} {
  fail "the harness gave no verdict, see $log"
}
if {$verdict ne "PASS"} {
  fail [string range $verdict 6 end]
}
puts "$name: PASS"
