# Fill an ECO round's layout again in a session of its own, and hold every
# row site to a cell.
#
# The fill that flow/eco.tcl places at the end of its long session leaves
# sites empty: the seventh 135 MHz round left 57 sites of the core's bottom
# row and a triangle of 151 um of row in the bottom-left corner of the core
# empty (the sixth round 7.2 um, rev140's round 8 351 um), where the
# fresh flow's layout was full. A single sg13g2_fill_1 at the end of that
# bottom row then broke pSD.k (pSD area under 0.25 um2) in the kit's extra
# DRC rules. Read again in a new session, filler_placement filled all of it
# (49 cells on that round's layout). The shape, a triangle spreading from
# the core's corner, is what the legalizer's search leaves where new cells
# start at the origin; the grid of that long session is taken to keep
# their first places, which was not traced further.
#
# ECO_OUT: the round's folder, whose final.odb is read and written again,
# with the DEF that the GDS is streamed from. IRX_REFILL_CHECK_ONLY=1 only
# counts the empty sites of IRX_REFILL_ODB and fails on any; with
# IRX_REFILL_REMOVE=N it first takes N fill cells out (the bad case).

proc empty_sites {block} {
  # Row by row, the stretches that no instance covers, in sites
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set empty 0
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    # Cells that start in this row or in the row below it (a double-height
    # cell covers both)
    set spans {}
    if {[dict exists $by_row $y]} {
      set spans [dict get $by_row $y]
    }
    foreach {ry cells} $by_row {
      if {$ry < $y && $ry + $height * 2 > $y} {
        foreach span $cells {
          lappend spans $span
        }
      }
    }
    set at [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x1 <= $at || $x0 >= [$box xMax]} {
        continue
      }
      if {$x0 > $at} {
        incr empty [expr {($x0 - $at) / $site}]
        lappend stretches [list [expr {($x0 - $at) / $site}] $at $y]
      }
      set at [expr {max($at, $x1)}]
    }
    if {$at < [$box xMax]} {
      incr empty [expr {([$box xMax] - $at) / $site}]
      lappend stretches [list [expr {([$box xMax] - $at) / $site}] $at $y]
    }
  }
  foreach stretch [lrange [lsort -integer -decreasing -index 0 $stretches] 0 4] {
    lassign $stretch sites x y
    puts "refill: $sites empty sites from ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  return $empty
}

if {[info exists ::env(IRX_REFILL_CHECK_ONLY)] && $::env(IRX_REFILL_CHECK_ONLY) == 1} {
  read_db $::env(IRX_REFILL_ODB)
  # The bad case: the same layout with IRX_REFILL_REMOVE fill cells taken out
  if {[info exists ::env(IRX_REFILL_REMOVE)] && $::env(IRX_REFILL_REMOVE) > 0} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {$removed < $::env(IRX_REFILL_REMOVE) && [[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "refill: took $removed fill cells out for the bad case"
  }
  set empty [empty_sites [ord::get_db_block]]
  if {$empty > 0} {
    puts "refill: FAIL $empty empty row sites in $::env(IRX_REFILL_ODB)"
    exit 1
  }
  puts "refill: PASS no empty row site in $::env(IRX_REFILL_ODB)"
  exit 0
}

set out $::env(ECO_OUT)
read_db $out/final.odb
set block [ord::get_db_block]
set before [empty_sites $block]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set after [empty_sites $block]
puts "refill: $before empty row sites before, $after after"
if {$after > 0} {
  puts "refill: FAIL $after row sites still empty"
  exit 1
}
write_db $out/final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
puts "refill: wrote $out/final.odb"
