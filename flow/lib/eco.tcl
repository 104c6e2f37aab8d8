# ECO rounds on a routed database

# Run ECO steps on a routed database and legalize what they add, for the
# route stage to route again (steps: list of commands). In a new session on
# the routed slice the first setup repair stopped with GRT-0703 (a global
# route that misses its pin), with the slew repair's buffers in the same
# incremental route or not, and a detailed route of the changed nets alone
# reported about 10,600 untouched nets with broken connections and crashed
# (run S28). So the steps run on the extracted parasitics, with placement
# estimates for the nets that they change, the signal wires are taken off,
# and the route stage routes the whole level again, repairs on its new
# global routes in a session of its own and routes in detail; the final
# stage extracts and reports the new routes.
proc eco_round {steps} {
  set block [ord::get_db_block]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out/reports/eco_before.spef

  # Take the wires off and read the extracted parasitics back into every
  # corner
  set wired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
  }
  estimate_parasitics -placement
  read_parasitics $::out/reports/eco_before.spef
  puts "eco: wires of $wired nets taken off, their extracted parasitics read back"
  report_timing_stage 6_eco_extracted

  # Note each cell's master, place and status, to hold the unchanged ones in
  # place and to count what the steps did
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Run the steps and legalize, with the unchanged cells held in place so
  # that only new and resized cells move
  foreach step $steps {
    puts "eco: $step"
    uplevel #0 $step
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  report_timing_stage 6_eco_repaired
  eco_cell_counts $before
}

# Print the cells that the steps added, resized or moved, from the database,
# the new ones by master (before: dict of cell name to master and location)
proc eco_cell_counts {before} {
  set new {}
  set resized 0
  set moved 0
  set same 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      dict incr new $master
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      incr resized
    } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      incr moved
    } else {
      incr same
    }
  }
  set added [tcl::mathop::+ 0 {*}[dict values $new]]
  set removed [expr {[dict size $before] - $same - $resized - $moved}]
  puts "eco: $added cells added, $resized resized, $moved moved, $same unchanged, $removed removed"
  foreach master [lsort [dict keys $new]] {
    puts "eco: added [dict get $new $master] $master"
  }
}

# Route the changed nets in detail on access points already computed (drc_report: path; retries: count).
# The router can stop at a pin of a net that the ECO did not touch (DRT-1231, no access point inside
# the routing window that holds the pin). Drop the wires of every net that it names and route again.
proc route_changed_nets {drc_report retries} {
  set block [ord::get_db_block]
  set attempt 0
  set rounds [expr {$::detailed_route_rounds eq "" ? {} : [list -droute_end_iter $::detailed_route_rounds]}]
  while 1 {
    utl::teeStringBegin
    set code [catch {detailed_route -no_pin_access -output_drc $drc_report {*}$rounds -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$code} {
      return
    }
    set pins {}
    foreach {line name} [regexp -all -inline -line {Pin (\S+) does not have access point} $log] {
      if {$name ni $pins} {
        lappend pins $name
      }
    }
    if {![llength $pins] || [incr attempt] > $retries} {
      flow_fail "detailed route of the changed nets stopped: $message"
    }
    foreach name $pins {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$slash > 0 && $inst ne "NULL"} {
        set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      } else {
        set term [$block findBTerm $name]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        flow_fail "detailed route stopped at $name, which is on no net"
      }
      set net [$term getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: no access point at $name, wires of [$net getName] dropped"
    }
    progress eco "detailed route stopped at [llength $pins] pins, routing again (attempt [expr {$attempt + 1}])"
  }
}
