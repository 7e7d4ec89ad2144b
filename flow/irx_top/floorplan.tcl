# Floorplan

source $::env(IRX_FLOW)/pads.tcl

# Share each tie cell among up to eight pins. The SRAMs' idle test port and
# the reset pins of registers without a reset would otherwise take one tie
# cell each, over 12,000 in all.
set block [ord::get_db_block]
set tie_cells {}
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  dict set tie_cells $cell $port
}
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $tie_cells [$master getName]]} {
    continue
  }
  set net [[$inst findITerm [dict get $tie_cells [$master getName]]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    # Name the net apart from the cell, since both share one namespace in a netlist
    set name [$inst getName]_$first
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_tie]
    [$copy findITerm [dict get $tie_cells [$master getName]]] connect $copy_net
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      $load disconnect
      $load connect $copy_net
    }
    incr added
  }
}
puts "floorplan: added $added tie cells, each drives up to eight pins"
