# TopMetal2 lines too close together

# Add a VDD and a VSS line across the straps in the middle of the core, each
# 6 um wide and 100 um long, with 3 um between them
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {net offset} {VDD 0 VSS 9} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set left [expr {$x + $offset * $dbu}]
  odb::dbSBox_create $swire $layer $left $y [expr {$left + 6 * $dbu}] [expr {$y + 100 * $dbu}] STRIPE
}
