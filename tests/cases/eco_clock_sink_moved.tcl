# ECO that hangs a register on another clock leaf

# Move the clock pin of the core reset synchroniser's output register to the
# net of another clock tree buffer
set block [ord::get_db_block]
set register [$block findInst [get_full_name [get_cells u_core/u_core_reset/u_sync/q*]]]
set clock_pin [$register findITerm CLK]
set leaf [$clock_pin getNet]
foreach inst [$block getInsts] {
  if {[string match clktree_* [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && $net ne $leaf} {
      break
    }
  }
}
$clock_pin disconnect
$clock_pin connect $net
puts "eco_clock_sink_moved: [$register getName]/CLK moved from [$leaf getName] to [$net getName]"
