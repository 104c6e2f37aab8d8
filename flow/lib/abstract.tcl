# Block abstract

set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
file mkdir $out/views

# Write the outline, pins and supply straps of the finished block
# VIEW_SOURCE names an earlier stage's database, as for the timing models.
# The pins and the grid are fixed at the floorplan, so only the obstructions
# can differ from the routed block's.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
read_db $out/$source.odb
set block [ord::get_db_block]
set design_name [$block getName]
set lef $out/views/$design_name.lef
write_abstract_lef -bloat_occupied_layers $lef

# Cut the outline into bands at the height of each corner, each band covered
# between the vertical sides that cross it
set units [expr {double([$block getDbUnitsPerMicron])}]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point x] [$point y]]
}
lappend corners [lindex $corners 0]
set heights [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set bands {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach first [lrange $corners 0 end-1] second [lrange $corners 1 end] {
    lassign $first x1 y1
    lassign $second x2 y2
    if {$x1 == $x2 && min($y1, $y2) < $middle && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  foreach {west east} [lsort -integer $crossings] {
    lappend bands [format "RECT  %g %g %g %g ;" [expr {$west / $units}] [expr {$low / $units}] \
      [expr {$east / $units}] [expr {$high / $units}]]
  }
}

# Cover the outline's bands on every obstruction layer. The writer gives
# each layer the bounding box of its shapes, which grows as routing fills
# the block, so a tree-stage abstract would differ from the routed one, and
# on an L-shaped level the box would block the router's quarter.
set handle [open $lef]
set text [read $handle]
close $handle
set replaced 0
set inside 0
set lines {}
foreach line [split $text \n] {
  set word [lindex [string trim $line] 0]
  if {$word eq "OBS"} {
    set inside 1
  } elseif {$inside && $word eq "END"} {
    set inside 0
  } elseif {$inside && $word eq "LAYER"} {
    set covered 0
  } elseif {$inside && $word eq "RECT"} {
    if {!$covered} {
      set indent [string range $line 0 [expr {[string first R $line] - 1}]]
      lappend lines {*}[lmap band $bands {string cat $indent $band}]
      set covered 1
      incr replaced
    }
    continue
  }
  lappend lines $line
}
if {!$replaced} {
  puts "FAIL: $lef has no obstruction to cover the outline with"
  exit 1
}
set handle [open $lef w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "abstract: $replaced obstruction layers cover the [llength $bands] bands of the outline"
puts "abstract: wrote $lef"
