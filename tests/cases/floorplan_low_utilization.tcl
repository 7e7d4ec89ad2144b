# Floorplan that has lost the logic of the Doppler pass

# Remove every combinational cell of the pass unit
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isSequential] && [string match u_core/u_pass/* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "floorplan_low_utilization: $removed cells removed"
