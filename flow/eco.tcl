# Timing ECO round on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set out $::env(ECO_OUT)
set started [clock seconds]

proc step {text} {
  puts "eco: $text ([expr {[clock seconds] - $::started}] s)"
}

# Load the copy of the routed database
read_db $out/start.odb
read_sdc $::env(IRX_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
step "read $::env(ECO_IN) in mode $::env(SIGNOFF_MODE), core period [get_property [get_clocks core_clk] period] ns"

set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)
set spef_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Measure timing and limits at both corners
set figures [open $out/eco_figures.tsv w]
puts $figures "stage\tcorner\tfigure\tvalue"

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc measure {stage} {
  foreach corner {slow fast} {
    set failing [find_timing_paths -path_delay max -scenes $corner -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    set hold_failing [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach check {slew capacitance fanout} {
      report_check_types -scenes $corner -max_$check -violators > $::out/${stage}_${corner}_$check.rpt
      set count($check) [regexp -all {\(VIOLATED\)} [file_text $::out/${stage}_${corner}_$check.rpt]]
    }
    set values [list \
      setup_wns_ns [format %.3f [sta::worst_slack -max -scene $corner]] \
      setup_tns_ns [format %.3f [sta::total_negative_slack -max -scene $corner]] \
      setup_failing_endpoints [llength $failing] \
      hold_wns_ns [format %.3f [sta::worst_slack -min -scene $corner]] \
      hold_failing_endpoints [llength $hold_failing] \
      slew_violations $count(slew) \
      capacitance_violations $count(capacitance) \
      fanout_violations $count(fanout)]
    foreach {name value} $values {
      puts $::figures "$stage\t$corner\t$name\t$value"
    }
    puts "eco: $stage $corner: $values"
  }
  flush $::figures
}

proc report_worst {stage} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
    > $::out/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
    > $::out/${stage}_hold.rpt
  report_checks -path_delay max -fields {slew capacitance fanout} > $::out/${stage}_worst.rpt
}

# Hold the clock trees and the ports. Clock buffers and the clock nets are
# dont_touch. SRAMs, pads and clock gates are not, because a dont_touch
# instance also holds its pins, and the resizer then stops with RSZ-3006 on
# the first net that it buffers in front of one. They have no other size that
# may be used, and are not unlocked for legalization, so they stay as they are.
# ECO_DONT_USE adds cells that the round's repairs may not insert
set eco_dont_use {}
if {[info exists ::env(ECO_DONT_USE)]} {
  set eco_dont_use $::env(ECO_DONT_USE)
}
set_dont_use [list {*}$::env(DONT_USE_CELLS) sg13g2_slgcp_1 RM_IHPSG13_1P_256x64_c2_bm_bist {*}$eco_dont_use]
proc clock_tree_objects {} {
  set ::fixed_insts {}
  set ::fixed_nets {}
  foreach inst [$::block getInsts] {
    set gate [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
    if {![string match clktree_* [$inst getName]] && !$gate} {
      continue
    }
    if {!$gate} {
      lappend ::fixed_insts $inst
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {$gate && [[$iterm getMTerm] getName] ni {CLK GCLK}} {
        continue
      }
      lappend ::fixed_nets $net
    }
  }
  foreach bterm [$::block getBTerms] {
    if {![[$bterm getNet] isSpecial]} {
      lappend ::fixed_nets [$bterm getNet]
    }
  }
  set ::fixed_nets [lsort -unique $::fixed_nets]
}
clock_tree_objects
foreach inst $fixed_insts {
  $inst setDoNotTouch 1
}
foreach net $fixed_nets {
  $net setDoNotTouch 1
}
step "set [llength $fixed_insts] clock buffers and [llength $fixed_nets] clock and port nets dont_touch"

# Take out the fill and start incremental global routing
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    incr fill_count
  }
}
# The global router sees only the nets that it reroutes, not the wires of
# the others. With the flow's layer adjustments its negotiation on the
# rerouted nets did not end in 20 minutes, so they are left at 0 here.
#
# With ECO_FULL_ROUTE (the 135 MHz stage, whose changes are not limited),
# every net is routed again as the flow routes it, since the incremental
# global route of 8,366 nets among the routed wires of the first closure
# layout had not ended after 30 minutes.
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) == 1}]
# With ECO_KEEP_GUIDES the touched nets are routed globally among the others'
# guides, as in the incremental route, and then every signal wire comes off
# and the detailed router routes the whole layout along the guides: the
# unchanged nets keep their global routes, so their parasitics stay near the
# extraction that the round repaired on, and no pin is left without access
# among old wires (DRT-1231 stopped the incremental route of the 140 MHz round
# on the second closure layout at five attempts)
set keep_guides [expr {!$full_route && [info exists ::env(ECO_KEEP_GUIDES)] && $::env(ECO_KEEP_GUIDES) == 1}]
remove_fillers
if {$full_route} {
  step "removed $fill_count fill cells; every net is routed again at the end"
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  step "removed $fill_count fill cells, started incremental global routing"
}

# Record every cell and every net's pins
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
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
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# With ECO_KEEP_CLOCK_GUIDES, keep the global routes (guides) that the clock
# and port nets had at the start, to give them back before detailed routing
# to each such net whose pins have not changed. The 140 MHz round on the
# fourth closure layout routed every net again from new global routes, and
# the core_clk trunk nets came out up to 406 um longer (clktree_core_0_0_net
# 3,166 to 3,572 um, clktree_core_0_0_0_1_net 1,809 to 2,182 um): insertion
# rose from 3.438 to 3.570 ns at slow, two clock pins passed 150 ps at typ,
# and a diode joined a clock net. Keeping their wires instead
# (ECO_KEEP_CLOCK_ROUTES) puts the detailed router in its incremental mode,
# which stopped on DRT-1231 at pins of every kind, 1 to 103 an attempt, on
# six attempts of each of two rounds.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend guides [list [$guide getLayer] $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}
set start_guides [dict create]
set fixed_names [dict create]
foreach net $fixed_nets {
  dict set fixed_names [$net getName] 1
}
if {[info exists ::env(ECO_KEEP_CLOCK_GUIDES)] && $::env(ECO_KEEP_CLOCK_GUIDES) == 1} {
  foreach net $fixed_nets {
    set guides [net_guides $net]
    if {[llength $guides] > 0} {
      dict set start_guides [$net getName] $guides
    }
  }
  step "kept the global routes of [dict size $start_guides] clock and port nets"
}
# With ECO_KEEP_SIGNAL_GUIDES, every other net keeps its start global route
# too, given back before detailed routing to each net that no changed cell
# is on and whose pins are the same. Each full route of the fifth closure
# layout's rounds routed the untouched nets anew, and port read-data nets
# under the round's bar came out 2.2 to 2.6 times as long as on the
# extraction that the round had judged them on (u_port_a1_s2 rdata[16]:
# 663 um routed, 124 fF, then 1,458 um and 321 fF against 300 fF, for a
# half perimeter of 281 um). Along their old global routes the untouched
# nets keep near the parasitics that the round judged; every wire still
# comes off and the detailed router routes the whole layout, since its
# incremental mode among kept wires stopped on DRT-1231.
set keep_signal_guides [expr {[info exists ::env(ECO_KEEP_SIGNAL_GUIDES)] && $::env(ECO_KEEP_SIGNAL_GUIDES) == 1}]
if {$keep_signal_guides} {
  set signal_guides 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $start_guides [$net getName]]} {
      continue
    }
    set guides [net_guides $net]
    if {[llength $guides] > 0} {
      dict set start_guides [$net getName] $guides
      incr signal_guides
    }
  }
  if {$signal_guides == 0} {
    puts "eco: ERROR ECO_KEEP_SIGNAL_GUIDES found no global route in $::env(ECO_IN)"
    exit 1
  }
  step "kept the global routes of $signal_guides other nets"
}
# With ECO_CLOCK_NDR (um), each clock net whose pins span at least that
# half perimeter on the start layout and whose loads are clock buffers and
# clock gates only (the trunk and branch nets, not the leaves that reach
# flip-flops and SRAMs) is routed at double width and double spacing on
# Metal1 to Metal5. The trunk nets carry most of core_clk's wire delay
# (0.22 to 0.25 ns on the 2,618 um of clktree_core_0_0_0_net alone at
# slow), and routed again beside new neighbours their coupling moved the
# latest sink by 80 to 88 ps (third 140 MHz round, 135 MHz trial round 4),
# which put insertion over 3.5 ns. Double width halves their resistance and
# double spacing cuts the coupling. The guides that ECO_KEEP_CLOCK_GUIDES
# gives back are those of the start layout.
set ndr_nets {}
if {[info exists ::env(ECO_CLOCK_NDR)] && $::env(ECO_CLOCK_NDR) > 0} {
  set ndr_length [ord::microns_to_dbu $::env(ECO_CLOCK_NDR)]
  set ndr_wire 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    # Half perimeter of the pins (dbWire getLength gives Tcl no integer)
    set x1 {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    if {$x1 eq ""} {
      continue
    }
    set length [expr {$x2 - $x1 + $y2 - $y1}]
    if {$length < $ndr_length} {
      continue
    }
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {![regexp {^sg13g2_(buf|s?lgcp)_\d+$} [$master getName]]} {
        set buffers_only 0
        break
      }
    }
    if {$buffers_only} {
      lappend ndr_nets $net
      incr ndr_wire $length
    }
  }
  if {[llength $ndr_nets] == 0} {
    puts "eco: ERROR ECO_CLOCK_NDR found no clock net to take the rule"
    exit 1
  }
  create_ndr -name irx_clock_2w2s -spacing {Metal1:Metal5 *2} -width {Metal1:Metal5 *2}
  foreach net $ndr_nets {
    assign_ndr -ndr irx_clock_2w2s -net [$net getName]
  }
  step "gave [llength $ndr_nets] clock trunk and branch nets ([format %.0f [ord::dbu_to_microns $ndr_wire]] um on the start layout) double width and spacing (pins' half perimeter)"
}

# With ECO_DROP_CLOCK_DIODES, an antenna diode that the repair on the new
# global routes put on such a net comes off again first: the net is routed
# along its old global route, on which rev135 needed no such diode, and the
# repair after detailed routing judges its new wires. The third 140 MHz round
# put ANTENNA_3808 on clktree_gate11_0_0_0_net that way (check_eco_fixed).
proc restore_guides {} {
  set restored 0
  set changed 0
  set dropped 0
  set drop [expr {[info exists ::env(ECO_DROP_CLOCK_DIODES)] && $::env(ECO_DROP_CLOCK_DIODES) == 1}]
  dict for {name guides} $::start_guides {
    set net [$::block findNet $name]
    if {$net ne "NULL" && $drop && [net_pins $net] ne [dict get $::start_pins $name]} {
      set start [dict get $::start_pins $name]
      set diodes {}
      set other 0
      foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$pin in $start} {
          continue
        }
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes [$iterm getInst]
        } else {
          set other 1
        }
      }
      if {!$other} {
        foreach diode $diodes {
          odb::dbInst_destroy $diode
          incr dropped
        }
      }
    }
    if {$net eq "NULL" || [net_pins $net] ne [dict get $::start_pins $name]} {
      incr changed
      continue
    }
    if {![dict exists $::fixed_names $name] && [dict exists $::touched $name]} {
      incr changed
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $guides {
      lassign $entry layer via_layer x1 y1 x2 y2 congested jumper term
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr restored
  }
  step "took $dropped antenna diodes off them and gave [dict size $::start_guides] nets' start global routes back to $restored of them ($changed with other pins or changed cells now keep the new ones)"
}

# Take a repeater out of a net: its loads join its input net
proc remove_repeater {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Apply the clock tree's changes that flow/balance_clock.tcl chose on the
# extracted parasitics (ECO_CLOCK_SCRIPT): resized tree buffers and delay
# buffers in front of early branches. They count as changed cells, and their
# nets are routed again below. They go in before the parasitics are estimated
# and read: estimated again after the insertion, the state was refused
# (EST-0104).
if {[info exists ::env(ECO_CLOCK_SCRIPT)] && $::env(ECO_CLOCK_SCRIPT) ne ""} {
  if {![file exists $::env(ECO_CLOCK_SCRIPT)]} {
    puts "eco: ERROR no clock script $::env(ECO_CLOCK_SCRIPT)"
    exit 1
  }
  foreach inst $fixed_insts {
    $inst setDoNotTouch 0
  }
  foreach net $fixed_nets {
    $net setDoNotTouch 0
  }
  set clock_changes 0
  set channel [open $::env(ECO_CLOCK_SCRIPT)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(replace_cell|insert_buffer) } $line]} {
      eval $line
      incr clock_changes
    } elseif {[regexp {^move_sink (\S+) (\S+)} $line -> pin leaf]} {
      # A clock sink far from its leaf buffer joins a nearer leaf's net
      set sink [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
      set leaf_inst [$block findInst $leaf]
      if {$sink eq "NULL" || $leaf_inst eq "NULL" || ![string match clktree_* $leaf]} {
        puts "eco: ERROR the clock script moves $pin to $leaf, which are not both here"
        exit 1
      }
      set iterm [$sink findITerm [lindex [split $pin /] end]]
      set net [[$leaf_inst findITerm X] getNet]
      set driven 0
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal] && [string match clktree_* [[$other getInst] getName]]} {
            set driven 1
          }
        }
      }
      if {!$driven || $net eq "NULL"} {
        puts "eco: ERROR the clock script moves $pin, which is no clock pin here"
        exit 1
      }
      $iterm disconnect
      $iterm connect $net
      incr clock_changes
    } elseif {[regexp {^remove_buffers (.+)$} $line -> names]} {
      # Repeaters taken out of a trunk. remove_buffers with no name that
      # matches strips every buffer, so each must be a trunk repeater here.
      set names [regsub {\s*;#.*$} $names ""]
      foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match clktree_*_trunk_* $name]} {
          puts "eco: ERROR the clock script removes $name, which is no trunk repeater here"
          exit 1
        }
      }
      # Taken out by hand: remove_buffers stops with GRT-0703 while the
      # incremental global route is open, as it merges the two nets' routes
      foreach name $names {
        remove_repeater [$block findInst $name]
      }
      incr clock_changes [llength $names]
    }
  }
  close $channel
  # Hold the tree as it now is, the new delay buffers and their nets included
  clock_tree_objects
  foreach inst $fixed_insts {
    $inst setDoNotTouch 1
  }
  foreach net $fixed_nets {
    $net setDoNotTouch 1
  }
  step "applied $clock_changes clock tree changes from $::env(ECO_CLOCK_SCRIPT)"
}

# Lock the clock tree's buffers that were there at the start for the whole
# round, and set them PLACED again before the database is written. Only
# dont_touch, 18 of them moved by up to 7.56 um in the 140 MHz round on the
# third closure layout, with the antenna diodes' legalization.
# With ECO_LOCK_UNCHANGED, a tree buffer that the clock script resized is
# left free like every other resized cell: locked at its larger size among
# locked neighbours, it overlapped them and the legalization stopped
# (DPL-0033 in the second 135 MHz round of a clean build, commit b66e1ea:
# clktree_core_0_0_0_0_5_3 and clktree_core_1_1_0_2, raised from
# sg13g2_buf_4 to sg13g2_buf_16). Without ECO_LOCK_UNCHANGED the neighbours
# move aside and the buffer stays locked, as before.
set clock_locked {}
set clock_resized 0
foreach inst $fixed_insts {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    if {$::env(ECO_LOCK_UNCHANGED) == 1 && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      incr clock_resized
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend clock_locked $inst
  }
}
step "locked [llength $clock_locked] clock tree buffers in place, left $clock_resized resized ones free"


# Estimate every net from its placement first and read the extracted
# parasitics over it. The resizer then estimates only the nets that it
# changes, and keeps the extracted ones elsewhere. Estimates from global
# routing would be closer, but with them repair_design legalized the whole
# design after every few buffers, and had added about 100 in 27 minutes.
estimate_parasitics -placement
foreach {corner name} $spef_corners {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}
step "read the parasitics from $::env(ECO_SPEF_DIR)"

measure before
report_worst before
step "measured the start"

# Balance the core_clk tree on the extracted parasitics, in the 135 MHz
# revision only, whose clock tree is not yet frozen
if {$::env(ECO_BALANCE_CLOCK) == 1} {
  foreach inst $fixed_insts {
    $inst setDoNotTouch 0
  }
  # Time the clocks in operation, where scan_en and test_mode are held low
  set mode $::env(SIGNOFF_MODE)
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(IRX_SDC)
  set_propagated_clock [all_clocks]
  source $::env(IRX_FLOW)/skew_balance.tcl
  balance_clock $::env(ECO_SKEW_WINDOW)
  unset_case_analysis [get_ports scan_en]
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(IRX_SDC)
  set_propagated_clock [all_clocks]

  # Estimate and read the parasitics again, since the resizer refuses to
  # repair with the state that the sizing left (EST-0104)
  estimate_parasitics -placement
  foreach {corner name} $spef_corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
  }
  foreach inst $fixed_insts {
    $inst setDoNotTouch 1
  }
  measure balanced
  step "balanced the clock tree"
}

source $::env(IRX_ROOT)/flow/eco_repair.tcl

# Repair slew, capacitance and fanout, then setup, then hold.
# Gate cloning, pin swaps and buffer removal are left out, because a round
# changes no logic and removes no cell.
set repair_args [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose]
# With ECO_NO_DELAY_BUFFERS, the hold delay cells are out of use until the
# hold repair. The resizer buffers with the smallest buffer that it may use,
# and with sg13g2_buf_1 and sg13g2_buf_2 out of use it took
# sg13g2_dlygate4sd3_1 for the fanout repair (a 135 MHz trial round on the
# fifth closure layout: fanout15952 at 450 fF against 300 fF, 2.8 to 2.9 ns
# of slew at its loads).
set delay_cells {}
if {[info exists ::env(ECO_NO_DELAY_BUFFERS)] && $::env(ECO_NO_DELAY_BUFFERS) == 1} {
  set delay_cells [get_lib_cells -quiet */sg13g2_dlygate*]
  if {[llength $delay_cells] == 0} {
    puts "eco: ERROR ECO_NO_DELAY_BUFFERS found no delay cell"
    exit 1
  }
  set_dont_use $delay_cells
  step "took [llength $delay_cells] delay cells out of use until the hold repair"
}
if {$::env(ECO_REPAIR_DESIGN) == 1} {
  # Repeaters on long nets (ECO_MAX_WIRE_LENGTH, um), where the kit's complex
  # gates have no stronger size: on the closure layout the integrator's read
  # multiplexer drove wires of up to 1 mm from sg13g2_a221oi_1 and
  # sg13g2_nand4_1, at 1.7 ns a stage
  set design_args {}
  if {[info exists ::env(ECO_MAX_WIRE_LENGTH)] && $::env(ECO_MAX_WIRE_LENGTH) > 0} {
    lappend design_args -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) {*}$design_args
  step "repaired slew, capacitance and fanout"
  # The buffers go in first: after replace_cell from a script the resizer
  # refuses insert_buffer (EST-0104)
  if {[info exists ::env(ECO_WEAK_SLEW)] && $::env(ECO_WEAK_SLEW) > 0} {
    set isolated [isolate_weak_drivers $::env(ECO_WEAK_SLEW)]
    step "put a buffer beside $isolated gates of no stronger size whose output slew passed $::env(ECO_WEAK_SLEW) ns"
  }
  if {![info exists ::env(ECO_UPSIZE_OVER_CAP)] || $::env(ECO_UPSIZE_OVER_CAP) == 1} {
    set cap_limit 0
    if {[info exists ::env(ECO_UPSIZE_CAP_LIMIT)]} {
      set cap_limit $::env(ECO_UPSIZE_CAP_LIMIT)
    }
    set upsized [upsize_over_capacitance $cap_limit]
    step "raised $upsized drivers over their capacitance limit (design limit $cap_limit pF, 0 for the library's) on the extracted parasitics"
  }
  if {[info exists ::env(ECO_BUFFER_SLEW)] && $::env(ECO_BUFFER_SLEW) > 0} {
    set raised [upsize_slow_buffers $::env(ECO_BUFFER_SLEW)]
    step "raised $raised sg13g2_buf_1 and sg13g2_buf_2 whose output slew passed $::env(ECO_BUFFER_SLEW) ns"
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_args {*}$::env(ECO_SETUP_ARGS)
step "repaired setup"

# Lock the unchanged cells during hold repair, which legalizes the whole
# design between its passes: unlocked, it moved 1,110 cells of the first
# routed layout.
proc lock_unchanged {} {
  set locked {}
  if {$::env(ECO_LOCK_UNCHANGED) != 1} {
    return $locked
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start_cells $name]} {
      continue
    }
    if {[lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

if {[llength $delay_cells] > 0} {
  unset_dont_use $delay_cells
}
set locked [lock_unchanged]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_args {*}$::env(ECO_HOLD_ARGS)
unlock $locked
step "repaired hold with a margin of $::env(ECO_HOLD_MARGIN) ns"
measure repaired

# Legalize the new and resized cells alone
set locked [lock_unchanged]
detailed_placement
unlock $locked
check_placement -verbose
step "legalized with [llength $locked] unchanged cells locked"

# Sort the cells into added, resized, moved and removed, fill aside
proc sort_cells {} {
  set ::changed_insts {}
  set kinds [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $::fill_masters} {
      continue
    }
    if {![dict exists $::start_cells $name]} {
      set kind added
    } else {
      lassign [dict get $::start_cells $name] old_master old_location old_orient
      if {$old_master ne $master} {
        set kind resized
      } elseif {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
        set kind moved
      } else {
        continue
      }
    }
    lappend ::changed_insts $inst
    dict incr kinds "$kind $master"
  }
  set ::removed 0
  dict for {name cell} $::start_cells {
    if {[$::block findInst $name] eq "NULL"} {
      incr ::removed
      dict incr kinds "removed [lindex $cell 0]"
    }
  }
  return $kinds
}

proc write_cells {kinds} {
  set channel [open $::out/eco_cells.tsv w]
  puts $channel "change\tcell\tcount"
  foreach key [lsort [dict keys $kinds]] {
    puts $channel "[join $key \t]\t[dict get $kinds $key]"
    puts "eco: $key [dict get $kinds $key]"
  }
  close $channel
}

write_cells [sort_cells]

# The repairs are done: clear the dont_touch marks, which the database would
# keep, and which stop the antenna repair from putting a diode on a clock
# net (ODB-0373)
foreach inst $fixed_insts {
  $inst setDoNotTouch 0
}
foreach net $fixed_nets {
  $net setDoNotTouch 0
}

# Take the old wires off every net whose pins changed or moved
set touched [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# In the incremental route, the detailed router stopped on untouched pins of
# cells on the touched nets that had lost their access points among the old
# wires (DRT-1231, the 140 MHz round on the second closure layout, one pin at
# each of five attempts). Every other net of a cell on a touched net loses
# its wires too and is routed again.
if {!$full_route && !$keep_guides} {
  set neighbours [dict create]
  dict for {name net} $touched {
    foreach iterm [$net getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && ![$other_net isSpecial] && [$other_net getSigType] ne "CLOCK"} {
          dict set neighbours [$other_net getName] $other_net
        }
      }
    }
  }
  set added 0
  dict for {name net} $neighbours {
    if {![dict exists $touched $name]} {
      dict set touched $name $net
      incr added
    }
  }
  step "$added more nets of the cells on the touched nets routed again"
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
step "[llength $changed_insts] cells changed, $removed removed, [dict size $touched] nets touched, $destroyed wires taken off"

# How many of the nets that kept their wires lost or changed them, judged by
# the wire's count of shapes and of its encoded entries
proc wire_print {wire} {
  return "[$wire count] [$wire length]"
}
# How many of the nets that kept their wires lost or changed them
set keep_routes [dict create]
proc kept_routes_changed {stage} {
  set changed {}
  dict for {name length} $::keep_routes {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_print [$net getWire]] ne $length} {
      lappend changed $name
    }
  }
  step "after $stage, [llength $changed] of the [dict size $::keep_routes] nets that kept their wires have other wires[expr {[llength $changed] ? ": [lrange $changed 0 9]" : ""}]"
  return [llength $changed]
}
if {$full_route} {
  # Take every signal wire off and route the whole layout globally with the
  # flow's layer adjustments and clock layers (FASTROUTE_TCL).
  #
  # With ECO_KEEP_CLOCK_ROUTES the clock and port nets that the round left
  # as they were keep their wires: the detailed router's first three
  # iterations leave every net with wires alone (incremental mode), and the
  # antenna checks judge such a net on its wires. The 140 MHz round on the
  # fourth closure layout that routed them again raised core_clk's insertion
  # from 3.438 to 3.570 ns at slow, two clock pins to 167 ps of slew, and
  # put an antenna diode on a clock net.
  set keep_routes [dict create]
  if {[info exists ::env(ECO_KEEP_CLOCK_ROUTES)] && $::env(ECO_KEEP_CLOCK_ROUTES) == 1} {
    foreach net $fixed_nets {
      if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        dict set keep_routes [$net getName] [wire_print [$net getWire]]
      }
    }
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $keep_routes [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  source $::env(FASTROUTE_TCL)
  # With ECO_GRT_ALLOW_CONGESTION, overflow left after the negotiation goes
  # to the detailed router. With the trunk nets at double width and spacing
  # (ECO_CLOCK_NDR), 36 GCells of the SRAM pin row at y = 2,261 um, which
  # have no Metal3 capacity, were still over by one SRAM tie net each after
  # 30 rounds; the fourth closure layout's round had none left after 16.
  set grt_args [list -congestion_iterations $::env(ECO_GRT_FULL_ROUNDS) -congestion_report_file $out/congestion.rpt -verbose]
  if {[info exists ::env(ECO_GRT_ALLOW_CONGESTION)] && $::env(ECO_GRT_ALLOW_CONGESTION) == 1} {
    lappend grt_args -allow_congestion
  }
  global_route {*}$grt_args
  step "took the wires off $destroyed nets, kept them on [dict size $keep_routes] clock and port nets, and routed the nets globally"
} else {
  # Route the touched nets, with bounded negotiation rounds. What congestion
  # is left goes to the detailed router.
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(ECO_GRT_ROUNDS) -verbose \
    -congestion_report_file $out/congestion.rpt
  step "routed the touched nets globally"
}
if {$keep_guides} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  step "took the wires off all $destroyed nets; the detailed router follows the guides"
}

# Antenna repair that names its diodes apart from the ones in the layout.
# OpenROAD numbers new diodes ANTENNA_<n> from the first number not in use
# and then counts up without looking again, so in a layout with a gap in
# the numbers (ECO_DROP_CLOCK_DIODES took diodes off in an earlier round)
# the second new diode takes a name in use, its instance is not created, and
# the repair crashed (signal 11 in RepairAntennas::setDiodeLoc) on the fifth
# closure layout, which holds 4,041 diodes numbered up to ANTENNA_4044.
# Unplaced, unconnected spacers take the free numbers for the repair and are
# taken out after it.
proc repair_antennas_apart {args} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set used [dict create]
  set highest 0
  foreach inst [$::block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      dict set used $number 1
      if {$number > $highest} {
        set highest $number
      }
    }
  }
  set spacers {}
  for {set number 1} {$number < $highest} {incr number} {
    if {![dict exists $used $number]} {
      lappend spacers [odb::dbInst_create $::block $master ANTENNA_$number]
    }
  }
  if {[llength $spacers] > 0} {
    step "put [llength $spacers] unplaced spacers on the free diode numbers below ANTENNA_$highest for the antenna repair"
  }
  set failed [catch {repair_antennas {*}$args} result]
  foreach spacer $spacers {
    odb::dbInst_destroy $spacer
  }
  if {$failed} {
    error $result
  }
  return $result
}

# Repair antennas on the global routes first, as the flow's global-route
# stage does: jumpers to a higher layer, then diodes. Repaired only after
# detailed routing, the closure layout's ECO left 211 nets over the rule,
# and its second diode round did not converge in the detailed router.
if {$::env(ECO_GRT_ANTENNA_ROUNDS) > 0} {
  if {$full_route} {
    repair_antennas_apart -iterations $::env(ECO_GRT_ANTENNA_ROUNDS) -ratio_margin 10
    kept_routes_changed "the antenna repair on the global routes"
  } else {
    repair_antennas_apart -iterations $::env(ECO_GRT_ANTENNA_ROUNDS) -ratio_margin 10 -allow_congestion
  }
  step "repaired antennas on the global routes"
}
if {[info exists ::env(ECO_STOP_AFTER_GRT)] && $::env(ECO_STOP_AFTER_GRT) == 1} {
  puts "eco: stopped after global routing (ECO_STOP_AFTER_GRT)"
  exit 0
}

set route_args [list -output_drc $out/route_drc.rpt -output_maze $out/maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set_thread_count $::env(NUM_CORES)

# The detailed router can stop on an untouched pin that lost its access
# points among the changed wires (DRT-1231, seen on the 140 MHz round). The
# error names the pins only in the log: the instances of every pin that this
# attempt named lose the wires of their nets too, and the router runs again,
# up to eight times. In a trial on the fourth closure layout each attempt
# named 1 to 7 pins, and freeing one a time stopped at five attempts.
proc route_in_detail {route_args} {
  set log [file join $::env(LOG_DIR) eco.log]
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    set start [expr {[file exists $log] ? [file size $log] : 0}]
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || ![file exists $log]} {
      error $message
    }
    set channel [open $log]
    seek $channel $start
    set text [read $channel]
    close $channel
    set pins {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
      error $message
    }
    set freed 0
    set names {}
    foreach pin $pins {
      lappend names $pin
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name for the pin that the router could not reach"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
    step "attempt $attempt: the router found no access to [llength $names] pins ([join $names {, }]); took the wires off their instances' $freed nets, routing again"
  }
  error "eco: detailed routing still stopped with DRT-1231 after eight attempts"
}
if {[dict size $start_guides] > 0} {
  restore_guides
}
route_in_detail $route_args
step "routed in detail on $::env(NUM_CORES) threads"
kept_routes_changed "detailed routing"

# Repair antennas, each round with another detailed route. The diodes'
# incremental global route may leave some overflow among the routed wires;
# without -allow_congestion it marks the guides congested, and the detailed
# router then refuses them (DRT-0352, seen on the closure layout after 738
# diodes).
set round 0
while {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {
  incr round
  repair_antennas_apart -allow_congestion
  route_in_detail $route_args
  step "antenna round $round"
}
# With ECO_CLOCK_DIODE_ROUTES (attempts), an antenna diode that the rounds
# after detailed routing put on a clock or port net comes off again, and the
# net loses its wires and is routed again among the routed nets, since the
# frozen clock tree takes no new pin. The 140 MHz round 5 put ANTENNA_4251 on
# clktree_core_1_1_0_1_5_4_net, whose register u_port_a3_s2 rdata[32] lies
# 150 um from its leaf buffer, for Metal3 over the ratio (check_eco_fixed).
# The router is called again in the session of its full route, as the
# antenna rounds call it, so it routes only the nets without wires. After
# each attempt the antennas are checked; while a net breaks the rule, the
# repair runs again and the next attempt takes a new clock diode off again.
proc new_clock_diodes {} {
  set diodes {}
  foreach net $::fixed_nets {
    set name [$net getName]
    if {![dict exists $::start_pins $name]} {
      continue
    }
    set start [dict get $::start_pins $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && "[$inst getName]/[[$iterm getMTerm] getName]" ni $start} {
        lappend diodes $inst
      }
    }
  }
  return $diodes
}
if {[info exists ::env(ECO_CLOCK_DIODE_ROUTES)] && $::env(ECO_CLOCK_DIODE_ROUTES) > 0} {
  for {set attempt 1} {$attempt <= $::env(ECO_CLOCK_DIODE_ROUTES)} {incr attempt} {
    set diodes [new_clock_diodes]
    if {[llength $diodes] == 0} {
      break
    }
    set names {}
    foreach diode $diodes {
      set net [[$diode findITerm A] getNet]
      lappend names "[$diode getName] on [$net getName]"
      [$diode findITerm A] disconnect
      odb::dbInst_destroy $diode
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    route_in_detail $route_args
    set violations [check_antennas]
    step "clock diode attempt $attempt: took [join $names {, }] off and routed the nets again; [expr {$violations ? "nets over the antenna rule, repaired again" : "no antenna violation"}]"
    if {$violations} {
      repair_antennas_apart -allow_congestion
      route_in_detail $route_args
    }
  }
  set left [new_clock_diodes]
  step "[llength $left] new antenna diodes on clock and port nets after the clock diode attempts"
}
check_antennas -report_file $out/antennas.rpt
kept_routes_changed "the antenna rounds"
if {![design_is_routed]} {
  puts "eco: ERROR the design has unrouted nets"
  exit 1
}

# Fill and connect the supplies
filler_placement $fill_masters
check_placement
global_connect
step "placed the fill"

# Count the cells again with the antenna diodes, and measure again. The
# touched nets carry estimates, the rest the extracted parasitics.
write_cells [sort_cells]
measure after
report_worst after
close $figures

# Write the database, the netlist and the DEF for the GDS
foreach inst $clock_locked {
  $inst setPlacementStatus PLACED
}
write_db $out/final.odb
write_verilog -remove_cells [find_physical_only_masters] $out/final.v
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
set die [$block getDieArea]
set channel [open $out/die_area.mk w]
puts $channel "# Generated by flow/eco.tcl from the database's die"
puts $channel "export DIE_AREA = 0 0 [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
close $channel
step "wrote $out/final.odb"
