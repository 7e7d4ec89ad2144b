# Structure that the timing ECO keeps

read_db $::env(IRX_CHECK_ODB)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(IRX_ECO_START)
set start_block [[$start_db getChip] getBlock]
puts "check_eco_fixed: $::env(IRX_CHECK_ODB) against $::env(IRX_ECO_START)"

# Apply a test case that spoils the design, in a scope of its own
if {[info exists ::env(IRX_CHECK_CASE)] && $::env(IRX_CHECK_CASE) ne ""} {
  puts "case $::env(IRX_CHECK_CASE)"
  apply {{} {source $::env(IRX_CHECK_CASE)}}
}

proc is_clock_cell {inst} {
  return [expr {[string match clktree_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# Collect macros, pads and clock cells with their places
proc fixed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set group SRAM
    } elseif {[$master isPad] || [string match PAD* [$master getType]]} {
      set group pad
    } elseif {[is_clock_cell $inst]} {
      set group "clock cell"
    } else {
      continue
    }
    dict set cells $group [$inst getName] \
      [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# Collect the pins of every net on a clock cell. A clock gate's enable side is
# left out, because the ECO may buffer it.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc clock_nets {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![is_clock_cell $inst]} {
      continue
    }
    set gate [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {$gate && [[$iterm getMTerm] getName] ni {CLK GCLK}} {
        continue
      }
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# Collect the shapes of every supply net
proc supply_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend boxes "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
      }
    }
    dict set shapes [$net getName] [lsort $boxes]
  }
  return $shapes
}

# List what the first list holds and the second does not
proc missing {items others} {
  set seen [dict create]
  foreach item $others {
    dict set seen $item 1
  }
  return [lmap item $items {expr {[dict exists $seen $item] ? [continue] : $item}}]
}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# Compare the cells
set start_cells [fixed_cells $start_block]
set cells [fixed_cells $block]
foreach group {SRAM pad "clock cell"} {
  if {![dict exists $start_cells $group]} {
    fail "no ${group}s in $::env(IRX_ECO_START)"
    continue
  }
  set start_group [dict get $start_cells $group]
  set group_cells [expr {[dict exists $cells $group] ? [dict get $cells $group] : {}}]
  set differ 0
  dict for {name cell} $start_group {
    if {![dict exists $group_cells $name]} {
      fail "$group $name is missing"
      incr differ
    } elseif {[dict get $group_cells $name] ne $cell} {
      fail "$group $name changed from {$cell} to {[dict get $group_cells $name]}"
      incr differ
    }
  }
  dict for {name cell} $group_cells {
    if {![dict exists $start_group $name]} {
      fail "$group $name was added"
      incr differ
    }
  }
  if {$differ == 0} {
    puts "ok   [dict size $start_group] ${group}s unchanged"
  }
}

# Compare the clock nets' pins
set start_nets [clock_nets $start_block]
set nets [clock_nets $block]
set differ 0
dict for {name pins} $start_nets {
  if {![dict exists $nets $name]} {
    fail "clock net $name is missing or no longer on a clock cell"
    incr differ
  } elseif {[dict get $nets $name] ne $pins} {
    set now [dict get $nets $name]
    set lost [missing $pins $now]
    set gained [missing $now $pins]
    fail "clock net $name lost {[lrange $lost 0 4]} and gained {[lrange $gained 0 4]}"
    incr differ
  }
}
dict for {name pins} $nets {
  if {![dict exists $start_nets $name]} {
    fail "clock net $name was added"
    incr differ
  }
}
if {$differ == 0} {
  puts "ok   [dict size $start_nets] clock nets keep their pins"
}

# Compare the supply shapes
set start_shapes [supply_shapes $start_block]
set shapes [supply_shapes $block]
set differ 0
set count 0
dict for {name boxes} $start_shapes {
  incr count [llength $boxes]
  if {![dict exists $shapes $name]} {
    fail "supply net $name is missing"
    incr differ
  } elseif {[dict get $shapes $name] ne $boxes} {
    set now [dict get $shapes $name]
    set lost [missing $boxes $now]
    set gained [missing $now $boxes]
    fail "supply net $name lost [llength $lost] shapes {[lrange $lost 0 2]} and gained [llength $gained] {[lrange $gained 0 2]}"
    incr differ
  }
}
dict for {name boxes} $shapes {
  if {![dict exists $start_shapes $name]} {
    fail "supply net $name was added"
    incr differ
  }
}
if {$differ == 0} {
  puts "ok   $count shapes of [dict size $start_shapes] supply nets unchanged"
}

if {$failures > 0} {
  puts "check_eco_fixed: $failures differences"
  exit 1
}
puts "check_eco_fixed: passed"
