# Clock tree with a slow leaf

# Find the output register of the core reset synchroniser and its clock leaf
set block [ord::get_db_block]
set register [get_cells u_core/u_core_reset/u_sync/q*]
if {[llength $register] != 1} {
  error "clock_slow_leaf: [llength $register] registers match u_core/u_core_reset/u_sync/q*"
}
set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
set net [get_nets -of_objects $clock_pin]
set location [[$block findInst [get_full_name $register]] getLocation]

# Put a chain of eight delay cells between the leaf and the clock pin
disconnect_pin $net $clock_pin
for {set index 0} {$index < 8} {incr index} {
  set name clock_slow_leaf_$index
  make_instance $name sg13g2_dlygate4sd3_1
  [$block findInst $name] setLocation {*}$location
  [$block findInst $name] setPlacementStatus PLACED
  connect_pin $net $name/A
  set net [make_net ${name}_out]
  connect_pin $net $name/X
}
connect_pin $net $clock_pin
puts "clock_slow_leaf: 8 delay cells before [get_full_name $clock_pin]"
