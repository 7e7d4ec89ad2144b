# Floorplan with a back-to-back pair of strips that abut

# Move strip 2 of antenna 0 up against strip 1
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {a0_s1\y} [$inst getName]]} {
    set upper $inst
  }
  if {[[$inst getMaster] isBlock] && [regexp {a0_s2\y} [$inst getName]]} {
    set lower $inst
  }
}
lassign [$lower getLocation] x y
$lower setPlacementStatus PLACED
$lower setLocation $x [expr {[[$upper getBBox] yMin] - [[$lower getMaster] getHeight]}]
