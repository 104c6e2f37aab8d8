# Layout pictures

set level $::env(LEVEL)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
set image_dir [expr {[info exists ::env(IMAGE_DIR)] ? $::env(IMAGE_DIR) : "doc/images"}]
set picture [dict get {3_place placed 5_route routed 6_final routed} $stage]
source flow/$level/setup.tcl
set reports $::env(BUILD_DIR)/$level/reports
file mkdir $reports $image_dir
read_db $::env(BUILD_DIR)/$level/$stage.odb
set block [ord::get_db_block]

# Size the page
# The layout takes the page width less a column on its right for the key
# and the scale bar, and it is drawn at image_width and scaled down.
set page_width 800
set key_width 120
set layout_width [expr {$page_width - $key_width}]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
lassign $area die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set microns_per_pixel [expr {$die_width / $layout_width}]
set layout_height [expr {round(($die_top - $die_bottom) / $microns_per_pixel)}]
set zoom [expr {double($image_width) / $layout_width}]

# Show cells and macros without filler and tap cells
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# Fill the macros and name them
# Labels are sized in points at the drawing scale, and a label is kept
# inside the die by an estimate of its width, since the names are wider
# than the narrow SRAMs.
set label_points 11
set char_microns [expr {0.8 * $label_points * $microns_per_pixel}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  gui::highlight_inst [$inst getName] 3

  set name [string map {\\ ""} [$inst getName]]
  regexp {[^.]*\[[0-9]+\]} $name name
  set half [expr {[string length $name] * $char_microns / 2 + 2 * $microns_per_pixel}]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, $die_left + $half), $die_right - $half)}]
  add_label -position [list $x $y] -color white -size [expr {round($label_points * $zoom)}] $name
}

if {$picture eq "placed"} {
  # Shade the cell density in bins of about 8 pixels, without the taps
  set bin [expr {max(1, round(8 * $microns_per_pixel))}]
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement Taps 0
  gui::set_heatmap Placement GridX $bin
  gui::set_heatmap Placement GridY $bin
  gui::set_heatmap Placement Alpha 110
  gui::set_heatmap Placement ShowLegend 0
  gui::set_heatmap Placement rebuild
} else {
  # Show the signal routing by layer without the power grid
  set layer_colors {#4d7fff #33cc66 #e6d033 #ff8a1f #40d8e8 #f0f0f0 #b07fff #ff5050}
  set first [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
  set last [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
  set key {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level_number [$layer getRoutingLevel]
    if {$level_number < $first || $level_number > $last} {
      continue
    }
    set color [lindex $layer_colors [expr {$level_number - $first}]]
    gui::set_display_controls "Layers/[$layer getName]" visible true
    gui::set_display_controls "Layers/[$layer getName]" color ${color}c0
    lappend key [$layer getName] $color
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
}

# Draw the layout
set full $reports/${level}_${picture}_full.png
save_image -area $area -width $image_width $full
puts "image: drew $full at $image_width pixels"

# Draw the density legend alone, from an empty area beside the die
if {$picture eq "placed"} {
  gui::set_heatmap Placement ShowLegend 1
  set legend $reports/${level}_legend.png
  save_image -area [list [expr {$die_right + 100}] 0 [expr {$die_right + 200}] 100] -width 400 $legend
  exec convert $legend -trim +repage $legend
}

# Pick the longest scale bar that fits the column
set bar_microns 1
foreach length {1 2 5 10 20 50 100 200 500} {
  if {$length / $microns_per_pixel <= $key_width - 30} {
    set bar_microns $length
  }
}
set bar_pixels [expr {round($bar_microns / $microns_per_pixel)}]

# Trace the die outline, which the drawing shows only faintly
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [expr {min(round(([ord::dbu_to_microns [$point x]] - $die_left) / $microns_per_pixel), $layout_width - 1)}]
  set y [expr {min(round(($die_top - [ord::dbu_to_microns [$point y]]) / $microns_per_pixel), $layout_height - 1)}]
  lappend outline $x,$y
}

# Lay out the key column
set font DejaVu-Sans
set left [expr {$layout_width + 12}]
set column [list -background black -gravity NorthWest -extent ${page_width}x$layout_height \
  -fill none -stroke #c8c8c8 -strokewidth 2 -draw "polyline $outline" -stroke none \
  -font $font -pointsize 11 -fill white]
if {$picture eq "placed"} {
  lappend column -annotate +$left+6 "cell density" $legend -geometry +$left+26 -composite
} else {
  lappend column -annotate +$left+6 "signal layers"
  set y 28
  foreach {name color} $key {
    lappend column -fill $color -draw "rectangle $left,$y [expr {$left + 14}],[expr {$y + 10}]" \
      -fill white -annotate +[expr {$left + 22}]+[expr {$y - 2}] $name
    incr y 18
  }
}
set bar_bottom [expr {$layout_height - 8}]
lappend column -draw "rectangle $left,[expr {$bar_bottom - 4}] [expr {$left + $bar_pixels}],$bar_bottom" \
  -annotate +$left+[expr {$bar_bottom - 22}] "$bar_microns \u00b5m"

# Scale down and add the column
set png $image_dir/${level}_$picture.png
exec convert $full -resize ${layout_width}x {*}$column +dither -colors 256 $png
puts "image: wrote $png, [file size $png] bytes"
