# Top clock trees

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Take the overflow SRAMs off the core clock net. The tree builder would
# clock them on the slices' macro tree, well ahead of the registers.
set sram_clocks {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}
puts "clock: took [expr {[llength $sram_clocks] / 2}] SRAM clock pins off the tree"

# Take the slices' clock pins off too. They are fed from the root below,
# ahead of the registers by their own insertion delay.
set block_clocks {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] in $block_masters} {
    set iterm [$inst findITerm clk]
    lappend block_clocks $iterm
    $iterm disconnect
  }
}
puts "clock: took [llength $block_clocks] block clock pins off the tree"

# Build both trees. The builder puts the clock gates and the free flops on
# trees of their own and balances them only coarsely, so the
# branches are balanced again below.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets
set ::clock_tree_built 1

# The tree builder copies the AXI tree's test-mode mux to drive a lockup
# latch on its own (clone_*, run T9). The constraints switch the mux's clk
# input off by instance, so the copy would pass both clocks to the latch:
# hang the copies' loads back on the mux and remove the copies.
set axi_mux [$block findInst u_axi_clock_mux.u_cell]
set axi_root [[$axi_mux findITerm Y] getNet]
set merged 0
foreach inst [$block getInsts] {
  if {![string match "clone_*u_axi_clock_mux.u_cell" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $axi_root
      incr merged
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "clock: [expr {$merged ? "$merged loads of copies of the AXI clock mux hung back on it" : "no copy of the AXI clock mux"}]"
set_propagated_clock [all_clocks]

# Arrival in ps of the core clock at a pin at the slow corner (name: instance/pin)
proc pin_arrival {name} {
  sta::worst_slack -max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Balance the core tree
set delay_count 0
set core_target [balance_branches clk]

# Insertion delay of a hardened block at the slow corner in ps, the rising
# max_clock_tree_path of its clock pin in its timing view (master: name)
proc block_insertion {master} {
  set handle [open [dict get $::block_liberty slow]]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
    flow_fail "no max_clock_tree_path in the timing view of $master"
  }
  return $value
}

# Drive a clock pin through a buffer placed at the given point and fed from
# the given net, and a repeater at the pin. Returns the two buffers (iterm:
# clock pin; source: dbNet; tag: name part; x, y: the buffer's place).
proc feed_clock_pin {iterm source tag x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_root_buffer]
  set feed [odb::dbInst_create $block $master clkbuf_${tag}_feed]
  set wire [odb::dbNet_create $block clknet_${tag}_feed]
  set repeater [odb::dbInst_create $block $master clkbuf_${tag}_pin]
  set pin_net [odb::dbNet_create $block clknet_${tag}_pin]
  $wire setSigType CLOCK
  $pin_net setSigType CLOCK
  [$feed findITerm A] connect $source
  [$feed findITerm Y] connect $wire
  [$repeater findITerm A] connect $wire
  [$repeater findITerm Y] connect $pin_net
  $iterm connect $pin_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  $repeater setLocation $pin_x $pin_y
  $repeater setPlacementStatus PLACED
  return [list $feed $repeater]
}

# Feed each slice's clock pin from the clock root: a buffer beside the root
# drives a repeater at the pin. The slice's registers are clocked its
# insertion delay after the pin, so the pin is aimed that much ahead of the
# top's registers, and delayed where it comes earlier still. A pin that
# comes late even from the root is reported: the top's registers would then
# need a later target.
set root_net [[$block findBTerm clk] getNet]
set root_x 0
set root_y 0
foreach pin [[$block findBTerm clk] getBPins] {
  set box [$pin getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach iterm $block_clocks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set insertion [block_insertion $master]
  set target [expr {$core_target - $insertion}]
  lassign [feed_clock_pin $iterm $root_net block_[$inst getId] $root_x $root_y] feed repeater
  detailed_placement
  estimate_parasitics -placement
  set arrival [pin_arrival [$inst getName]/clk]
  if {$arrival < $target - $clock_balance_tolerance} {
    delay_clock_input [$repeater findITerm A] [expr {int(round(($target - $arrival) / $clock_balance_delay))}]
    detailed_placement
    estimate_parasitics -placement
  }
  set final [pin_arrival [$inst getName]/clk]
  puts [format "clock: %s clock pin at %.1f ps, target %.1f ps (registers %.1f ps less %.1f ps inside)%s" [$inst getName] \
    $final $target $core_target $insertion [expr {$final > $target + $clock_balance_tolerance ? ", LATE from the root" : ""}]]
}

# Hang each SRAM on the core tree through a buffer beside the nearest free
# leaf buffer and a repeater at its pin, whatever the distance, to keep the
# clock-pin slew low. The feed is taken from the lowest level of the tree
# at which the SRAM does not come late, and delayed where it comes early.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
sta::worst_slack -max
foreach {iterm root} $sram_clocks {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    if {![clock_net_is_free [[$leaf findITerm A] getNet] $root]} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set feed [$best findITerm A]
  lassign [feed_clock_pin $iterm [$feed getNet] sram_[$sram getId] {*}[$best getLocation]] twin repeater

  # Move the feed up the tree while the SRAM comes late, then delay it
  # where the SRAM comes early
  while {1} {
    estimate_parasitics -placement
    set arrival [pin_arrival [$sram getName]/clk]
    set driver [[[$twin findITerm A] getNet] getFirstOutput]
    if {$arrival <= $core_target + $clock_balance_tolerance || $driver eq "NULL" \
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[$driver getInst] findITerm A]
    [$twin findITerm A] disconnect
    [$twin findITerm A] connect [$feed getNet]
  }
  if {$arrival < $core_target - $clock_balance_tolerance} {
    delay_clock_input [$twin findITerm A] [expr {int(round(($core_target - $arrival) / $clock_balance_delay))}]
    estimate_parasitics -placement
    set arrival [pin_arrival [$sram getName]/clk]
  }
  puts [format "clock: %s fed from %s, %.1f um from the leaf, arrives %.1f ps against a target of %.1f ps" [$sram getName] \
    [[$feed getNet] getName] [expr {$best_distance / double($units)}] $arrival $core_target]
}

# Balance the AXI tree on its own, then delay it at its root, after the
# test-mode mux, until its registers are clocked with the core registers
# they exchange data with. The core tree spans the whole die and is much
# the longer.
set axi_root [[$block findITerm u_axi_clock_mux.u_cell/Y] getNet]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
lassign [[[$block findITerm u_axi_clock_mux.u_cell/Y] getInst] getLocation] root_x root_y
balance_branches axi_clk
lassign [branch_arrivals clk] core_mean
lassign [branch_arrivals axi_clk] axi_mean
puts [format "clock: mean arrival clk %.1f ps, axi_clk %.1f ps before balancing" $core_mean $axi_mean]

# Put a chain of delay buffers on the AXI root (count: buffers to add)
proc add_axi_delay {count} {
  global axi_root block delay_master root_x root_y axi_delay_count
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master clkbuf_axi_delay_$axi_delay_count]
    set net [odb::dbNet_create $block clknet_axi_delay_$axi_delay_count]
    $net setSigType CLOCK
    foreach iterm [$axi_root getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $axi_root
    [$buffer findITerm Y] connect $net
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    set axi_root $net
    incr axi_delay_count
  }
}

# Size the chain from the delay of four buffers, then correct once. The
# first buffer is not counted, because it also takes the tree's load off the
# mux. Each measurement walks every register, so the chain is not grown one
# buffer at a time.
set axi_delay_count 0
if {$core_mean - $axi_mean > $clock_balance_tolerance} {
  add_axi_delay 1
  lassign [branch_arrivals axi_clk] base
  add_axi_delay 4
  lassign [branch_arrivals axi_clk] axi_mean
  set one_buffer [expr {max(($axi_mean - $base) / 4.0, 1.0)}]
  puts [format "clock: %.1f ps a delay buffer" $one_buffer]
  foreach attempt {1 2} {
    set more [expr {min(round(($core_mean - $axi_mean) / $one_buffer), $clock_axi_buffers - $axi_delay_count)}]
    if {$more <= 0} {
      break
    }
    add_axi_delay $more
    lassign [branch_arrivals axi_clk] axi_mean
  }
}
puts [format "clock: %d delay buffers on the AXI root, mean arrival clk %.1f ps, axi_clk %.1f ps" $axi_delay_count $core_mean $axi_mean]
