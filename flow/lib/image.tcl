# Placement picture

set level $::env(LEVEL)
source flow/$level/setup.tcl
read_db $::env(BUILD_DIR)/$level/3_place.odb

# Show cells, macros and pins without the grid
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Name the area, since the offscreen view has no window to fit
set box [[ord::get_db_block] getDieArea]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]

# Draw large enough that the cells show, then scale down for the documents
set full $::env(BUILD_DIR)/$level/reports/${level}_placed_full.png
save_image -area $area -width $image_width $full
exec convert $full -resize 800x -colors 8 doc/images/${level}_placed.png
puts "image: wrote doc/images/${level}_placed.png"
