# Scan chains

# Find the clock pad that drives a flip-flop, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      return [$inst getName]
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Find the core side net of a pad, and make one where the pad drives nothing yet
proc pad_net {block pad pin} {
  set iterm [[$block findInst $pad] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block ${pad}_$pin]
  }
  return [$iterm getNet]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flip-flops into their clock domains
set domains {u_pad_core_clk {} u_pad_io_clk {}}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan flip-flop [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}

# Order each domain in a serpentine of 40 um bands and cut it into its chains
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
set chains {}
foreach {source count first} {u_pad_core_clk 5 0 u_pad_io_clk 1 5} {
  set ordered [serpentine [dict get $domains $source] [expr {40 * $dbu}]]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    dict set chains [expr {$first + $chain}] [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  }
}

# Keep a synchroniser's first stage off the end of a chain
dict for {chain members} $chains {
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [regexp {stage1} [[lindex $members $last] getName]]} {
    incr last -1
  }
  set members [concat [lrange $members 0 $last-1] [lrange $members $last+1 end] [list [lindex $members $last]]]
  dict set chains $chain $members
}

# Stitch the chains from the scan input pads to the scan output pads
set enable [pad_net $block u_pad_scan_en p2c]
dict for {chain members} $chains {
  set previous [pad_net $block u_pad_scan_in_$chain p2c]
  foreach inst $members {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain${chain}_[$inst getId]]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # Take the scan output pad off its tie cell
  set pad_input [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set tied [$pad_input getNet]
  $pad_input disconnect
  if {$tied ne "NULL"} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $pad_input connect $previous
  puts "stitch: chain $chain has [llength $members] flip-flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
