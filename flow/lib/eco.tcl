# ECO rounds on a routed database

# Return each signal net's pins as a dict of net name to a sorted list of
# cell pins and ports, to find the nets whose connections an ECO changed
proc net_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Return a cell master's name without its threshold-voltage flavor. The
# kit's L, R and SL cells differ only in their implant layers, so a swap
# between flavors keeps every pin and route.
proc master_family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} family
  return $family
}

# Return the kept nets whose wires reach into any of the boxes on M1 or M2,
# by their segments there and by their vias with a bottom on M1 or M2
# (boxes: list of {x0 y0 x1 y1} in database units, already widened)
proc nets_under_boxes {boxes} {
  set block [ord::get_db_block]
  set bin 5000
  set bins {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins "$bx,$by" $box
      }
    }
  }
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $path_itr begin $wire
    set hit 0
    while {!$hit && [$path_itr getNextPath $path]} {
      while {!$hit && [$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set bx [expr {$x0 / $bin}]} {!$hit && $bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {!$hit && $by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} {
              continue
            }
            foreach box [dict get $bins "$bx,$by"] {
              lassign $box bx0 by0 bx1 by1
              if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Take the wires off the named nets and return how many had wires (names:
# net names)
proc drop_wires {names} {
  set block [ord::get_db_block]
  set dropped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return $dropped
}

# Run ECO steps on a routed database and legalize what they add, for the
# route stage to route the changed nets again (steps: list of commands;
# spef: the routed database's parasitics). The session never extracts,
# because an extraction rewrites the routed wires in memory and the kept
# routes would lose their patches (run S29).
proc eco_round {steps spef} {
  set block [ord::get_db_block]
  if {![file exists $spef]} {
    flow_fail "eco: no parasitics at $spef"
  }
  estimate_parasitics -placement
  read_parasitics $spef
  puts "eco: extracted parasitics read from $spef"
  report_timing_stage 6_eco_extracted

  # Note cells and nets before the steps
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set connections [net_connections]

  # Run the steps
  foreach step $steps {
    puts "eco: $step"
    uplevel #0 $step
  }

  # Legalize with the unchanged cells, and cells that only changed flavor,
  # held in place
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [master_family [lindex [dict get $before $name] 0]] eq [master_family [[$inst getMaster] getName]]} {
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

  # Take the wires off nets whose pins changed
  set rerouted {}
  dict for {name pins} [net_connections] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      dict set rerouted $name 1
    }
  }

  # Take them off nets on new, resized or moved cells too, and off kept
  # nets whose M1 or M2 shapes lie under such a cell or within one M2 pitch
  # of it. The legalizer sees no wires, and the detailed router keeps routed
  # nets fixed in its first three passes, so a new cell under a kept M2 wire
  # stood as a short until then (run S30).
  set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master place orient
      if {[list [master_family $master] $place $orient] eq [list [master_family [lindex $now 0]] {*}[lrange $now 1 2]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] 1
      }
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
      [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
  }
  set crossing 0
  foreach name [nets_under_boxes $boxes] {
    if {![dict exists $rerouted $name]} {
      dict set rerouted $name 1
      incr crossing
    }
  }
  puts "eco: $crossing kept nets on M1 or M2 under or beside [llength $boxes] new, resized or moved cells"

  # Take them off every net that the routed level's marker report names,
  # so that the detailed router routes it again around the kept routes
  # (T17's 25 shorts at the slices' west edges stood for 30 passes)
  set report $::out/reports/5_route_drc.rpt
  if {![file exists $report]} {
    flow_fail "eco: no marker report of the routed level at $report"
  }
  set handle [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  set marked 0
  set missing {}
  foreach item $names {
    set name [string range $item 4 end]
    if {$name in {VDD VSS}} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      lappend missing $name
    } elseif {![dict exists $rerouted $name]} {
      dict set rerouted $name 1
      incr marked
    }
  }
  puts "eco: [llength $names] nets in the routed level's marker report, $marked more to route again,\
    [llength $missing] not found[expr {[llength $missing] ? " ([lrange $missing 0 4])" : ""}]"

  # Take every signal wire off where the level routes the whole of it
  # again (eco_keep_routes 0): the route of the changed nets alone stopped
  # with DRT-1231 in its third pass on every attempt at the top (run T19)
  if {!$::eco_keep_routes} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set rerouted [$net getName] 1
      }
    }
  }

  # Take the wires off and list the nets
  set dropped [drop_wires [dict keys $rerouted]]
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr kept
    }
  }
  puts "eco: [dict size $rerouted] changed nets, wires of $dropped taken off, $kept nets keep their routes"
  set handle [open $::out/reports/6_eco_nets.txt w]
  puts $handle [join [lsort -dictionary [dict keys $rerouted]] \n]
  close $handle
}

# Print the cells that the steps added, resized, swapped to another flavor
# or moved, from the database, the new ones by master (before: dict of cell
# name to master, location and orientation)
proc eco_cell_counts {before} {
  set new {}
  set resized 0
  set swapped 0
  set moved 0
  set same 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      dict incr new $master
      continue
    }
    lassign [dict get $before $name] old_master place orient
    if {[master_family $old_master] ne [master_family $master]} {
      incr resized
    } elseif {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } elseif {$old_master ne $master} {
      incr swapped
    } else {
      incr same
    }
  }
  set added [tcl::mathop::+ 0 {*}[dict values $new]]
  set removed [expr {[dict size $before] - $same - $swapped - $resized - $moved}]
  puts "eco: $added cells added, $resized resized, $swapped swapped to another flavor, $moved moved,\
    $same unchanged, $removed removed"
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
      if {[$net getWire] eq "NULL"} {
        flow_fail "detailed route stopped at $name, whose net [$net getName] has no wires to take off"
      }
      odb::dbWire_destroy [$net getWire]
      puts "eco: no access point at $name, wires of [$net getName] dropped"
    }
    progress eco "detailed route stopped at [llength $pins] pins, routing again (attempt [expr {$attempt + 1}])"
  }
}
