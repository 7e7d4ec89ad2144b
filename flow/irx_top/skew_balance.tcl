# Clock balancing on extracted parasitics

# Find the register and SRAM clock pins below a clock net, through the tree's
# buffers and, if asked, through the clock gates. Antenna diodes on the tree's
# nets are no sinks.
proc balance_sinks {net {through_gates 1}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clktree_* [$inst getName]]} {
      lappend pins {*}[balance_sinks [[$inst findITerm X] getNet] $through_gates]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      if {$through_gates} {
        lappend pins {*}[balance_sinks [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Read a pin's latest rising clock arrival at the slow corner from its paths'
# tags, since a session with several corners gives a pin one arrival over all
# of them
proc balance_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrival -1e9
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner] && $corner eq $::balance_corner} {
      set arrival [expr {max($arrival, 1e9 * [$path arrival])}]
    }
  }
  $paths finish
  return $arrival
}

proc balance_range {pins} {
  sta::worst_slack_cmd max
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set arrival [balance_arrival $pin]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

# Size the core_clk tree's buffers so that every register and SRAM sees the
# clock within the window below the latest. Late branches are upsized from
# the leaves up, then early ones downsized from the root down, one size step
# at a time, each step kept only if it brings the branch closer. The
# parasitics of the routed nets stay as they are, so a step is judged on them.
proc balance_clock {window {corner slow}} {
  set ::balance_corner $corner
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set all [balance_sinks [[[$block findInst clktree_core_trunk_0] findITerm X] getNet]]

  # Give every tree buffer at least the drive of sg13g2_buf_4, since weaker
  # ones left clock edges slower than 150 ps at the typical corner
  set raised 0
  foreach inst [$block getInsts] {
    if {[string match clktree_* [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [$inst getName] sg13g2_buf_4
      incr raised
    }
  }
  puts "balance: $raised tree buffers raised to sg13g2_buf_4"
  if {$window <= 0} {
    return
  }
  lassign [balance_range $all] earliest latest
  puts [format "balance: %d sinks clocked at %.3f to %.3f ns before" [llength $all] $earliest $latest]

  # Order the tree's buffers from the root down
  set levels {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clktree_core(_[0-9]+)+$} $name]} {
      lappend levels [list [regexp -all {_} $name] $inst]
    } elseif {[regexp {^clktree_gate[0-9]+(_[0-9]+)*$} $name]} {
      lappend levels [list [expr {100 + [regexp -all {_} $name]}] $inst]
    }
  }
  set top_down [lmap entry [lsort -integer -index 0 $levels] {lindex $entry 1}]
  foreach inst $top_down {
    set pins([$inst getName]) [balance_sinks [[$inst findITerm X] getNet]]
  }

  # Speed the latest branches up toward the rest
  set target [expr {$earliest + $window}]
  set resized 0
  foreach inst [lreverse $top_down] {
    set branch $pins([$inst getName])
    if {[llength $branch] == 0} {
      continue
    }
    while {1} {
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      lassign [balance_range $branch] low high
      if {$high <= $target || $size < 0 || $size == [llength $sizes] - 1} {
        break
      }
      replace_cell [$inst getName] [lindex $sizes [expr {$size + 1}]]
      lassign [balance_range $branch] new_low new_high
      if {$new_high >= $high - 0.005} {
        replace_cell [$inst getName] [lindex $sizes $size]
        break
      }
      incr resized
    }
  }
  lassign [balance_range $all] earliest latest
  puts [format "balance: %d buffers upsized, %.3f to %.3f ns" $resized $earliest $latest]

  # Slow the earliest branches down toward the latest
  set floor [expr {$latest - $window}]
  set resized 0
  foreach inst $top_down {
    set branch $pins([$inst getName])
    if {[llength $branch] == 0} {
      continue
    }
    while {1} {
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      lassign [balance_range $branch] low high
      if {$low >= $floor || $size <= 0} {
        break
      }
      replace_cell [$inst getName] [lindex $sizes [expr {$size - 1}]]
      lassign [balance_range $branch] new_low new_high
      if {$new_high > $latest || $new_low <= $low + 0.005} {
        replace_cell [$inst getName] [lindex $sizes $size]
        break
      }
      incr resized
    }
  }
  lassign [balance_range $all] earliest latest
  puts [format "balance: %d buffers downsized, %d sinks clocked at %.3f to %.3f ns after" \
    $resized [llength $all] $earliest $latest]
}
