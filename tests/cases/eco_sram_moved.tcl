# ECO that shifts an SRAM

# Move the first SRAM up by one row
set block [ord::get_db_block]
set sram [$block findInst u_core/u_pass/u_cube/u_sram_a0_s0/u_macro]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y + 3780}]
puts "eco_sram_moved: [$sram getName] moved to [$sram getLocation]"
