# Clock trees by hand

set ::clock_block [ord::get_db_block]
set ::clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set ::clock_fanout 8
set ::clock_count 0
set ::clock_buffers {}

# Find the sink pins of a net, with their centres
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # An SRAM is clocked at its pin on the edge that faces its channel
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$found} {
        set x $pin_x
        set y $pin_y
      }
    }
    lappend sinks [list $x $y $iterm]
  }
  return $sinks
}

proc clock_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The SRAM strips stand in columns. Their obstructions cover Metal1 to
# Metal4, and Metal5 runs across them only horizontally, so a net whose pins
# lie between different strips of one column routes around the strips' ends:
# on the closure layout, 54 clock nets did so at 1.94 times their half
# perimeter, and they set the latest arrivals. A sink's zone is the gap
# between strips of a column that it lies in, or "open" outside the columns.
proc clock_zones {} {
  set ::clock_columns {}
  set columns [dict create]
  foreach inst [$::clock_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend columns [list [$box xMin] [$box xMax]] [$box yMin] [$box yMax]
  }
  # Cuts that split no gap: the middle of every strip
  set ::clock_cuts_y {}
  dict for {range edges} $columns {
    set edges [lsort -integer $edges]
    lappend ::clock_columns [list {*}$range $edges]
    foreach {low high} $edges {
      lappend ::clock_cuts_y [expr {($low + $high) / 2}]
    }
  }
  set ::clock_cuts_y [lsort -integer -unique $::clock_cuts_y]
  set ::clock_cuts_x {}
  foreach column $::clock_columns {
    lappend ::clock_cuts_x [lindex $column 0] [lindex $column 1]
  }
}

proc clock_zone {x y} {
  if {![info exists ::clock_columns]} {
    clock_zones
  }
  set index 0
  foreach column $::clock_columns {
    lassign $column x_min x_max edges
    if {$x >= $x_min && $x <= $x_max} {
      set below 0
      foreach edge $edges {
        if {$edge < $y} {
          incr below
        }
      }
      # A point on a strip, such as an SRAM pin, belongs to the gap beside
      # its nearer edge
      if {$below % 2 == 1} {
        set low [lindex $edges [expr {$below - 1}]]
        set high [lindex $edges $below]
        if {$high - $y < $y - $low} {
          incr below
        } else {
          incr below -1
        }
      }
      return "$index,[expr {$below / 2}]"
    }
    incr index
  }
  return open
}

# Number of columns in which the sinks lie in more than one gap
proc clock_crossings {sinks} {
  set seen [dict create]
  foreach sink $sinks {
    set zone [clock_zone [lindex $sink 0] [lindex $sink 1]]
    if {$zone ne "open"} {
      lassign [split $zone ,] column gap
      dict set seen $column $gap 1
    }
  }
  set count 0
  dict for {column gaps} $seen {
    if {[dict size $gaps] > 1} {
      incr count
    }
  }
  return $count
}

# Split sinks into parts of near-equal size by cuts across the longer side.
# Where that cut leaves a part whose sinks lie between different strips of a
# column, a cut through the middle of a strip or along a column's side is
# taken instead, if it crosses fewer and no part then exceeds limit sinks
# a part.
proc clock_split {sinks parts {limit 0}} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set axis 0
  if {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]} {
    set axis 1
  }
  set sorted [lsort -integer -index $axis $sinks]
  set low_parts [expr {$parts / 2}]
  set high_parts [expr {$parts - $low_parts}]
  set low_count [expr {int(round(double([llength $sinks]) * $low_parts / $parts))}]
  set low [lrange $sorted 0 [expr {$low_count - 1}]]
  set high [lrange $sorted $low_count end]
  if {$limit > 0 && [clock_crossings $sinks] > 0} {
    set best_crossings [expr {[clock_crossings $low] + [clock_crossings $high]}]
    set best_skew 0
    foreach {cut_axis cuts} [list 0 $::clock_cuts_x 1 $::clock_cuts_y] {
      foreach cut $cuts {
        set below {}
        set above {}
        foreach sink $sinks {
          if {[lindex $sink $cut_axis] < $cut} {
            lappend below $sink
          } else {
            lappend above $sink
          }
        }
        set count [llength $below]
        if {$count == 0 || [llength $above] == 0 || $count > $low_parts * $limit || \
              [llength $above] > $high_parts * $limit} {
          continue
        }
        set crossings [expr {[clock_crossings $below] + [clock_crossings $above]}]
        set skew [expr {abs($count - $low_count)}]
        if {$crossings < $best_crossings || ($crossings == $best_crossings && $skew < $best_skew)} {
          set best_crossings $crossings
          set best_skew $skew
          set low [lsort -integer -index $cut_axis $below]
          set high [lsort -integer -index $cut_axis $above]
        }
      }
    }
  }
  return [concat \
    [clock_split $low $low_parts $limit] \
    [clock_split $high $high_parts $limit]]
}

# Collect the row segments by height. The rows are already cut around the
# macros and their halos, so a site in a row is a legal place for a buffer.
proc clock_rows {} {
  set ::clock_row_segments [dict create]
  foreach row [$::clock_block getRows] {
    set box [$row getBBox]
    dict lappend ::clock_row_segments [$box yMin] [list [$box xMin] [$box xMax] \
      [[$row getSite] getWidth] [$row getOrient]]
  }
  set ::clock_row_heights [lsort -integer [dict keys $::clock_row_segments]]
}

# Move an instance to the row site nearest the given lower-left corner.
# Buffers left on a macro or in its halo were pushed up to 140 um away by
# the legalizer, so every tree cell goes to a row site from the start.
proc clock_snap {inst x y} {
  if {![info exists ::clock_row_heights]} {
    clock_rows
  }
  set width [[$inst getMaster] getWidth]
  set heights $::clock_row_heights
  set count [llength $heights]
  set low 0
  set high $count
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $heights $middle] < $y} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  set best ""
  set below [expr {$low - 1}]
  set above $low
  while {$below >= 0 || $above < $count} {
    set candidates {}
    if {$below >= 0} {
      lappend candidates [lindex $heights $below]
    }
    if {$above < $count} {
      lappend candidates [lindex $heights $above]
    }
    set nearest [expr {min(abs([lindex $candidates 0] - $y), abs([lindex $candidates end] - $y))}]
    if {$best ne "" && $nearest >= $best} {
      break
    }
    foreach row_y $candidates {
      set dy [expr {abs($row_y - $y)}]
      foreach segment [dict get $::clock_row_segments $row_y] {
        lassign $segment x_min x_max site orient
        set last [expr {$x_min + (($x_max - $x_min - $width) / $site) * $site}]
        if {$last < $x_min} {
          continue
        }
        set site_x [expr {$x_min + int(round(double($x - $x_min) / $site)) * $site}]
        set site_x [expr {max($x_min, min($last, $site_x))}]
        set distance [expr {abs($site_x - $x) + $dy}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set best_place [list $site_x $row_y $orient]
        }
      }
    }
    incr below -1
    incr above
  }
  lassign $best_place site_x row_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $row_y
}

# Regroup the sinks around the group centres, nearest pairs first, with at
# most limit sinks a group. The cuts alone can leave a group in two clumps
# far apart, whose branches then set the latest arrival.
proc clock_refine {groups limit} {
  set limit [expr {int($limit)}]
  set sinks [concat {*}$groups]
  for {set pass 0} {$pass < 3} {incr pass} {
    set centres [lmap group $groups {clock_centre $group}]
    set centre_zones [lmap centre $centres {clock_zone {*}$centre}]
    set pairs {}
    set index 0
    foreach sink $sinks {
      set zone [clock_zone [lindex $sink 0] [lindex $sink 1]]
      set part 0
      foreach centre $centres centre_zone $centre_zones {
        set distance [expr {abs([lindex $sink 0] - [lindex $centre 0]) + abs([lindex $sink 1] - [lindex $centre 1])}]
        # Between two gaps of one column the wire goes round a strip's end
        if {$zone ne $centre_zone && $zone ne "open" && $centre_zone ne "open" && \
              [lindex [split $zone ,] 0] == [lindex [split $centre_zone ,] 0]} {
          lassign [lindex $::clock_columns [lindex [split $zone ,] 0]] x_min x_max
          set x [lindex $sink 0]
          incr distance [expr {2 * min($x - $x_min, $x_max - $x)}]
        }
        lappend pairs [list $distance $index $part]
        incr part
      }
      incr index
    }
    set taken [lrepeat [llength $sinks] 0]
    set regrouped [lrepeat [llength $groups] {}]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance index part
      if {[lindex $taken $index] || [llength [lindex $regrouped $part]] >= $limit} {
        continue
      }
      lset taken $index 1
      lset regrouped $part end+1 [lindex $sinks $index]
    }
    set groups [lsearch -all -inline -not -exact $regrouped {}]
  }
  return $groups
}

# Place a clock buffer and give it a fresh output net
proc clock_add_buffer {name x y} {
  set inst [odb::dbInst_create $::clock_block $::clock_buffer $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  clock_snap $inst [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  # Name the net apart from the buffer, since both share one namespace in a netlist
  set net [odb::dbNet_create $::clock_block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  incr ::clock_count
  return $inst
}

proc clock_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Build a tree over the sinks and return its top buffer. Every sink sees
# the same number of buffers, and no buffer drives more than the fanout
# limit. A wide region is halved while the depth allows it, so that no net
# carries long branches to many loads; below that each level splits its
# sinks evenly.
proc clock_build {sinks name {depth 0}} {
  set count [llength $sinks]
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if {$depth == 0} {
    set depth [clock_depth $count]
    if {$span > $::clock_span} {
      incr depth $::clock_wide_levels
    }
  }
  if {$depth == 1} {
    lassign [clock_centre $sinks] x y
    set inst [clock_add_buffer $name $x $y]
    foreach sink $sinks {
      clock_move [lindex $sink 2] [[$inst findITerm X] getNet]
    }
    lappend ::clock_buffers $inst
    return $inst
  }
  set least [expr {int(ceil(double($count) / pow($::clock_fanout, $depth - 1) - 1e-9))}]
  if {$span > $::clock_span} {
    set parts [expr {max(2, $least)}]
  } else {
    set parts [expr {max($least, int(ceil(pow($count, 1.0 / $depth) - 1e-9)))}]
  }
  set parts [expr {max(1, min($::clock_fanout, $parts, $count))}]
  set children {}
  set index 0
  set groups [clock_split $sinks $parts [expr {int(pow($::clock_fanout, $depth - 1))}]]
  if {$depth == 2} {
    set groups [clock_refine $groups $::clock_fanout]
  }
  foreach group $groups {
    set child [clock_build $group ${name}_$index [expr {$depth - 1}]]
    set box [$child getBBox]
    lappend children [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$child findITerm A]]
    incr index
  }
  lassign [clock_centre $children] x y
  set inst [clock_add_buffer $name $x $y]
  foreach child $children {
    clock_move [lindex $child 2] [[$inst findITerm X] getNet]
  }
  lappend ::clock_buffers $inst
  return $inst
}

proc clock_depth {count} {
  set depth 1
  while {pow($::clock_fanout, $depth) < $count} {
    incr depth
  }
  return $depth
}

# Join a net to a buffer input by repeaters along a path of corners
proc clock_trunk {net corners spacing name} {
  set index 0
  set previous [lindex $corners 0]
  set travelled 0
  set repeaters {}
  foreach corner [lrange $corners 1 end] {
    lassign $previous x0 y0
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$travelled + $spacing <= $length} {
      set travelled [expr {$travelled + $spacing}]
      set fraction [expr {double($travelled) / $length}]
      lappend repeaters [list [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set travelled [expr {$travelled - $length}]
    set previous $corner
  }
  foreach point $repeaters {
    set inst [clock_add_buffer ${name}_$index {*}$point]
    [$inst findITerm A] connect $net
    set net [[$inst findITerm X] getNet]
    incr index
  }
  return $net
}
