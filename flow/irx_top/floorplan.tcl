# Floorplan

source $::env(IRX_FLOW)/pads.tcl

# Share each tie cell among up to eight pins. The SRAMs' idle test port and
# the reset pins of registers without a reset would otherwise take one tie
# cell each, over 12,000 in all.
set block [ord::get_db_block]
proc irx_pin_x {iterm} {
  return [[[lindex [[$iterm getMTerm] getMPins] 0] getBBox] xMin]
}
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
  set macro_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_loads [list [$iterm getInst] [irx_pin_x $iterm] $iterm]
    } else {
      lappend loads $iterm
    }
  }

  # Give each run of four neighbouring SRAM pins its own tie cell, so that
  # no tie net runs along the crowded pin edge of a strip
  set groups {}
  set run {}
  set run_inst ""
  foreach entry [lsort -index 0 [lsort -index 1 -integer $macro_loads]] {
    lassign $entry load_inst x iterm
    if {$load_inst ne $run_inst || [llength $run] == 4} {
      if {[llength $run] > 0} {
        lappend groups $run
      }
      set run {}
      set run_inst $load_inst
    }
    lappend run $iterm
  }
  if {[llength $run] > 0} {
    lappend groups $run
  }
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    lappend groups [lrange $loads $first [expr {$first + 7}]]
  }

  # Keep the first group on the original cell
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    # Name the net apart from the cell, since both share one namespace in a netlist
    set name [$inst getName]_$index
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_tie]
    [$copy findITerm [dict get $tie_cells [$master getName]]] connect $copy_net
    foreach load $group {
      $load disconnect
      $load connect $copy_net
    }
    incr added
  }
}
puts "floorplan: added $added tie cells, each drives up to eight pins"
