# Timing ECO round of the 140 MHz revision: flow/eco.tcl in this session,
# with a last antenna stage between its antenna rounds and its fill
#
# flow/eco.tcl is the script of the 135 MHz rounds too, whose layouts are
# built and signed off; it stays as it is. This script runs it in its own
# session and adds one stage, in that session, just before the fill goes in:
# eco.tcl places the fill with its one call of filler_placement, after its
# antenna rounds, and that call runs the stage first.
#
# Why: in the clean build's 140 MHz round, u_core/u_pass/pass_addr[81] kept
# a Metal3 antenna ratio of 469.65 against 200 at the B pin of a port's
# nand2 after the round's three antenna rounds. Each round put one diode
# beside that pin, and the detailed router joined each of the four to the
# net through Metal4, above the layer that breaks the rule, so none of them
# counted for Metal3, and the sign-off's antenna check failed. A separate
# session on the routed database (the first attempt at this repair) routed
# the net again within the rule, but its detailed router first found 1,028
# violations across the layout that the round's session had left at none,
# routed their nets again, and two clock nets came out over the rule.
#
# A trial of this stage that only routed the net again in that session, and
# then ran the antenna repair once more, left it as it was: the net's global
# route, kept from rev135, runs 360 um along Metal3 at y = 989 um to the
# pin, and the router again joined the diodes, one row below, through a
# Metal4 jog of 3.8 um.
#
# The stage: while a net is over the rule (check_antennas), for up to
# ECO_FINAL_ANTENNA_ATTEMPTS attempts, a diode goes into the free sites
# nearest to each gate pin over the rule, in the pin's own row where there is
# room (the fill is out at this point), joined to the net, so that the router
# can reach it on the pin's own layers; the net is then routed globally and in
# detail as the antenna rounds route theirs (from the second attempt on, the
# net loses its wire first and is routed again in full). A clock or port net (the frozen
# clock tree takes no new pin) gets no diode: it loses its wire and is routed
# again. The round fails if a net is still over the rule, or a clock or port
# net holds a new diode, when the attempts are used up.
#
#   ECO_FINAL_ANTENNA_ATTEMPTS   attempts of the stage (default 3)
#   ECO_FINAL_ANTENNA_CHECK_ODB  with this set, only read that database, count
#                                the nets over the rule and fail on any (the
#                                stage's bad case, on a layout with a miss)

if {[info exists ::env(ECO_FINAL_ANTENNA_CHECK_ODB)] && $::env(ECO_FINAL_ANTENNA_CHECK_ODB) ne ""} {
  read_db $::env(ECO_FINAL_ANTENNA_CHECK_ODB)
  set count [check_antennas]
  if {$count > 0} {
    puts "eco_rev140: FAIL $count nets over the antenna rule in $::env(ECO_FINAL_ANTENNA_CHECK_ODB)"
    exit 1
  }
  puts "eco_rev140: PASS no net over the antenna rule in $::env(ECO_FINAL_ANTENNA_CHECK_ODB)"
  exit 0
}

# Nets over the rule, from check_antennas' report; a count without names fails
proc irx_nets_over_rule {report} {
  set count [check_antennas -report_file $report]
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $channel
  set names [lsort -unique $names]
  if {$count > 0 && [llength $names] == 0} {
    puts "eco: ERROR check_antennas found $count violations but its report $report names no net"
    exit 1
  }
  return $names
}

proc irx_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    puts "eco: ERROR no net $name in the database"
    exit 1
  }
  return $net
}

# Gate pins over the rule, from check_antennas' report: {net pin} pairs
proc irx_pins_over_rule {report} {
  set pins {}
  set net ""
  set pin ""
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        puts "eco: ERROR a violation in $report without its net and pin"
        exit 1
      }
      lappend pins [list $net $pin]
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# The free place nearest to an instance for a cell of the given width: in the
# instance's row and the rows next to it, between placed cells and hard
# placement blockages, on the row's sites. Gives {x y orient distance} or
# nothing within 30 um.
proc irx_free_place {inst width} {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [$box yMin]
  set reach [ord::microns_to_dbu 30]
  set best {}
  foreach row [$::block getRows] {
    set rbox [$row getBBox]
    set ry0 [$rbox yMin]
    set ry1 [$rbox yMax]
    if {abs($ry0 - $cy) > 2 * ($ry1 - $ry0) || [$rbox xMax] < $cx - $reach || [$rbox xMin] > $cx + $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set rx0 [$rbox xMin]
    set taken {}
    foreach other [$::block getInsts] {
      if {![$other isPlaced]} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox yMin] < $ry1 && [$obox yMax] > $ry0 && [$obox xMax] > $cx - $reach && [$obox xMin] < $cx + $reach} {
        lappend taken [list [$obox xMin] [$obox xMax]]
      }
    }
    foreach blockage [$::block getBlockages] {
      set bbox [$blockage getBBox]
      if {![$blockage isSoft] && [$bbox yMin] < $ry1 && [$bbox yMax] > $ry0} {
        lappend taken [list [$bbox xMin] [$bbox xMax]]
      }
    }
    set at [expr {max($rx0, $cx - $reach)}]
    set gaps {}
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span x0 x1
      if {$x0 > $at} {
        lappend gaps [list $at $x0]
      }
      set at [expr {max($at, $x1)}]
    }
    lappend gaps [list $at [expr {min([$rbox xMax], $cx + $reach)}]]
    foreach gap $gaps {
      lassign $gap g0 g1
      set lo [expr {$rx0 + (($g0 - $rx0 + $site - 1) / $site) * $site}]
      set hi [expr {$rx0 + (($g1 - $width - $rx0) / $site) * $site}]
      if {$hi < $lo} {
        continue
      }
      set x [expr {$rx0 + round(double($cx - $width / 2 - $rx0) / $site) * $site}]
      set x [expr {min(max($x, $lo), $hi)}]
      set distance [expr {abs($x + $width / 2 - $cx) + abs($ry0 - $cy)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 3])} {
        set best [list $x $ry0 [$row getOrient] $distance]
      }
    }
  }
  return $best
}

# A diode beside each gate pin over the rule on a signal net; clock and port
# nets lose their wires instead. Gives the nets touched.
proc irx_diodes_beside {pins attempt} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set fixed [dict create]
  foreach net $::fixed_nets {
    dict set fixed [$net getName] 1
  }
  set nets [dict create]
  set count 0
  foreach entry $pins {
    lassign $entry name pin
    set net [irx_find_net $name]
    dict set nets [$net getName] $net
    if {[dict exists $fixed [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      step "final antenna stage, attempt $attempt: $name is a clock or port net, routed again without a diode"
      continue
    }
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      puts "eco: ERROR no instance $inst_name for the pin $pin over the antenna rule"
      exit 1
    }
    set place [irx_free_place $inst $width]
    if {$place eq ""} {
      puts "eco: ERROR no free place within 30 um of $pin for a diode"
      exit 1
    }
    lassign $place x y orient distance
    incr count
    set diode [odb::dbInst_create $::block $master ANTENNA_FINAL_${attempt}_$count]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    # From the second attempt on, the net is also routed again in full
    if {$attempt > 1 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    step "final antenna stage, attempt $attempt: [$diode getName] on $name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) $orient, [format %.2f [ord::dbu_to_microns $distance]] um from $pin"
  }
  if {$count > 0} {
    irx_refresh_placer
  }
  return $nets
}

# The detailed placer keeps the cells that it read at the round's
# legalization, and filler_placement in the same session fills around those:
# a diode made here is unknown to it, and in the clean build's second
# 140 MHz round the fill went over ANTENNA_FINAL_1_1 (DPL-0005, overlap
# check failed (2), and the round stopped with DPL-0033). detailed_placement
# with every placed cell locked reads the database again and moves nothing;
# each cell's status is then set back.
proc irx_refresh_placer {} {
  set statuses {}
  foreach inst [$::block getInsts] {
    if {[$inst isPlaced]} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  step "the detailed placer read the layout again, every cell locked"
}

proc irx_final_antenna_stage {} {
  set attempts 3
  if {[info exists ::env(ECO_FINAL_ANTENNA_ATTEMPTS)]} {
    set attempts $::env(ECO_FINAL_ANTENNA_ATTEMPTS)
  }
  set names [irx_nets_over_rule $::out/antennas_final_0.rpt]
  set pins [irx_pins_over_rule $::out/antennas_final_0.rpt]
  step "final antenna stage: [llength $names] nets over the rule[expr {[llength $names] ? ": [join $names {, }]" : ""}]"
  for {set attempt 1} {$attempt <= $attempts && [llength $names] > 0} {incr attempt} {
    global_route -start_incremental
    irx_diodes_beside $pins $attempt
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(ECO_GRT_ROUNDS)
    route_in_detail $::route_args
    set names [irx_nets_over_rule $::out/antennas_final_$attempt.rpt]
    set pins [irx_pins_over_rule $::out/antennas_final_$attempt.rpt]
    step "final antenna stage, attempt $attempt: routed, [llength $names] nets over the rule[expr {[llength $names] ? ": [join $names {, }]" : ""}]"
  }
  set clock_diodes [new_clock_diodes]
  if {[llength $clock_diodes] > 0} {
    set list {}
    foreach diode $clock_diodes {
      lappend list [$diode getName]
    }
    puts "eco: ERROR [llength $clock_diodes] new antenna diodes on clock and port nets: [join $list {, }]"
    exit 1
  }
  if {[llength $names] > 0} {
    puts "eco: ERROR [llength $names] nets still over the antenna rule after the final antenna stage: [join $names {, }]"
    exit 1
  }
  if {![design_is_routed]} {
    puts "eco: ERROR the design has unrouted nets after the final antenna stage"
    exit 1
  }
  # The round's antenna report, written before the stage, is written again
  check_antennas -report_file $::out/antennas.rpt
  step "final antenna stage: no net over the rule"
}

# eco.tcl calls filler_placement once, just after its antenna rounds: the
# stage runs first, then the fill goes in and the command is the tool's again
rename filler_placement irx_filler_placement
proc filler_placement {args} {
  irx_final_antenna_stage
  rename filler_placement {}
  rename irx_filler_placement filler_placement
  uplevel 1 [list filler_placement {*}$args]
}

source $::env(IRX_ROOT)/flow/eco.tcl
