# Standard cells changed by the timing ECO

read_db $::env(IRX_CHECK_ODB)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(IRX_ECO_START)
set start_block [[$start_db getChip] getBlock]
set limit $::env(IRX_ECO_MAX_CHANGED_PCT)
puts "check_eco_cells: $::env(IRX_CHECK_ODB) against $::env(IRX_ECO_START), limit $limit%"

# Apply a test case that spoils the design, in a scope of its own
if {[info exists ::env(IRX_CHECK_CASE)] && $::env(IRX_CHECK_CASE) ne ""} {
  puts "case $::env(IRX_CHECK_CASE)"
  apply {{} {source $::env(IRX_CHECK_CASE)}}
}

# Fill is left out, because every round removes and places it afresh
proc standard_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER" || [$master getName] in $::env(FILL_CELLS)} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_cells [standard_cells $start_block]
set cells [standard_cells $block]
if {[dict size $start_cells] == 0} {
  puts "FAIL no standard cells in $::env(IRX_ECO_START)"
  exit 1
}

# Sort the changes
foreach kind {added removed resized moved} {
  set count($kind) 0
}
set masters [dict create]
dict for {name cell} $cells {
  lassign $cell master location orient
  if {![dict exists $start_cells $name]} {
    set kind added
  } else {
    lassign [dict get $start_cells $name] start_master start_location start_orient
    if {$master ne $start_master} {
      set kind resized
    } elseif {$location ne $start_location || $orient ne $start_orient} {
      set kind moved
    } else {
      continue
    }
  }
  incr count($kind)
  dict incr masters "$kind $master"
}
dict for {name cell} $start_cells {
  if {![dict exists $cells $name]} {
    incr count(removed)
    dict incr masters "removed [lindex $cell 0]"
  }
}

# Report each kind of cell, then the share
foreach key [lsort [dict keys $masters]] {
  puts [format "  %-8s %-28s %6d" {*}$key [dict get $masters $key]]
}
set changed [expr {$count(added) + $count(removed) + $count(resized) + $count(moved)}]
set share [expr {100.0 * $changed / [dict size $start_cells]}]
set summary [format "%d of %d standard cells changed (%.2f%%): %d added, %d removed, %d resized, %d moved" \
  $changed [dict size $start_cells] $share $count(added) $count(removed) $count(resized) $count(moved)]
if {$share > $limit} {
  puts "FAIL $summary, above $limit%"
  exit 1
}
puts "ok   $summary"
puts "check_eco_cells: passed"
