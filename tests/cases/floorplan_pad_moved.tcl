# Floorplan with a result pad on the north edge

# Swap the res_valid pad with a north supply pad
set block [ord::get_db_block]
set signal [$block findInst u_pad_res_valid]
set supply [$block findInst u_pad_vdd_n3]
set location [$signal getLocation]
set orientation [$signal getOrient]
foreach pad [list $signal $supply] {
  $pad setPlacementStatus PLACED
}
$signal setOrient [$supply getOrient]
$signal setLocation {*}[$supply getLocation]
$supply setOrient $orientation
$supply setLocation {*}$location
