# Channel membership

set irx_block [ord::get_db_block]
set irx_channels {}
foreach irx_region [$irx_block getRegions] {
  if {[regexp {^channel_a([0-3])_s([0-3])_s([0-3])$} [$irx_region getName] -> irx_antenna irx_first irx_second]} {
    set irx_group [lindex [$irx_region getGroups] 0]
    if {$irx_group eq ""} {
      set irx_group [odb::dbGroup_create $irx_region [$irx_region getName]]
    }
    set irx_channel [list $irx_group [lindex [$irx_region getBoundaries] 0]]
    lappend irx_channels $irx_channel
    dict set irx_strip_channel $irx_antenna,$irx_first $irx_channel
    dict set irx_strip_channel $irx_antenna,$irx_second $irx_channel
  }
}
# Take a row more above and below each strip, where slivers without rows remain
set irx_strips {}
set irx_row [[[lindex [$irx_block getRows] 0] getSite] getHeight]
foreach irx_inst [$irx_block getInsts] {
  if {[[$irx_inst getMaster] isBlock]} {
    set irx_box [$irx_inst getBBox]
    lappend irx_strips [odb::new_Rect [$irx_box xMin] [expr {[$irx_box yMin] - $irx_row}] [$irx_box xMax] [expr {[$irx_box yMax] + $irx_row}]]
  }
}

# Put each port's cells into its channel. Those that global placement left
# outside move next to the pins that they connect to, first the ones wired
# to the strip and then the rest, so that they spread along the channel.
proc irx_pin_centre {inst} {
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ([[$other_inst getMaster] isBlock] || [info exists ::irx_settled($other_inst)])} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend xs $x
        }
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
}

set irx_ports 0
set irx_outside {}
array unset ::irx_settled
foreach irx_inst [$irx_block getInsts] {
  if {[$irx_inst getGroup] ne "NULL" || ![[$irx_inst getMaster] isCore]} {
    continue
  }
  if {![regexp {u_port_a([0-3])_s([0-3])[/.]} [$irx_inst getName] -> irx_antenna irx_strip]} {
    continue
  }
  lassign [dict get $irx_strip_channel $irx_antenna,$irx_strip] irx_group irx_box
  $irx_group addInst $irx_inst
  incr irx_ports
  lassign [$irx_inst getLocation] irx_x irx_y
  if {$irx_x >= [$irx_box xMin] && $irx_x < [$irx_box xMax] && $irx_y >= [$irx_box yMin] && $irx_y < [$irx_box yMax]} {
    set ::irx_settled($irx_inst) 1
  } else {
    lappend irx_outside [list $irx_inst $irx_box]
  }
}
foreach irx_pass {1 2} {
  foreach irx_entry $irx_outside {
    lassign $irx_entry irx_inst irx_box
    if {[info exists ::irx_settled($irx_inst)]} {
      continue
    }
    lassign [$irx_inst getLocation] irx_x irx_y
    set irx_centre [irx_pin_centre $irx_inst]
    if {$irx_centre ne ""} {
      set irx_x $irx_centre
    } elseif {$irx_pass == 1} {
      continue
    }
    set irx_x [expr {min(max($irx_x, [$irx_box xMin]), [$irx_box xMax] - [[$irx_inst getMaster] getWidth])}]
    set irx_y [expr {min(max($irx_y, [$irx_box yMin]), [$irx_box yMax] - [[$irx_inst getMaster] getHeight])}]
    $irx_inst setLocation $irx_x $irx_y
    set ::irx_settled($irx_inst) 1
  }
}
set irx_moved [llength $irx_outside]

# Add each other cell that lies in a channel or on a strip to the nearest
# channel's group. Repair buffers join no group, and the legalizer can't
# move them through the strips or along a channel to rows outside it.
set irx_added 0
foreach irx_inst [$irx_block getInsts] {
  if {[$irx_inst getGroup] ne "NULL" || ![[$irx_inst getMaster] isCore]} {
    continue
  }
  lassign [$irx_inst getLocation] irx_x irx_y
  set irx_on_strip 0
  foreach irx_box [concat $irx_strips [lmap irx_channel $irx_channels {lindex $irx_channel 1}]] {
    if {$irx_x >= [$irx_box xMin] && $irx_x < [$irx_box xMax] && $irx_y >= [$irx_box yMin] && $irx_y < [$irx_box yMax]} {
      set irx_on_strip 1
      break
    }
  }
  if {!$irx_on_strip} {
    continue
  }
  set irx_best ""
  set irx_distance 0
  foreach irx_channel $irx_channels {
    set irx_box [lindex $irx_channel 1]
    set irx_dx [expr {max(0, max([$irx_box xMin] - $irx_x, $irx_x - [$irx_box xMax]))}]
    set irx_dy [expr {max(0, max([$irx_box yMin] - $irx_y, $irx_y - [$irx_box yMax]))}]
    set irx_far [expr {$irx_dx + $irx_dy}]
    if {$irx_best eq "" || $irx_far < $irx_distance} {
      set irx_best [lindex $irx_channel 0]
      set irx_distance $irx_far
    }
  }
  $irx_best addInst $irx_inst
  incr irx_added
}
puts "channels: $irx_ports port cells in their channels, $irx_moved moved in; $irx_added other cells joined a channel"

# Connect the supplies of the new cells
global_connect
