# Floorplan with a turned strip and signals on TopMetal1

# Turn the first strip of antenna 1 and let signals climb above Metal5
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {a1_s0} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}
set ::env(MAX_ROUTING_LAYER) TopMetal1
