# ECO that cuts the power grid

# Remove the first shape of the first VDD stripe
set block [ord::get_db_block]
set net [$block findNet VDD]
set swire [lindex [$net getSWires] 0]
set box [lindex [$swire getWires] 0]
puts "eco_grid_cut: removing [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] from VDD"
odb::dbSBox_destroy $box
