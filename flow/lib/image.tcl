# Placement picture

set level $::env(LEVEL)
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
save_image -area $area -width 800 doc/images/${level}_placed.png
puts "image: wrote doc/images/${level}_placed.png"
