# Banks on top of each other

# Move bank 1 onto bank 0
set banks [lsort -dictionary [lmap inst [macro_instances] {$inst getName}]]
set block [ord::get_db_block]
set first [$block findInst [lindex $banks 0]]
set second [$block findInst [lindex $banks 1]]
$second setPlacementStatus PLACED
$second setOrient [$first getOrient]
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
check_macros
