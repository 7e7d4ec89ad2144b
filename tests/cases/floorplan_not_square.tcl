# Floorplan with a core that is not square

# Take 100 um off the top of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {100 * [$block getDbUnitsPerMicron]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $cut}]]
