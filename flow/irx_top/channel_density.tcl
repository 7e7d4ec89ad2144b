# Sparse channels

# Limit the cell density in the channels during global placement, so that
# other logic stays out. The blockages come off again after it, because the
# row cutter and the legalizer take any blockage as a hard one.
set irx_block [ord::get_db_block]
set irx_dbu [$irx_block getDbUnitsPerMicron]
foreach irx_region [$irx_block getRegions] {
  if {[string match channel_* [$irx_region getName]]} {
    set irx_box [lindex [$irx_region getBoundaries] 0]
    create_blockage -region [lmap irx_value [list [$irx_box xMin] [$irx_box yMin] [$irx_box xMax] [$irx_box yMax]] {expr {$irx_value / double($irx_dbu)}}] \
      -max_density $::env(IRX_CHANNEL_DENSITY)
  }
}
