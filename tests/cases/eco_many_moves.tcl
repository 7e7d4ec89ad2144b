# ECO that moves one standard cell in twenty

# Shift every twentieth logic cell by one site
set block [ord::get_db_block]
set index 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]]
      || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[incr index] % 20 == 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    incr moved
  }
}
puts "eco_many_moves: moved $moved of $index cells by one site"
