# After global placement

# Take the channel blockages off
foreach irx_blockage [[ord::get_db_block] getBlockages] {
  if {[$irx_blockage getMaxDensity] > 0 && [$irx_blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $irx_blockage
  }
}

source $::env(IRX_FLOW)/stitch.tcl
source $::env(IRX_FLOW)/channels.tcl
