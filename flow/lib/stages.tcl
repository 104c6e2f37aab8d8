# Procedures of the clock tree, routing and final stages

# Read the kit at the given corners, a database and the main mode's constraints (corners: corner list; database: odb path; built: 1 once the clock tree exists)
proc open_stage {corners database built} {
  load_kit $corners $::place_vts $::macro_masters
  read_db $database
  set_routing $::min_routing_layer $::max_routing_layer
  set_wire_rc -clock -layer $::clock_wire_layer

  # Estimate the wires before the constraints are read, since the port
  # budgets count from the mean clock arrival that the SDC measures
  estimate_parasitics -placement
  set ::clock_tree_built $built
  read_constraints [dict get $::constraint_files func]
  set_routing_layers -clock $::min_clock_routing_layer-$::max_routing_layer
  set_dont_use $::dont_use_cells
}

# Take the clock pins of the given macros off their nets, and return the pins with their nets (pin: the macros' clock pin name; masters: macro master names)
proc detach_macro_clocks {pin masters} {
  set detached {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached $iterm [$iterm getNet]
    $iterm disconnect
  }
  puts "clock: took [expr {[llength $detached] / 2}] macro clock pins off the tree"
  return $detached
}

# True when a clock net reaches its root net through buffers alone, with no clock gate on the way (net, root: dbNet)
proc clock_net_is_free {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Give every detached macro clock pin a buffer of its own beside the nearest free leaf buffer of its tree, fed from the level of the tree that brings the macro's clock nearest the registers' mean arrival (detached: pins and root nets from detach_macro_clocks; clock: clock name; tolerance: ps from the mean that needs no move)
proc attach_macro_clocks {detached clock {tolerance 0}} {
  set block [ord::get_db_block]

  # Collect the leaf buffers that drive registers
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || ![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }

  set count 0
  set twins {}
  foreach {iterm root} $detached {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }

    # Find the nearest leaf on the free part of this root's tree
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set input [[$leaf findITerm A] getNet]
      if {![clock_net_is_free $input $root]} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      flow_fail "clock: no free leaf buffer for [[$iterm getInst] getName]"
    }

    # Add a twin of that leaf, fed from its input and placed beside it, so
    # that the wire to the macro loads only the twin and not the registers'
    # branch. Repeat the clock at the macro pin when the wire is long, to
    # keep the pin's slew within the clock limit.
    set master [$best getMaster]
    set input [[$best findITerm A] getNet]
    set name clkbuf_macro_$count
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {$best_distance > $::clock_repeat_distance * [$block getDbUnitsPerMicron]} {
      set repeater [odb::dbInst_create $block $master ${name}_pin]
      [$repeater findITerm A] connect $net
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_macro_${count}_pin]
      $net setSigType CLOCK
      [$repeater findITerm Y] connect $net
    }
    $iterm connect $net
    puts [format "clock: %s/%s on %s beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    lappend twins $buffer $iterm $root
    incr count
  }

  # Move each twin's input up the tree while that brings the macro's clock
  # nearer the registers' mean arrival, since a macro late by a leaf's delay
  # and its own wire costs hold buffers on every macro input
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set corner [lindex [dict keys $means] 0]
  set mean [dict get $means $corner]
  foreach {buffer iterm root} $twins {
    set error [expr {[macro_clock_arrival $iterm $clock $corner] - $mean}]
    while {abs($error) * 1e12 > $tolerance} {
      set input [[$buffer findITerm A] getNet]
      set driver [$input getFirstOutput]
      if {$input eq $root || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $upper
      estimate_parasitics -placement
      set moved [expr {[macro_clock_arrival $iterm $clock $corner] - $mean}]
      if {abs($moved) >= abs($error)} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $input
        estimate_parasitics -placement
        break
      }
      set error $moved
    }
    puts [format "clock: %s arrives %.1f ps from the registers' mean at %s, fed from %s" [[$iterm getInst] getName] \
      [expr {$error * 1e12}] $corner [[[$buffer findITerm A] getNet] getName]]
  }
}

# Arrival in seconds of a clock's rising edge at a macro pin at one corner (iterm: dbITerm; clock: clock name; corner: corner name)
proc macro_clock_arrival {iterm clock corner} {
  sta::worst_slack -max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times $clock $corner]
}

# Write skew, latency and the worst clock-pin slew of the registers and macros (stage: report name)
proc report_clock_tree {stage} {
  set file $::out/reports/${stage}_clock.rpt
  report_clock_skew -setup > $file
  report_clock_skew -hold >> $file
  report_clock_latency >> $file

  # Find the worst slew at any register or macro clock pin
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set handle [open $file a]
  puts $handle [format "worst clock-pin slew %.1f ps at %s" $worst $worst_pin]

  # Give each corner's spread of register clock arrivals about their mean,
  # which the port budgets count from, and the arrival at each macro
  foreach clock [get_clocks *] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    dict for {corner mean} $means {
      set low 1.0
      set high -1.0
      dict for {pin corners} $pins {
        set time [dict get $corners $corner]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
      }
      set line [format "clock %s at %s: mean register arrival %.1f ps, from %.1f to %.1f ps" $name $corner \
        [expr {$mean * 1e12}] [expr {($low - $mean) * 1e12}] [expr {($high - $mean) * 1e12}]]
      puts $handle $line
      puts "report: $line"
    }
  }
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      dict for {name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {corner time} $corners {
          set line [format "clock %s at %s: %s arrives at %.1f ps" $name $corner [get_full_name $pin] [expr {$time * 1e12}]]
          puts $handle $line
          puts "report: $line"
        }
      }
    }
  }
  close $handle
  puts [format "report: %s setup path skew %.1f ps, worst clock-pin slew %.1f ps at %s, in %s" $stage \
    [sta::worst_clock_skew -setup] $worst $worst_pin $file]
}

# Write setup and hold figures and the worst paths of one stage (stage: report name)
proc report_timing_stage {stage} {
  set file $::out/reports/$stage.rpt
  report_tns > $file
  report_wns >> $file
  report_tns -min >> $file
  report_wns -min >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  puts [format "report: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps, in %s" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] $file]
}

# Read parasitics extracted from the routed wires into every corner (file: SPEF path to write)
proc extract_routed_parasitics {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
  read_parasitics $file
}

# Read a SPEF into every corner of the session, then check on a sample of
# nets that each corner carries the same wire capacitance. A read_spef
# without a corner, with two corners defined, gave the fast corner other
# wire capacitance than the slow one (0.47 against 0.84 fF on a net of the
# routed slice of run S28), so the hold repair and the timing at FF did not
# read the extracted wires. (file: SPEF path)
proc read_parasitics {file} {
  set scenes [get_scenes *]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      read_spef -corner $scene $file
    }
  } else {
    read_spef $file
  }
  check_corner_parasitics 200
}

# Wire capacitance of a net at one corner, in the units of report_net (net:
# net name, since report_net finds no net by its object; scene: corner name)
proc net_wire_capacitance {net scene} {
  sta::redirect_string_begin
  set code [catch {report_net -scene $scene -digits 4 $net} message]
  set text [sta::redirect_string_end]
  if {$code} {
    flow_fail "parasitics: report_net stopped on $net at $scene: $message"
  }
  if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][-+]?[0-9]+)?)} $text -> cap]} {
    flow_fail "report_net gave no wire capacitance for $net at $scene"
  }
  return $cap
}

# Stop unless every corner gives each of about count nets, taken at even
# steps through the design, the same wire capacitance within 0.1% (count: nets)
proc check_corner_parasitics {count} {
  set scenes [get_scenes *]
  if {[llength $scenes] < 2} {
    return
  }

  # Take the database's names, which keep the escapes that report_net needs
  # (a generate block's name from get_full_name is refused with STA-0232)
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  set step [expr {max(1, [llength $nets] / $count)}]
  set checked 0
  for {set i 0} {$i < [llength $nets]} {incr i $step} {
    set net [lindex $nets $i]
    set first [net_wire_capacitance $net [lindex $scenes 0]]
    foreach scene [lrange $scenes 1 end] {
      set cap [net_wire_capacitance $net $scene]
      if {abs($cap - $first) > 1e-3 * max(abs($first), 1e-3)} {
        flow_fail "parasitics: net $net has wire capacitance $first at [lindex $scenes 0] and $cap at $scene"
      }
    }
    incr checked
  }
  puts "parasitics: equal wire capacitance at [join $scenes {, }] on $checked nets"
}

# Stream a level's DEF to GDS with the kit's and the level's LEF, merged
# with the cells' layout and the level's blocks (def, gds: paths)
proc stream_level_gds {def gds} {
  set lefs [list $::tech_lef {*}[platform_cell_lefs $::place_vts]]
  foreach master $::macro_masters {
    lappend lefs [lindex [platform_macro_views $master] 0]
  }
  lappend lefs {*}$::block_lefs
  set layouts {}
  foreach vt $::place_vts {
    lappend layouts $::platform_dir/gds/asap7sc7p5t_28_[dict get $::vt_tags $vt]_220121a.gds
  }
  lappend layouts {*}$::block_gds
  stream_gds $def $gds $lefs $layouts $::gds_allow_empty
}

# Stream a DEF to GDS with KLayout, merged with the given layouts, and stop on any sign of lost geometry (def, gds: paths; lefs: LEF files; layouts: GDS files; allow_empty: pattern of cells that have no layout)
proc stream_gds {def gds lefs layouts allow_empty} {
  set folder [file dirname $gds]
  set name [file rootname [file tail $gds]]

  # Write a technology with absolute LEF paths. KLayout reads a relative
  # path from the DEF's folder, and a wrong one loses every via with only a
  # warning.
  set entries ""
  foreach lef $lefs {
    append entries "<lef-files>[file normalize $lef]</lef-files>"
  }
  set handle [open $::platform_dir/KLayout/asap7.lyt]
  set technology [read $handle]
  close $handle
  regsub {<lef-files>.*?</lef-files>} $technology $entries technology
  set handle [open $folder/$name.lyt w]
  puts -nonewline $handle $technology
  close $handle

  # Stream with the platform's script
  set ::env(GDS_ALLOW_EMPTY) $allow_empty
  set log $folder/logs/${name}_gds.log
  file mkdir $folder/logs
  set code [catch {exec klayout -zz -rd design_name=$::design_name -rd in_def=$def \
    -rd in_files=[join $layouts] -rd seal_file= -rd out_file=$gds \
    -rd tech_file=$folder/$name.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $log 2>@1} message]
  set handle [open $log]
  set text [read $handle]
  close $handle

  # Stop on any error, and on any warning but the empty macros, the DEF's
  # finer database unit, which KLayout reports on every ASAP7 DEF, and the
  # routing blockages (purpose BLK), which have no layer in the GDS
  set problems [regexp -all -line -inline {^.*(?:ERROR|[Ee]rror).*$} $text]
  foreach line [regexp -all -line -inline {^.*(?:WARNING|[Ww]arning).*$} $text] {
    if {![string match {*Matches GDS_ALLOW_EMPTY*} $line] && ![string match {*DEF UNITS does not match reader DBU*} $line] &&
        ![regexp {No mapping for layer '[^']+', purpose 'BLK' - layer is ignored} $line]} {
      lappend problems $line
    }
  }
  if {$code} {
    lappend problems $message
  }
  if {[llength $problems] || ![file exists $gds]} {
    file delete -force $gds
    flow_fail "GDS streaming of $def failed, see $log: [join [lrange $problems 0 4] {; }]"
  }
}

# Add a chain of delay cells driven by a net, placed at one point, for a
# delay in ps at one corner, and return the chain's output net and the delay
# that its cells are taken to add. The chain takes coarse cells as far as
# they fit under the delay and fine cells for the rest (block: the block;
# fine: master and ps a cell; coarse: master and ps a cell, or empty; count:
# name of the caller's cell counter).
proc hold_chain {block net delay x y fine coarse count_name} {
  upvar 1 $count_name count
  set masters {}
  set added 0
  if {[llength $coarse]} {
    lassign $coarse master step
    for {} {$added + $step <= $delay} {set added [expr {$added + $step}]} {
      lappend masters $master
    }
  }
  lassign $fine master step
  for {} {$added < $delay || ![llength $masters]} {set added [expr {$added + $step}]} {
    lappend masters $master
  }
  foreach master $masters {
    while {[$block findInst hold_$count] ne "NULL"} {
      incr count
    }
    set buffer [odb::dbInst_create $block $master hold_$count]
    set output [odb::dbNet_create $block holdnet_$count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  return [list $net $added [llength $masters]]
}

# Repair hold in bulk: one timing update a round, then a chain of delay
# cells ahead of every failing data pin, as long as its slack needs. The
# resizer's own hold repair updates timing after every buffer, which takes
# hours at this size with propagated clocks (margin: ps; cell: delay cell;
# steps: corner names, each with the ps that one cell is taken to add there;
# rounds: most rounds a corner; limit: most endpoints a round; parasitics:
# placement or global_routing). A level may name a slower cell in
# hold_bulk_coarse, with its own ps a corner, for the bulk of long chains.
proc repair_hold_in_bulk {margin cell steps rounds limit {parasitics placement}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  set total 0
  foreach {corner step} $steps {
    set fine [list [$db findMaster $cell] $step]
    set coarse {}
    if {[info exists ::hold_bulk_coarse]} {
      lassign $::hold_bulk_coarse coarse_cell coarse_steps
      set coarse [list [$db findMaster $coarse_cell] [dict get $coarse_steps $corner]]
    }
    for {set round 1} {$round <= $rounds} {incr round} {
      estimate_parasitics -$parasitics

      # List the failing endpoints as text, since a path object a line is
      # slow at this count
      sta::redirect_string_begin
      report_checks -path_delay min -corner $corner -slack_max $margin -format end \
        -group_path_count $limit -endpoint_path_count 1
      set text [sta::redirect_string_end]
      set endpoints {}
      foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> name slack]} {
          lappend endpoints $name $slack
        }
      }
      set added 0
      set skipped 0
      set failing {}
      foreach {name slack} $endpoints {
        if {[catch {sta::sta_to_db_pin [sta::find_pin $name]} term] || $term eq "NULL" || [$term getNet] eq "NULL"} {
          incr skipped
          continue
        }
        dict lappend failing [[$term getNet] getName] [list $term [expr {$margin - $slack}]]
      }

      # Delay an input port's net once for all its loads, by the least delay
      # that any failing load needs, since a port bit fans out to several
      # registers and a chain a register tripled the cells at the ingress
      # pins (run S22). The port budgets leave setup room there.
      foreach {name loads} $failing {
        set net [$block findNet $name]
        set port_driven [expr {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 1 &&
          [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"}]
        set shared 0
        if {$port_driven && [llength $loads] > 1} {
          set pin [[lindex [$net getBTerms] 0] getBBox]
          set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
          set sinks [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
          set least [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 1}]]
          lassign [hold_chain $block $net $least $x $y $fine $coarse count] tail shared cells
          foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $tail
          }
          incr added $cells
        }

        # Chain the rest between each pin and its net, placed at the pin
        foreach load $loads {
          lassign $load term needed
          if {$needed - $shared <= 0} {
            continue
          }
          lassign [$term getAvgXY] found x y
          lassign [hold_chain $block [$term getNet] [expr {$needed - $shared}] $x $y $fine $coarse count] tail delay cells
          $term disconnect
          $term connect $tail
          incr added $cells
        }
      }
      incr total $added
      puts "hold: $corner round $round, [expr {[llength $endpoints] / 2}] endpoints under $margin ps, $added delay cells added, $skipped skipped"
      if {!$added} {
        break
      }
    }
  }
  puts "hold: $total delay cells added in all"
}

# Return the leaf that clocks a register and the clock gate above it, each as
# an instance and the pin where it takes its clock. The leaf is the buffer or
# gate that drives the register's net, or the register itself where that net
# also feeds other buffers. The gate is empty for a free register
# (iterm: register clock pin).
proc branch_heads {iterm} {
  set net [$iterm getNet]
  set leaf [list [$iterm getInst] $iterm]
  set shared 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match {[BI][UC][FG]*} [[[$load getInst] getMaster] getName]]} {
      set shared 1
    }
  }
  set first 1
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$first && !$shared} {
      set leaf [list $inst $input]
    }
    set first 0
    if {[string match ICG* $master]} {
      return [list {*}$leaf $inst $input]
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [$input getNet]
  }
  return [list {*}$leaf "" ""]
}

# Legalize the new clock buffers and measure a clock's flops at the slow
# corner, in ps. Returns the mean, the sorted arrivals, each leaf's input
# pin and mean arrival, and each gate's input pin and latest leaf. Lockup
# latches are left out: they sit at the receiving flop, often far from their
# own branch, and a late one costs nothing (clock: clock name).
proc branch_arrivals {clock} {
  detailed_placement
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  set leaf_times {}
  set leaf_inputs {}
  set leaf_gates {}
  set gate_inputs {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set time [expr {[dict get $corners slow] * 1e12}]
    lappend times $time
    lassign [branch_heads $iterm] leaf leaf_input gate gate_input
    set name [$leaf getName]
    dict set leaf_inputs $name $leaf_input
    dict lappend leaf_times $name $time
    dict set leaf_gates $name [expr {$gate eq "" ? "" : [$gate getName]}]
    if {$gate ne ""} {
      dict set gate_inputs [$gate getName] $gate_input
    }
  }
  set leaves {}
  set gates {}
  dict for {name values} $leaf_times {
    set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set leaves $name [list [dict get $leaf_inputs $name] $arrival]
    set gate [dict get $leaf_gates $name]
    if {$gate ne "" && (![dict exists $gates $gate] || [lindex [dict get $gates $gate] 1] < $arrival)} {
      dict set gates $gate [list [dict get $gate_inputs $gate] $arrival]
    }
  }
  return [list [expr {[dict get $means slow] * 1e12}] [lsort -real $times] $leaves $gates]
}

# Put a chain of delay buffers ahead of a clock input (input: dbITerm; count: buffers)
proc delay_clock_input {input count} {
  global delay_count
  if {![info exists delay_count]} {
    set delay_count 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_balance_cell]
  lassign [$input getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_balance_$delay_count]
    set output [odb::dbNet_create $block clknet_balance_$delay_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input disconnect
    $input connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delay_count
  }
}

# Bring the flops of a clock to one arrival, a high percentile of their
# first arrivals, with delay buffers ahead of early branches: first ahead of
# each clock gate until its latest leaf reaches the target, then ahead of
# each leaf that is still early. The builder leaves the gated branches up to
# 90 ps early and most free flops late, so the target is set near the latest
# of them rather than at the mean. Returns the target in ps (clock: name).
proc balance_branches {clock} {
  set delay $::clock_balance_delay
  set added {}
  for {set round 1} {$round <= $::clock_balance_rounds} {incr round} {
    lassign [branch_arrivals $clock] mean times leaves gates
    if {$round == 1} {
      set target [lindex $times [expr {int([llength $times] * $::clock_balance_percentile)}]]
    }
    puts [format "clock: %s round %d, mean %.1f ps, flops from %.1f to %.1f ps about it, target %.1f ps" $clock $round \
      $mean [expr {[lindex $times 0] - $mean}] [expr {[lindex $times end] - $mean}] [expr {$target - $mean}]]

    # Correct the delay of one buffer from the last round's moves
    set moved 0.0
    set cells 0
    dict for {name change} $added {
      lassign $change kind before count
      set now [expr {$kind eq "gate" ? $gates : $leaves}]
      if {[dict exists $now $name]} {
        set moved [expr {$moved + [lindex [dict get $now $name] 1] - $before}]
        incr cells $count
      }
    }
    if {$cells} {
      set delay [expr {max($moved / $cells, 5.0)}]
    }

    # Delay the early gates, and only once none is left, the early leaves
    set added {}
    foreach kind {gate leaf} heads [list $gates $leaves] {
      dict for {name head} $heads {
        lassign $head input arrival
        if {$arrival < $target - $::clock_balance_tolerance} {
          set count [expr {max(1, int(round(($target - $arrival) / $delay)))}]
          delay_clock_input $input $count
          dict set added $name [list $kind $arrival $count]
        }
      }
      if {[dict size $added]} {
        break
      }
    }
    puts [format "clock: %d early branches delayed, %.1f ps a buffer" [dict size $added] $delay]
    if {![dict size $added]} {
      break
    }
  }
  return $target
}

# Upsize the buffers that drive clock pins with more slew than a limit, one
# size a round, until none is left or the rounds run out. Slew is the worst
# of the loaded corners. (limit: ps; ladder: buffer sizes, weakest first, as
# in BUFx<size>_ASAP7_75t_<flavour>; rounds: most rounds)
proc upsize_clock_drivers {limit ladder rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set swaps {}
    set unsized 0
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $limit} {
        continue
      }
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
      if {$driver eq ""} {
        incr unsized
        continue
      }
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {![regexp {^BUFx([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
        incr unsized
        continue
      }
      set index [lsearch -exact $ladder $size]
      if {$index < 0 || $index + 1 >= [llength $ladder]} {
        incr unsized
        continue
      }
      dict set swaps [get_full_name $inst] BUFx[lindex $ladder [expr {$index + 1}]]_$flavour
    }
    dict for {name master} $swaps {
      replace_cell [get_cells $name] $master
    }
    puts "eco: clock-pin slew round $round, [dict size $swaps] drivers upsized, $unsized pins over $limit ps left with no larger buffer"
    if {![dict size $swaps]} {
      break
    }
  }
}

# Split every clock gate that drives more than the given number of sinks into copies, one for each group of nearby
# sinks, each placed at its group's centre, so that a gate drives its registers directly like a leaf buffer
# (size: most sinks a copy drives)
proc split_clock_gates {size} {
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
      [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    set spread [expr {[info exists ::clock_gate_span] && $span > $::clock_gate_span}]
    if {[llength $sinks] <= $size && !$spread} {
      continue
    }

    # Group the sinks by nearness: each group starts at the sink furthest
    # from the sinks' centre and takes the nearest sinks left, up to the size
    # and, where the level gives a span, within half of it of the first.
    # Columns cut by x and rows by y gave groups up to 190 um across, where a
    # gate's registers lay apart, and 210.9 ps of clock slew behind a gate
    # without a tree of its own (run S23t).
    set count [expr {int(ceil([llength $sinks] / double($size)))}]
    set per_group [expr {int(ceil([llength $sinks] / double($count)))}]
    set reach [expr {[info exists ::clock_gate_span] ? $::clock_gate_span / 2.0 * [$block getDbUnitsPerMicron] : 1e12}]
    set cx 0.0
    set cy 0.0
    foreach sink $sinks {
      set cx [expr {$cx + [lindex $sink 1]}]
      set cy [expr {$cy + [lindex $sink 2]}]
    }
    set cx [expr {$cx / [llength $sinks]}]
    set cy [expr {$cy / [llength $sinks]}]
    set left $sinks
    set groups {}
    while {[llength $left]} {
      set far [lindex [lsort -real -decreasing -index 0 [lmap sink $left {
        list [expr {abs([lindex $sink 1] - $cx) + abs([lindex $sink 2] - $cy)}] $sink
      }]] 0 1]
      lassign $far seed sx sy
      set near [lsort -real -index 0 [lmap sink $left {
        list [expr {abs([lindex $sink 1] - $sx) + abs([lindex $sink 2] - $sy)}] $sink
      }]]
      set taken 1
      while {$taken < min($per_group, [llength $near]) && [lindex $near $taken 0] <= $reach} {
        incr taken
      }
      lappend groups [lmap item [lrange $near 0 [expr {$taken - 1}]] {lindex $item 1}]
      set left [lmap item [lrange $near $taken end] {lindex $item 1}]
    }
    if {[llength $groups] == 1} {
      continue
    }

    # Keep the first group on the gate, and give each other group a copy with the same inputs
    set master [$inst getMaster]
    set index 0
    foreach group $groups {
      set x 0
      set y 0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_split$index"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_split$index"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $gate setPlacementStatus PLACED
      incr index
    }
    incr gates
  }
  puts "clock: split $gates clock gates into $copies more copies of at most $size sinks"
}
