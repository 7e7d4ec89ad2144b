# Floorplan with a row right above a strip

# Add a row that starts on the top edge of strip 0 of antenna 2
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {a2_s0\y} [$inst getName]]} {
    set strip [$inst getBBox]
  }
}
set row [lindex [$block getRows] 0]
set site [$row getSite]
odb::dbRow_create $block spoilt_row $site [$strip xMin] [$strip yMax] R0 HORIZONTAL 100 [$site getWidth]
