# Balance the core_clk tree of a routed layout on its extracted parasitics
#
# Runs in a session of its own with the slow corner alone, so that every
# pin has one arrival. It resizes the tree's buffers and writes the sizes as
# a script of replace_cell commands (IRX_BALANCE_OUT), which the ECO round
# applies before it repairs, legalizes and routes. The routed wires keep
# their extracted parasitics while the sizes change.
#
#   IRX_BALANCE_ODB   routed database
#   IRX_BALANCE_SPEF  its slow-corner SPEF
#   IRX_BALANCE_OUT   the script to write
#   IRX_BALANCE_WINDOW  target spread of the sinks' arrivals, ns (0.40)
#   IRX_BALANCE_MAX_SLEW  largest clock-pin slew that a downsized buffer may
#                         leave at the slow corner, ns (0.22; the typical
#                         corner's limit of 0.15 ns is about two thirds of it)
#   IRX_BALANCE_MOVE_SLEW  clock-pin slew at the slow corner, ns, above which
#                         a sink moves to a nearer leaf buffer of the same
#                         ungated tree (0: no move)
#   IRX_BALANCE_MOVE_GATED  1: a sink of a gated tree moves too, to a nearer
#                         leaf buffer under the same clock gate
#   IRX_BALANCE_SINKS_ONLY  1: only such moves, no resizing and no delay
#                         buffers
#   IRX_BALANCE_FANOUT_REPAIR  1: leaf buffers over the fanout limit give
#                         sinks to nearby leaves

set started [clock seconds]
proc step {text} {
  puts "balance: $text ([expr {[clock seconds] - $::started}] s)"
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
define_corners slow
foreach library [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib] {
  read_liberty -corner slow $library
}
read_db $::env(IRX_BALANCE_ODB)
set ::clock_tree_built 1
read_sdc $::env(IRX_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
read_spef $::env(IRX_BALANCE_SPEF)
set window 0.40
if {[info exists ::env(IRX_BALANCE_WINDOW)]} {
  set window $::env(IRX_BALANCE_WINDOW)
}
set max_slew 0.22
if {[info exists ::env(IRX_BALANCE_MAX_SLEW)]} {
  set max_slew $::env(IRX_BALANCE_MAX_SLEW)
}
set block [ord::get_db_block]
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Least gap below the floor for a delay buffer, about its delay at slow
set delay_step 0.08
step "read $::env(IRX_BALANCE_ODB) with its slow-corner parasitics, mode $::env(SIGNOFF_MODE)"

# Walk the tree from the trunk: each buffer's register and SRAM clock pins,
# through the clock gates, and the buffers in order from the root down.
# Antenna diodes on the tree's nets are no sinks.
set top_down {}
proc walk {net depth {gated 0} {gate ""}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clktree_* [$inst getName]]} {
      lappend ::top_down [list $depth $inst]
      set ::gated([$inst getName]) $gated
      set ::gate_of([$inst getName]) $gate
      set below [walk [[$inst findITerm X] getNet] [expr {$depth + 1}] $gated $gate]
      set ::subtree([$inst getName]) $below
      lappend pins {*}$below
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend pins {*}[walk [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] 1 [$inst getName]]
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
set root [$block findInst clktree_core_trunk_0]
if {$root eq "NULL"} {
  puts "balance: FAIL no core_clk trunk clktree_core_trunk_0"
  exit 1
}
set all [walk [[$root findITerm X] getNet] 0]
set top_down [lmap entry [lsort -integer -index 0 $top_down] {lindex $entry 1}]
# Only the tree below the trunk is sized; the trunk's repeaters stay
set buffers {}
foreach inst $top_down {
  if {![string match clktree_core_trunk_* [$inst getName]] && [llength $subtree([$inst getName])] > 0} {
    lappend buffers $inst
  }
}
foreach pin $all {
  set pin_object($pin) [get_pins $pin]
  if {$pin_object($pin) eq ""} {
    puts "balance: FAIL no pin $pin"
    exit 1
  }
}
puts "balance: pins found"
sta::worst_slack_cmd max
puts "balance: timed"
step "[llength $all] sinks under [llength $buffers] tree buffers"

proc arrivals {} {
  set ::earliest 1e9
  set ::latest -1e9
  foreach pin $::all {
    set arrival [get_property $::pin_object($pin) arrival_max_rise]
    set ::arrival($pin) $arrival
    set ::earliest [expr {min($::earliest, $arrival)}]
    set ::latest [expr {max($::latest, $arrival)}]
  }
}

proc span {inst} {
  set low 1e9
  set high -1e9
  foreach pin $::subtree([$inst getName]) {
    set low [expr {min($low, $::arrival($pin))}]
    set high [expr {max($high, $::arrival($pin))}]
  }
  return [list $low $high]
}

proc out_slew {inst} {
  set pin [get_pins [$inst getName]/X]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set changes [dict create]
proc resize {inst master} {
  set name [$inst getName]
  if {![dict exists $::changes $name]} {
    dict set ::changes $name [list [[$inst getMaster] getName] $master]
  } else {
    dict set ::changes $name [list [lindex [dict get $::changes $name] 0] $master]
  }
  replace_cell $name $master
}

arrivals
set start_earliest $earliest
set start_latest $latest
step [format "sinks clocked at %.3f to %.3f ns, spread %.3f" $earliest $latest [expr {$latest - $earliest}]]

proc driver_buffer {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
  set inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst eq "NULL" || ![string match clktree_* [$inst getName]] || [string match clktree_core_trunk_* [$inst getName]]} {
    return ""
  }
  return $inst
}

# Move each clock sink whose slew at the slow corner passes
# IRX_BALANCE_MOVE_SLEW to the nearest leaf buffer of the ungated tree whose
# output is clocked within IRX_BALANCE_MOVE_WINDOW (0.25 ns) of its own
# leaf's, and which drives no more than 12 pins, if that is less than half as
# far. On the third closure layout u_core/u_integrator/g_antenna[0].req[0]
# hung 358 um from clktree_core_0_0_0_3_2_6, whose seven other sinks lie
# beside it, and its clock pin took 184 ps at the typical corner against
# 150 ps, 0.10 ns of it on the wire. The nearest leaves, 157 um from it,
# clock 0.2 ns earlier, which the sink's own wire delay of 0.1 ns partly
# makes up; the earliest sink is 0.3 ns before it.
set moves {}
set move_slew 0
if {[info exists ::env(IRX_BALANCE_MOVE_SLEW)]} {
  set move_slew $::env(IRX_BALANCE_MOVE_SLEW)
}
set swap 0
if {[info exists ::env(IRX_BALANCE_SWAP)]} {
  set swap $::env(IRX_BALANCE_SWAP)
}
set max_fanout 8
if {[info exists ::env(IRX_BALANCE_MAX_FANOUT)]} {
  set max_fanout $::env(IRX_BALANCE_MAX_FANOUT)
}
set move_window 0.25
if {[info exists ::env(IRX_BALANCE_MOVE_WINDOW)]} {
  set move_window $::env(IRX_BALANCE_MOVE_WINDOW)
}
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# With IRX_BALANCE_MOVE_GATED=1 a sink of a gated tree may move to a leaf
# under its own clock gate: on the seventh closure layout's first sixth
# round, u_core/u_phase/u_cordic/g_stage[2].u_stage/z_out[8] hung about
# 770 um from its leaf clktree_gate1_1_0_0_0_2, whose five other sinks lie
# together, and its clock pin took 151.75 ps at the typical corner against
# 150 ps, while leaves of the same gate with four loads stand 44 to 64 um
# from it. A gated sink moves only to a leaf under the fanout limit.
set move_gated 0
if {[info exists ::env(IRX_BALANCE_MOVE_GATED)]} {
  set move_gated $::env(IRX_BALANCE_MOVE_GATED)
}
if {$move_slew > 0} {
  set leaves {}
  set all_leaves {}
  foreach inst $buffers {
    set name [$inst getName]
    if {($gated($name) && $move_gated != 1) || [string match clktree_core_trunk_* $name]} {
      continue
    }
    set direct 0
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr direct
      }
    }
    if {$direct > 0} {
      lappend all_leaves $inst
      set leaf_loads($name) $loads
      if {$loads <= 12} {
        lappend leaves $inst
      }
    }
  }
  foreach pin $all {
    set slew [pin_slew $pin_object($pin)]
    if {$slew <= $move_slew} {
      continue
    }
    set leaf [driver_buffer $pin]
    if {$leaf eq "" || ($gated([$leaf getName]) && $move_gated != 1)} {
      step [format "sink %s at %.3f ns of slew has no ungated leaf buffer, left" $pin $slew]
      continue
    }
    set gate $gate_of([$leaf getName])
    set sink [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    lassign [inst_centre $sink] sx sy
    lassign [inst_centre $leaf] lx ly
    set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
    set leaf_arrival [get_property [get_pins [$leaf getName]/X] arrival_max_rise]
    set best ""
    set best_distance [expr {$distance / 2}]
    foreach other $leaves {
      if {$other eq $leaf || $gate_of([$other getName]) ne $gate} {
        continue
      }
      # A gated sink goes only to a leaf with room under the fanout limit:
      # giving a sink back (IRX_BALANCE_SWAP) would leave that one as far
      # from the first leaf as the sink was
      if {$gate ne "" && $leaf_loads([$other getName]) >= $max_fanout} {
        continue
      }
      set other_arrival [get_property [get_pins [$other getName]/X] arrival_max_rise]
      if {abs($other_arrival - $leaf_arrival) > $move_window} {
        continue
      }
      lassign [inst_centre $other] ox oy
      set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
      if {$d < $best_distance} {
        set best $other
        set best_distance $d
      }
    }
    if {$best eq ""} {
      # Name the nearest leaf buffers of the ungated tree, whatever their times
      set near {}
      foreach other $all_leaves {
        if {$gate_of([$other getName]) ne $gate} {
          continue
        }
        lassign [inst_centre $other] ox oy
        lappend near [list [$other getName] [expr {abs($sx - $ox) + abs($sy - $oy)}]]
      }
      set text ""
      foreach entry [lrange [lsort -integer -index 1 $near] 0 2] {
        lassign $entry name d
        append text [format " %s (%.0f um, output at %.3f ns, %d loads)" $name [ord::dbu_to_microns $d] \
          [get_property [get_pins $name/X] arrival_max_rise] $leaf_loads($name)]
      }
      step [format "sink %s at %.3f ns of slew, %.0f um from %s (output at %.3f ns): no nearer leaf buffer, left; nearest:%s" \
        $pin $slew [ord::dbu_to_microns $distance] [$leaf getName] $leaf_arrival $text]
      continue
    }
    lappend moves [list $pin [$best getName] [$leaf getName]]
    step [format "sink %s at %.3f ns of slew moves from %s (%.0f um, output at %.3f ns) to %s (%.0f um, output at %.3f ns)" \
      $pin $slew [$leaf getName] [ord::dbu_to_microns $distance] $leaf_arrival [$best getName] \
      [ord::dbu_to_microns $best_distance] [get_property [get_pins [$best getName]/X] arrival_max_rise]]
    # With IRX_BALANCE_SWAP=1, a leaf that the move would raise over the
    # fanout limit (IRX_BALANCE_MAX_FANOUT, 8) gives the sink nearest to the
    # first leaf back to it. On the fourth closure layout the move without
    # it left clktree_core_0_0_0_3_2_4 with 9 loads against 8; every ungated
    # leaf near the sink had 8, and the gated ones clock other registers.
    incr leaf_loads([$best getName])
    incr leaf_loads([$leaf getName]) -1
    if {$swap == 1 && $leaf_loads([$best getName]) > $max_fanout} {
      set give ""
      set give_distance 1e18
      foreach iterm [[[$best findITerm X] getNet] getITerms] {
        set other_sink [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![[$other_sink getMaster] isSequential]} {
          continue
        }
        lassign [inst_centre $other_sink] ox oy
        set d [expr {abs($ox - $lx) + abs($oy - $ly)}]
        if {$d < $give_distance} {
          set give "[$other_sink getName]/[[$iterm getMTerm] getName]"
          set give_distance $d
        }
      }
      if {$give ne ""} {
        lappend moves [list $give [$leaf getName] [$best getName]]
        incr leaf_loads([$best getName]) -1
        incr leaf_loads([$leaf getName])
        step [format "sink %s moves from %s to %s (%.0f um), which keeps %s within %d loads" $give [$best getName] \
          [$leaf getName] [ord::dbu_to_microns $give_distance] [$best getName] $max_fanout]
      }
    }
  }
}

# With IRX_BALANCE_FANOUT_REPAIR=1, each leaf buffer of the ungated tree
# that drives more pins than the fanout limit (IRX_BALANCE_MAX_FANOUT, 8)
# gives sinks to other leaves until it is within it: each time the sink and
# leaf nearest each other, among leaves under the limit whose output is
# clocked within IRX_BALANCE_MOVE_WINDOW of its own. The third closure round
# moved g_antenna[0].req[0] to clktree_core_0_0_0_3_2_4, which then drove 9
# pins against 8 at sign-off.
if {[info exists ::env(IRX_BALANCE_FANOUT_REPAIR)] && $::env(IRX_BALANCE_FANOUT_REPAIR) == 1} {
  set fanout_leaves {}
  foreach inst $buffers {
    set name [$inst getName]
    if {$gated($name) || [string match clktree_core_trunk_* $name]} {
      continue
    }
    # Loads as the timer counts them: antenna diodes have no timing. A leaf
    # here drives registers and SRAMs only.
    set loads 0
    set other 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || [$master getName] eq "sg13g2_antennanp"} {
        continue
      }
      incr loads
      if {!(([$master isSequential] && [$master getName] ne "sg13g2_slgcp_1") || [$master isBlock])} {
        incr other
      }
    }
    if {$loads > 0 && $other == 0} {
      lappend fanout_leaves $inst
      set fanout_loads($name) $loads
    }
  }
  # Sinks already moved in this run count under their new leaf
  foreach entry $moves {
    lassign $entry pin leaf old
    if {[info exists fanout_loads($leaf)]} {
      incr fanout_loads($leaf)
    }
    if {[info exists fanout_loads($old)]} {
      incr fanout_loads($old) -1
    }
  }
  set given 0
  foreach leaf $fanout_leaves {
    set name [$leaf getName]
    set leaf_arrival [get_property [get_pins $name/X] arrival_max_rise]
    while {$fanout_loads($name) > $max_fanout} {
      set best ""
      set best_distance 1e18
      foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        set sink [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![[$sink getMaster] isSequential] || [[$sink getMaster] isBlock]} {
          continue
        }
        set pin "[$sink getName]/[[$iterm getMTerm] getName]"
        if {[lsearch -exact -index 0 $moves $pin] >= 0} {
          continue
        }
        lassign [inst_centre $sink] sx sy
        foreach other $fanout_leaves {
          set other_name [$other getName]
          if {$other eq $leaf || $fanout_loads($other_name) >= $max_fanout} {
            continue
          }
          if {abs([get_property [get_pins $other_name/X] arrival_max_rise] - $leaf_arrival) > $move_window} {
            continue
          }
          lassign [inst_centre $other] ox oy
          set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
          if {$d < $best_distance} {
            set best [list $pin $other_name]
            set best_distance $d
          }
        }
      }
      if {$best eq ""} {
        puts "balance: FAIL $name drives $fanout_loads($name) pins against $max_fanout, and no leaf can take one"
        exit 1
      }
      lassign $best pin other_name
      lappend moves [list $pin $other_name $name]
      incr fanout_loads($name) -1
      incr fanout_loads($other_name)
      incr given
      step [format "sink %s moves from %s, which drives %d pins, to %s (%.0f um, output at %.3f ns against %.3f)" \
        $pin $name [expr {$fanout_loads($name) + 1}] $other_name [ord::dbu_to_microns $best_distance] \
        [get_property [get_pins $other_name/X] arrival_max_rise] $leaf_arrival]
    }
  }
  step "$given sinks given to other leaves for the fanout limit of $max_fanout"
}

set sinks_only 0
if {[info exists ::env(IRX_BALANCE_SINKS_ONLY)]} {
  set sinks_only $::env(IRX_BALANCE_SINKS_ONLY)
}
set inserted {}
if {$sinks_only != 1} {
  # Raise every buffer whose sinks all arrive among the latest to
  # sg13g2_buf_16, from the leaves up
  set threshold [expr {$latest - $window / 2}]
  set raised 0
  foreach inst [lreverse $buffers] {
    lassign [span $inst] low high
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $sizes] - 1 && $low > $threshold} {
      resize $inst sg13g2_buf_16
      incr raised
    }
  }
  arrivals
  step [format "%d late buffers raised, %.3f to %.3f ns" $raised $earliest $latest]

  # Raise the buffers on the path to the latest sink, which sets the insertion
  # delay, and repeat for the next latest while that lowers it. On the second
  # closure layout the latest sinks (the far corner's port registers) hung
  # below an sg13g2_buf_8 whose other sinks were early, so that the step above
  # left it alone, and insertion stayed at 3.593 ns against 3.5.
  set path_raised 0
  set path_rounds 0
  if {[info exists ::env(IRX_BALANCE_LATEST_PATH)] && $::env(IRX_BALANCE_LATEST_PATH) == 1} {
    set path_rounds 20
  }
  for {set round 1} {$round <= $path_rounds} {incr round} {
    set last_pin [lindex [lsort -real -index 1 [lmap pin $all {list $pin $arrival($pin)}]] end 0]
    set before $latest
    set count 0
    set inst [driver_buffer $last_pin]
    while {$inst ne ""} {
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size >= 0 && $size < [llength $sizes] - 1} {
        resize $inst sg13g2_buf_16
        incr count
      }
      set inst [driver_buffer [$inst getName]/A]
    }
    if {$count == 0} {
      break
    }
    arrivals
    incr path_raised $count
    if {$latest >= $before - 0.001} {
      break
    }
  }
  step [format "%d buffers raised on the latest paths, %.3f to %.3f ns" $path_raised $earliest $latest]

  # Delay the early branches toward the latest. Downsizing alone moved the
  # earliest sink by no more than 30 ps on the closure layout, since most leaf
  # buffers already drive little. Each pass puts one sg13g2_buf_4 in front of
  # every highest buffer whose sinks all arrive more than one buffer's delay
  # before the floor (the latest less the window), at that buffer's place, so
  # that the new net is short. The branches below it wait for the next pass.
  set inserted {}
  for {set pass 1} {$pass <= 30} {incr pass} {
    if {$latest - $earliest <= $window} {
      break
    }
    set floor [expr {$latest - $window}]
    set covered [dict create]
    set count 0
    foreach inst $buffers {
      set name [$inst getName]
      if {[dict exists $covered [lindex $subtree($name) 0]]} {
        continue
      }
      lassign [span $inst] low high
      if {$high < $floor - $delay_step} {
        set location [$inst getLocation]
        set buffer_name clktree_delay_[llength $inserted]
        set x [ord::dbu_to_microns [lindex $location 0]]
        set y [ord::dbu_to_microns [lindex $location 1]]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/A] -location [list $x $y] \
          -buffer_name $buffer_name -net_name ${buffer_name}_net
        lappend inserted [list $name $x $y $buffer_name]
        foreach pin $subtree($name) {
          dict set covered $pin 1
        }
        incr count
      }
    }
    if {$count == 0} {
      break
    }
    arrivals
    step [format "pass %d: %d delay buffers inserted, %.3f to %.3f ns" $pass $count $earliest $latest]
  }

}

# Name the earliest sinks and the spread of their leaf buffers
set order [lsort -real -index 1 [lmap pin $all {list $pin $arrival($pin)}]]
foreach entry [lrange $order 0 4] {
  lassign $entry pin value
  set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $pin_object($pin)] -filter "direction==output"]]
  set leaf [lindex [split $driver /] 0]
  set text ""
  if {[info exists subtree($leaf)]} {
    set text [format " (its %d sinks %.3f to %.3f ns)" [llength $subtree($leaf)] {*}[span [$block findInst $leaf]]]
  }
  step [format "early sink %s at %.3f ns under %s%s" $pin $value $driver $text]
}

# Write the changes as a script for the ECO round
set channel [open $::env(IRX_BALANCE_OUT) w]
puts $channel "# Generated by flow/balance_clock.tcl from $::env(IRX_BALANCE_ODB)"
puts $channel [format "# core_clk sinks at the slow corner: %.3f to %.3f ns before, %.3f to %.3f ns after" \
  $start_earliest $start_latest $earliest $latest]
set count 0
dict for {name change} $changes {
  lassign $change old new
  if {$old ne $new} {
    puts $channel "replace_cell $name $new ;# was $old"
    incr count
  }
}
# Repeaters that the trunk can lose (IRX_BALANCE_TRUNK_DROP). The trunk has
# one every 500 um, where a sg13g2_buf_16 drives 1,000 um for less delay:
# without clktree_core_trunk_1 and clktree_core_trunk_3 the root's clock came
# 0.13 ns earlier on placement estimates of the second closure layout. The
# merged nets have no extracted parasitics in this session, so the change is
# not timed here; it moves every sink alike and leaves the skew as it is.
if {[info exists ::env(IRX_BALANCE_TRUNK_DROP)] && [string trim $::env(IRX_BALANCE_TRUNK_DROP)] ne ""} {
  foreach name $::env(IRX_BALANCE_TRUNK_DROP) {
    if {[$block findInst $name] eq "NULL" || ![string match clktree_core_trunk_* $name]} {
      puts "balance: FAIL $name is no repeater of the core_clk trunk"
      exit 1
    }
  }
  puts $channel "remove_buffers $::env(IRX_BALANCE_TRUNK_DROP) ;# trunk repeaters"
}
foreach entry $moves {
  lassign $entry pin leaf old
  puts $channel "move_sink $pin $leaf ;# was under $old"
}
foreach entry $inserted {
  lassign $entry name x y buffer_name
  puts $channel "insert_buffer -buffer_cell sg13g2_buf_4 -load_pins \[get_pins \{$name/A\}\] -location \{$x $y\} -buffer_name $buffer_name -net_name ${buffer_name}_net"
}
close $channel
step [format "%d sinks moved, %d buffers resized and %d inserted, spread %.3f ns before and %.3f ns after, written to %s" \
  [llength $moves] $count [llength $inserted] [expr {$start_latest - $start_earliest}] [expr {$latest - $earliest}] $::env(IRX_BALANCE_OUT)]
