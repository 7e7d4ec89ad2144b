# SRAM strips

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(IRX_CHANNEL_DEPTH)
set corridor $::env(IRX_WEST_CORRIDOR)

# Find the strips by antenna and strip number
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {a([0-3])_s([0-3])} [$inst getName] -> antenna strip]} {
    error "macro [$inst getName] names no antenna and strip"
  }
  if {[dict exists $strips $antenna,$strip]} {
    error "two macros for antenna $antenna strip $strip"
  }
  dict set strips $antenna,$strip $inst
}
if {[dict size $strips] != 16} {
  error "found [dict size $strips] strips, expected 16"
}
set master [[dict get $strips 0,0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Snap to the rows and sites
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Move a strip by whole rows, away from the strip placed before it, until each
# of its pin edges lies in a global routing tile that the strips cover by at
# most the given share. A tile mostly covered by a strip has no room left to
# reach the pins in it, and the trial layout overflowed there. Each check is
# an offset of the pin edge from y, the side of the edge that the strip lies
# on, and the largest share.
set tile $::env(IRX_ROUTING_TILE)
proc align_pins {y step checks tile} {
  for {set move 0} {$move < 60} {incr move} {
    set fits 1
    foreach check $checks {
      lassign $check offset side largest
      set edge [expr {$y + $offset}]
      set into [expr {$edge - $tile * floor($edge / $tile + 1e-9)}]
      set share [expr {$side eq "above" ? ($tile - $into) / $tile : $into / $tile}]
      # A top edge right on a tile line puts the pins in the tile below it
      if {$side eq "below" && $into < 0.5} {
        set share 1.0
      }
      if {$share > $largest} {
        set fits 0
      }
    }
    if {$fits} {
      return $y
    }
    set y [expr {$y + $step}]
  }
  error "no row puts the pin edges of a strip at y [format %.2f $y] clear of the routing tiles"
}

# Stack each group as two back-to-back pairs whose pin edges face a shared channel.
# R0 has the pins on the bottom edge and MX on the top edge. North groups start
# at the top edge of the core, south groups at the bottom edge. Each pair snaps
# away from the previous one so that no channel is shallower than asked. The
# two pin edges of a back-to-back pair move together and can't both clear
# their tiles, so each keeps to half a tile.
# The strips of a pair meet at their top edges, where the N-well and Metal2 of
# the SRAM reach the cell edge, so they stand a gap apart that no row fits in.
set gap $::env(IRX_STRIP_GAP)
set y [snap_down [expr {$core_top - $height}] $core_bottom $row_height]
set y [align_pins $y -$row_height [list {0 above 0.2}] $tile]
dict set slots north 0 [list $y R0]
set y [snap_down [expr {$y - $channel - $height}] $core_bottom $row_height]
set y [align_pins $y -$row_height [list [list $height below 0.55] [list [expr {-$height - $gap}] above 0.55]] $tile]
dict set slots north 1 [list $y MX]
set y [expr {$y - $height - $gap}]
dict set slots north 2 [list $y R0]
set y [snap_down [expr {$y - $channel - $height}] $core_bottom $row_height]
set y [align_pins $y -$row_height [list [list $height below 0.2]] $tile]
dict set slots north 3 [list $y MX]
set y [align_pins $core_bottom $row_height [list [list $height below 0.2]] $tile]
dict set slots south 0 [list $y MX]
set y [snap_up [expr {$y + $height + $channel}] $core_bottom $row_height]
set y [align_pins $y $row_height [list {0 above 0.55} [list [expr {2 * $height + $gap}] below 0.55]] $tile]
dict set slots south 1 [list $y R0]
set y [expr {$y + $height + $gap}]
dict set slots south 2 [list $y MX]
set y [snap_up [expr {$y + $height + $channel}] $core_bottom $row_height]
set y [align_pins $y $row_height [list {0 above 0.2}] $tile]
dict set slots south 3 [list $y R0]

# Antenna 0 northwest, 1 northeast, 2 southwest, 3 southeast
set groups {0 {north west} 1 {north east} 2 {south west} 3 {south east}}
dict for {antenna side} $groups {
  lassign $side vertical horizontal
  if {$horizontal eq "west"} {
    set x [snap_up [expr {$core_left + $corridor}] $core_left $site_width]
  } else {
    set x [snap_down [expr {$core_right - $width}] $core_left $site_width]
  }
  for {set strip 0} {$strip < 4} {incr strip} {
    lassign [dict get $slots $vertical $strip] y orientation
    set inst [dict get $strips $antenna,$strip]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s antenna %d strip %d at %8.2f %8.2f %s" [$inst getName] $antenna $strip $x $y $orientation]
    lappend placed($antenna) [list $x $y $orientation]
  }
}

# Fence the channels between the pin edges. Global placement diverges with
# groups in the channels (GPL-0307) and with empty groups (GPL-0304), so the
# ports join their channels after it.
foreach antenna {0 1 2 3} {
  foreach pair {{0 1} {2 3}} {
    lassign [lindex $placed($antenna) [lindex $pair 0]] x0 y0
    lassign [lindex $placed($antenna) [lindex $pair 1]] x1 y1
    set low [expr {min($y0, $y1) + $height}]
    set high [expr {max($y0, $y1)}]
    set x_high [expr {$x0 + $width}]
    set name channel_a${antenna}_s[join $pair _s]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($low * $dbu)}] [expr {round($x_high * $dbu)}] [expr {round($high * $dbu)}]
    puts [format "macros: channel of antenna %d strips %s from y %.2f to %.2f, depth %.2f" $antenna $pair $low $high [expr {$high - $low}]]
  }
}
