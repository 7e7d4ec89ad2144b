# Floorplan and scan check

read_db $::env(IRX_CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Apply a test case that spoils the design or the settings, in a scope of its own
if {[info exists ::env(IRX_CHECK_CASE)] && $::env(IRX_CHECK_CASE) ne ""} {
  puts "case $::env(IRX_CHECK_CASE)"
  apply {{} {source $::env(IRX_CHECK_CASE)}}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_x [microns [expr {([$core xMin] + [$core xMax]) / 2.0}]]
set core_y [microns [expr {([$core yMin] + [$core yMax]) / 2.0}]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Check that the core is square
if {abs($core_width - $core_height) <= $row_height} {
  pass [format "core %.2f by %.2f um is square" $core_width $core_height]
} else {
  fail [format "core %.2f by %.2f um is not square" $core_width $core_height]
}

# Measure the utilization of cells and macros
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros {}
set scan_flops 0
set plain_flops 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$master isSequential]} {
      if {[regexp {^sg13g2_sdf} [$master getName]]} {
        incr scan_flops
      } elseif {[regexp {^sg13g2_df} [$master getName]]} {
        incr plain_flops
      }
    }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "     %d standard cells of %.0f um2, %d macros of %.0f um2, core %.0f um2" $cells $cell_area [llength $macros] $macro_area [expr {$core_width * $core_height}]]
set target $::env(IRX_UTILIZATION)
set tolerance 3.0

# Before the trees and repairs the cells have grown by less than the outline
# allows for, so a placed layout is held to the share that they will grow from
if {![info exists ::env(IRX_CHECK_STAGE)] || $::env(IRX_CHECK_STAGE) ne "final"} {
  set core_area [expr {$core_width * $core_height}]
  set final_cells [expr {$target / 100.0 * $core_area - $macro_area}]
  set placed_cells [expr {$final_cells / $::env(IRX_PLACE_GROWTH) * $::env(IRX_PLACED_GROWTH)}]
  set target [format %.1f [expr {100.0 * ($placed_cells + $macro_area) / $core_area}]]
  puts "     placed cells are held to $target% of the core, before the trees and repairs"
}
if {abs($utilization - $target) <= $tolerance} {
  pass [format "utilization %.1f%% of cells and macros, target %s%% within %.1f points" $utilization $target $tolerance]
} else {
  fail [format "utilization %.1f%% of cells and macros, target %s%% within %.1f points" $utilization $target $tolerance]
}
if {$unplaced == 0} {
  pass "every instance is placed"
} else {
  fail "$unplaced instances are not placed"
}

# Check the strips: count, orientation, quadrant and pin-edge channel
set quadrants {0 {-1 1} 1 {1 1} 2 {-1 -1} 3 {1 -1}}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list $inst [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
if {[llength $macros] == 16} {
  pass "16 SRAM strips"
} else {
  fail "[llength $macros] SRAM strips, expected 16"
}
set keepouts {}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $region]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ""]
  }
}
set min_channel 60.0

# The flow removes the channel regions before the clock trees, so a final
# layout is not held to them
set channel_regions [expr {![info exists ::env(IRX_CHECK_STAGE)] || $::env(IRX_CHECK_STAGE) ne "final"}]
if {!$channel_regions} {
  puts "     channel regions are left out on a final layout"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc covering {area boxes} {
  lassign $area x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 1e-3 && $by0 <= $y0 + 1e-3 && $bx1 >= $x1 - 1e-3 && $by1 >= $y1 - 1e-3} {
      return $box
    }
  }
  return ""
}

# Keep strips apart by the N-well spacing to another net, since the SRAM's
# N-well and Metal2 reach its top edge
set strip_gap 1.8
set close 0
foreach entry $boxes {
  foreach other $boxes {
    if {[lindex $entry 0] eq [lindex $other 0] || [[lindex $entry 0] getName] > [[lindex $other 0] getName]} {
      continue
    }
    lassign [lrange $entry 1 4] ax0 ay0 ax1 ay1
    lassign [lrange $other 1 4] bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($dx, $dy) < $strip_gap - 1e-3} {
      incr close
      puts [format "     %s and %s stand %.3f um apart" [[lindex $entry 0] getName] [[lindex $other 0] getName] [expr {max($dx, $dy)}]]
    }
  }
}
if {$close == 0} {
  pass [format "every two strips stand at least %.1f um apart" $strip_gap]
} else {
  fail [format "%d pairs of strips stand closer than %.1f um" $close $strip_gap]
}

# Keep the rows off the strips' top and bottom edges by the N-well spacing to
# another net plus the N-wells' reach past the SRAM edge and below a row
set row_gap 2.5
set close_rows 0
foreach entry $boxes {
  lassign $entry inst x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box xMax]] <= $x0 || [microns [$box xMin]] >= $x1} {
      continue
    }
    set above [expr {[microns [$box yMin]] - $y1}]
    set below [expr {$y0 - [microns [$box yMax]]}]
    if {($above > -1e-3 && $above < $row_gap) || ($below > -1e-3 && $below < $row_gap)} {
      incr close_rows
    }
  }
}
if {$close_rows == 0} {
  pass [format "no row comes closer than %.1f um to a strip edge" $row_gap]
} else {
  fail [format "%d rows come closer than %.1f um to a strip edge" $close_rows $row_gap]
}

foreach entry $boxes {
  lassign $entry inst x0 y0 x1 y1
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    fail "$name is turned ($orientation)"
  }

  # Find the antenna group and its quadrant
  if {![regexp {a([0-3])_s([0-3])} $name -> antenna strip]} {
    fail "$name names no antenna and strip"
    continue
  }
  lassign [dict get $quadrants $antenna] side_x side_y
  set middle_x [expr {($x0 + $x1) / 2.0}]
  set middle_y [expr {($y0 + $y1) / 2.0}]
  if {($middle_x - $core_x) * $side_x <= 0 || ($middle_y - $core_y) * $side_y <= 0} {
    fail "$name of antenna $antenna lies outside its quadrant"
  }

  # The pins are on the bottom edge in R0 and MY, on the top edge in MX and R180
  if {$orientation in {R0 MY}} {
    set channel [list $x0 [expr {$y0 - $min_channel}] $x1 $y0]
  } else {
    set channel [list $x0 $y1 $x1 [expr {$y1 + $min_channel}]]
  }
  set clear [expr {[lindex $channel 1] >= [microns [$core yMin]] - 1e-3 && [lindex $channel 3] <= [microns [$core yMax]] + 1e-3}]
  foreach other $boxes {
    if {[lindex $other 0] ne $inst && [overlaps $channel [lrange $other 1 4]]} {
      set clear 0
    }
  }

  # The channel must open toward the middle of the core, so nothing may stand between it and the centre line
  if {$side_x < 0} {
    set mouth [list $x1 [lindex $channel 1] $core_x [lindex $channel 3]]
  } else {
    set mouth [list $core_x [lindex $channel 1] $x0 [lindex $channel 3]]
  }
  foreach other $boxes {
    if {[overlaps $mouth [lrange $other 1 4]]} {
      set clear 0
    }
  }
  if {$clear} {
    pass [format "%s antenna %d strip %d %s faces a clear channel of %.0f um that opens toward the centre" $name $antenna $strip $orientation $min_channel]
  } else {
    fail [format "%s antenna %d strip %d %s has no clear channel of %.0f um on its pin edge, open toward the centre" $name $antenna $strip $orientation $min_channel]
  }
  if {!$channel_regions} {
    continue
  }
  set keepout [covering $channel $keepouts]
  if {$keepout eq ""} {
    fail "$name channel is open to other logic"
    continue
  }

  # The strip's port registers must sit in its channel
  set region [lindex $keepout 4]
  set outside 0
  set registers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [[$inst getMaster] isSequential] && [regexp "u_port_a${antenna}_s${strip}\[/.\]" [$inst getName]]} {
      incr registers
      if {$region eq "" || [$inst getGroup] eq "NULL" || [[$inst getGroup] getRegion] ne $region} {
        incr outside
      }
    }
  }
  if {$registers > 0 && $outside == 0} {
    pass "$name channel is kept out, and holds the $registers port registers"
  } else {
    fail "$name channel holds [expr {$registers - $outside}] of $registers port registers"
  }
}

# Check the pad edges
set expected_edges {
  io_clk west smp_data west smp_tag west
  res_data east res_valid east res_frame east
  core_clk south rst_n south test_mode south scan_en south scan_in south scan_out south
}
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

proc edge_of {inst} {
  global die_x0 die_y0 die_x1 die_y1
  set box [$inst getBBox]
  set x [expr {[microns [$box xMin]] / 2.0 + [microns [$box xMax]] / 2.0}]
  set y [expr {[microns [$box yMin]] / 2.0 + [microns [$box yMax]] / 2.0}]
  set distances [list [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north]
  set best [lsort -real -stride 2 -index 0 $distances]
  return [lindex $best 1]
}

set pads_on {west {} east {} south {} north {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
    dict lappend pads_on [edge_of $inst] $inst
  }
}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set base [regsub {\[\d+\]$} $port {}]
  if {![dict exists $expected_edges $base]} {
    continue
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    fail "port $port reaches no pad"
    continue
  }
  set edge [edge_of $pad]
  if {$edge ne [dict get $expected_edges $base]} {
    fail "port $port has its pad [$pad getName] on the $edge edge, expected [dict get $expected_edges $base]"
  }
}
set clock_pad [$block findInst u_pad_core_clk]
set leftmost ""
foreach inst [dict get $pads_on south] {
  if {$leftmost eq "" || [[$inst getBBox] xMin] < [[$leftmost getBBox] xMin]} {
    set leftmost $inst
  }
}
if {$clock_pad ne "NULL" && $leftmost eq $clock_pad} {
  pass "core_clk pad is next to the southwest corner"
} else {
  fail "core_clk pad is not the first pad from the southwest corner"
}

# Check the supply pads and the count on each edge
set places [expr {int(($die_x1 - $die_x0 - 2 * ($::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH))) / $::env(IO_WIDTH))}]
foreach edge {west east south north} {
  set signals 0
  set core_supplies 0
  set io_supplies 0
  foreach inst [dict get $pads_on $edge] {
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPadVdd - sg13g2_IOPadVss { incr core_supplies }
      sg13g2_IOPadIOVdd - sg13g2_IOPadIOVss { incr io_supplies }
      default { incr signals }
    }
  }
  set count [llength [dict get $pads_on $edge]]
  puts "     $edge edge: $count pads of $places places, $signals signal, $core_supplies core supply, $io_supplies I/O supply"
  if {$count > $places || $count > 27} {
    fail "$edge edge holds $count pads"
  }
  if {$edge eq "north" && $signals > 0} {
    fail "north edge carries $signals signal pads"
  }
  if {$edge in {north south west} && $core_supplies < 2} {
    fail "$edge edge has no core supply pair"
  }
  if {$edge eq "east" && $core_supplies > 0} {
    fail "east edge has core supply pads"
  }
  if {$edge eq "east" && $io_supplies < 2 * int(ceil($signals / 6.0))} {
    fail "east edge has $io_supplies I/O supply pads for $signals outputs"
  }
}
pass "pads checked against the pad list"

# Keep an I/O filler between neighbouring pads, since some supply pads break the rules where they abut
set abutting 0
foreach edge {west east south north} {
  set spans {}
  foreach inst [dict get $pads_on $edge] {
    set box [$inst getBBox]
    if {$edge in {west east}} {
      lappend spans [list [$box yMin] [$box yMax]]
    } else {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    if {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1] < $dbu} {
      incr abutting
    }
  }
}
if {$abutting == 0} {
  pass "no two pads abut"
} else {
  fail "$abutting pairs of pads abut with no filler between them"
}

# Collect the TopMetal2 shapes of the top block: the special wires of every
# net (rings, straps and pad connections), signal wires, pins and fill. Vias
# are left out, because their TopMetal2 lies inside the lines they join.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set shapes {}
set kinds {}

proc add_shape {kind x0 y0 x1 y1} {
  global shapes kinds
  if {![dict exists $shapes [list $x0 $y0 $x1 $y1]]} {
    dict set shapes [list $x0 $y0 $x1 $y1] $kind
    dict incr kinds $kind
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
        add_shape [string tolower [$box getWireShapeType]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {![$shape isVia] && [$piece cget -layer] eq $top_metal} {
          add_shape wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal} {
        add_shape pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $top_metal} {
    set box [$fill getRect]
    add_shape fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Measure the TopMetal2 spacing: lines wider than 5 um keep 5 um from their
# neighbours where they run side by side for more than 50 um
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
set boxes [dict keys $shapes]
set count [llength $boxes]
set close_pairs {}
for {set first 0} {$first < $count} {incr first} {
  lassign [lindex $boxes $first] ax0 ay0 ax1 ay1
  if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide} {
    continue
  }
  for {set second 0} {$second < $count} {incr second} {
    lassign [lindex $boxes $second] bx0 by0 bx1 by1
    if {$second == $first || ($second < $first && min($bx1 - $bx0, $by1 - $by0) > $wide)} {
      continue
    }
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    if {($gap_x > 0 && $gap_x < $wide && -$gap_y > $run) || ($gap_y > 0 && $gap_y < $wide && -$gap_x > $run)} {
      lappend close_pairs [list $first $second]
    }
  }
}
set found {}
dict for {kind number} $kinds {
  lappend found "$number $kind"
}
puts "     TopMetal2 shapes: [join $found {, }]"
foreach pair [lrange $close_pairs 0 9] {
  set places {}
  foreach index $pair {
    set box [lindex $boxes $index]
    lappend places [format "%s (%.2f %.2f %.2f %.2f)" [dict get $shapes $box] {*}[lmap value $box {microns $value}]]
  }
  puts "     [join $places { and }]"
}
if {$count == 0} {
  fail "no TopMetal2 shape in the top block"
} elseif {[llength $close_pairs] == 0} {
  pass "TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side ($count shapes)"
} else {
  set pairs [llength $close_pairs]
  fail "TopMetal2 lines wider than 5 um run side by side closer than 5 um, [expr {$pairs == 1 ? "one pair" : "$pairs pairs"}]"
}

# Check the scan flip-flops and, once stitched, the chains
if {$plain_flops == 0 && $scan_flops > 0} {
  pass "all $scan_flops flip-flops are scan flip-flops"
} else {
  fail "$plain_flops flip-flops without scan, $scan_flops with scan"
}
# A scan input reaches its chain's first SCD pin directly or through
# buffers and delay cells, which the timing repairs put on long nets and
# in front of hold-critical pins
proc scan_reaches_scd {net depth} {
  if {$net eq "NULL" || $depth > 12} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    if {[[$load getMTerm] getName] eq "SCD"} {
      return 1
    }
    set master [[[$load getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && \
          [scan_reaches_scd [[[$load getInst] findITerm X] getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}
set chains 0
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isPad]} {
      continue
    }
    set core_net [[[$iterm getInst] findITerm p2c] getNet]
    if {$core_net eq "NULL"} {
      continue
    }
    if {[scan_reaches_scd $core_net 0]} {
      incr stitched
    }
  }
  incr chains
}
if {$stitched == 0} {
  pass "scan chains are not stitched yet, $chains scan inputs"
} elseif {$stitched == 6} {
  pass "6 scan chains"
} else {
  fail "$stitched scan chains start at the scan inputs, expected 6"
}

# Check the routing layers of the flow
set low $::env(MIN_ROUTING_LAYER)
set high $::env(MAX_ROUTING_LAYER)
set tech [ord::get_db_tech]
set allowed {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend allowed [[$tech findLayer $name] getRoutingLevel]
}
set low_level [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]
if {$low_level in $allowed && $high_level in $allowed} {
  pass "signals route on $low to $high"
} else {
  fail "signals route on $low to $high, outside Metal1 to Metal5"
}
set wired_above 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [lindex $allowed end]} {
      incr wired_above
      break
    }
  }
}
if {$wired_above == 0} {
  pass "no signal wire above Metal5"
} else {
  fail "$wired_above signal nets have wires above Metal5"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
