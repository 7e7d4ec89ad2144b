# Repairs of the timing ECO round that work on the extracted parasitics,
# which the resizer's own repairs judge by their estimates of the wires.
# Sourced by flow/eco.tcl, with $::out, $::block and file_text defined.

# Raise each driver that the extraction still puts over its capacitance
# limit at the slow corner to the next size of its kind. repair_design
# buffers a net by its own estimate of the wire, and on the second closure
# layout the routed nets from the channels to the band were 2 to 4 times as
# long as their half perimeter (the routed wire of pass_wdata[287]: 2,485 um
# for 548 um): it saw 0.12 pF where the extraction had 0.54 pF, and left 156
# register outputs over their limit. An sg13g2_sdfrbpq_2 takes 0.6 pF.
# A limit (pF) below the library's leaves a margin for the new routes, since
# the round routes every net again: on the third closure layout 94 pins were
# over 300 fF after the second round had raised every driver over it on the
# first round's extraction.
#
# With ECO_UPSIZE_CAP_FRACTION, a standard-cell driver counts as over the bar
# only when its load passes that fraction of its own output pin's limit in
# the slow Liberty (0.3 pF for size 1, doubling with each size up to 4.8 pF
# for sg13g2_buf_16). Without it the bar is one figure for every driver, and
# the fifth and sixth 135 MHz rounds of the sixth closure layout, at 160 and
# 120 fF, raised 1,746 sg13g2_buf_8 (2.4 pF) to sg13g2_buf_16 and raised again
# the sg13g2_buf_4 that the same round had put beside gates of no stronger
# size, which with the rest took the utilization to 56.5% against 53% within
# 3 points. The design limit of the report stays at the bar given, which
# lists every candidate; the fraction then sorts them.
proc liberty_cap_limits {} {
  set limits [dict create]
  foreach path $::env(SLOW_LIB_FILES) {
    if {![string match *sg13g2_stdcell* [file tail $path]]} {
      continue
    }
    set cell ""
    set pin ""
    foreach line [split [file_text $path] \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set cell $name
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set pin $name
      } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell/$pin $value
      }
    }
  }
  if {[dict size $limits] == 0} {
    puts "eco: ERROR ECO_UPSIZE_CAP_FRACTION found no max_capacitance in $::env(SLOW_LIB_FILES)"
    exit 1
  }
  return $limits
}

proc upsize_over_capacitance {{limit 0}} {
  set total 0
  set fraction 0
  if {[info exists ::env(ECO_UPSIZE_CAP_FRACTION)] && $::env(ECO_UPSIZE_CAP_FRACTION) > 0} {
    set fraction $::env(ECO_UPSIZE_CAP_FRACTION)
    set own_limits [liberty_cap_limits]
    set below [dict create]
  }
  if {[info exists ::env(ECO_CAP_ISOLATE_MACRO_BAR)] && $::env(ECO_CAP_ISOLATE_MACRO_BAR) > 0} {
    incr total [isolate_macro_outputs $::env(ECO_CAP_ISOLATE_MACRO_BAR)]
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {$limit > 0} {
      set_max_capacitance $limit [current_design]
    }
    report_check_types -scenes slow -max_capacitance -violators > $::out/upsize_capacitance.rpt
    if {$limit > 0} {
      # A design limit above the Liberty's leaves the Liberty's in force again
      set_max_capacitance 1000 [current_design]
    }
    set count 0
    foreach {- pin cap} [regexp -all -inline -line {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} [file_text $::out/upsize_capacitance.rpt]] {
      set pin_object [get_pins -quiet $pin]
      if {$pin_object eq ""} {
        continue
      }
      set cell [get_cells -of_objects $pin_object]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      # With ECO_CAP_ISOLATE_MACRO, an SRAM output over its limit (60 fF on
      # A_DOUT) gets an sg13g2_buf_4 at the pin, which drives its net: the
      # fifth closure layout routed u_sram_a0_s1 A_DOUT[23] to 70 fF, and an
      # SRAM has no stronger size. The buffer is legalized into the channel
      # beside the pin row.
      if {[[$inst getMaster] isBlock]} {
        if {[info exists ::env(ECO_CAP_ISOLATE_MACRO)] && $::env(ECO_CAP_ISOLATE_MACRO) == 1} {
          set iterm [$inst findITerm [lindex [split $pin /] end]]
          set db_net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
          set net [get_nets -quiet -of_objects $pin_object]
          if {$net ne "" && $db_net ne "NULL" && ![$db_net isDoNotTouch] && [$db_net getSigType] ne "CLOCK"} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
              -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
              -buffer_name cap_buffer_${pass}_$count -net_name cap_buffer_${pass}_${count}_net
            incr count
          }
        }
        continue
      }
      if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size]} {
        continue
      }
      if {$fraction > 0} {
        set key $master/[lindex [split $pin /] end]
        if {![dict exists $own_limits $key]} {
          puts "eco: ERROR no max_capacitance for $key in the slow Liberty"
          exit 1
        }
        if {$cap <= $fraction * [dict get $own_limits $key]} {
          dict set below $pin 1
          continue
        }
      }
      set raised 0
      foreach next {2 4 8 16} {
        if {$next > $size && [get_lib_cells -quiet */${base}_$next] ne "" && "${base}_$next" ni $::env(DONT_USE_CELLS)} {
          replace_cell $cell ${base}_$next
          incr count
          set raised 1
          break
        }
      }
      # With ECO_CAP_ISOLATE, a driver of size 1 with no stronger size (the
      # hold delay cells sg13g2_dlygate4sd3_1 of earlier rounds) gets an
      # sg13g2_buf_4 beside it that drives its net. The third 140 MHz round
      # left three of them at 330 to 336 fF against 300 fF at slow. Larger
      # cells at the top of their kind (sg13g2_sdfrbpq_2, 600 fF) keep their
      # net: buffering every one of them over the bar added 1,963 buffers.
      # With ECO_CAP_ISOLATE_TOP (pF), a driver of any size with no stronger
      # size over that bar gets an sg13g2_buf_8: the 135 MHz trial round 4
      # left a register output on sg13g2_sdfrbpq_2 at 610 fF against 600 fF.
      set top_bar [expr {[info exists ::env(ECO_CAP_ISOLATE_TOP)] && $::env(ECO_CAP_ISOLATE_TOP) > 0 ? $::env(ECO_CAP_ISOLATE_TOP) : 0}]
      set buffer_cell sg13g2_buf_4
      if {!$raised && $size > 1 && $top_bar > 0 && $cap > $top_bar} {
        set buffer_cell sg13g2_buf_8
      } elseif {$size != 1} {
        continue
      }
      if {!$raised && [info exists ::env(ECO_CAP_ISOLATE)] && $::env(ECO_CAP_ISOLATE) == 1} {
        set db_net [[$inst findITerm [lindex [split $pin /] end]] getNet]
        set net [get_nets -quiet -of_objects $pin_object]
        if {$net ne "" && $db_net ne "NULL" && ![$db_net isDoNotTouch] && [$db_net getSigType] ne "CLOCK"} {
          lassign [$inst getLocation] x y
          insert_buffer -buffer_cell $buffer_cell -net $net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name cap_buffer_${pass}_$count -net_name cap_buffer_${pass}_${count}_net
          incr count
        }
      }
    }
    incr total $count
    if {$count == 0} {
      break
    }
  }
  if {$fraction > 0} {
    puts "eco: [dict size $below] drivers over the bar of $limit pF left as they were, under $fraction of their own limit"
  }
  return $total
}

# With ECO_CAP_ISOLATE_MACRO_BAR (pF), each SRAM output whose net the
# extraction puts over that bar at the slow corner gets an sg13g2_buf_4 at
# the pin, which drives the net. The SRAM's limit is 60 fF on A_DOUT, and a
# new route grew u_sram_a0_s1 A_DOUT[23] past it in the fifth closure layout;
# a bar below the limit leaves a margin for the next route. The load is read
# from report_net (total capacitance, the larger of its two figures).
proc isolate_macro_outputs {bar} {
  set count 0
  set judged 0
  set worst 0
  set worst_pin ""
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set db_net [$iterm getNet]
      if {![$iterm isOutputSignal] || $db_net eq "NULL" || [$db_net isSpecial] || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
        continue
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set pin_object [get_pins -quiet $pin_name]
      set net [get_nets -quiet -of_objects $pin_object]
      if {$net eq ""} {
        continue
      }
      sta::redirect_string_begin
      report_net -scene slow -digits 4 [get_full_name $net]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance:\s*([0-9.eE+-]+)(?:\s*-\s*([0-9.eE+-]+))?} $text -> low high]} {
        error "eco: no total capacitance in report_net of [get_full_name $net]"
      }
      set cap [expr {$high eq "" ? $low : max($low, $high)}]
      incr judged
      if {$cap > $worst} {
        set worst $cap
        set worst_pin $pin_name
      }
      if {$cap <= $bar} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name macro_buffer_$count -net_name macro_buffer_${count}_net
      incr count
    }
  }
  if {$judged == 0} {
    error "eco: ECO_CAP_ISOLATE_MACRO_BAR found no SRAM output net"
  }
  puts "eco: $judged SRAM output nets judged against $::env(ECO_CAP_ISOLATE_MACRO_BAR) pF, the largest $worst at $worst_pin, $count buffered"
  return $count
}

# Put an sg13g2_buf_4 beside each gate that has no stronger size in the kit
# and whose output slew at the slow corner passes the limit (ns) on the
# extraction; the buffer drives the gate's net and the gate drives only the
# buffer. On the second closure layout the integrator's read multiplexer
# drove its long nets from sg13g2_o21ai_1, sg13g2_a221oi_1 and
# sg13g2_nand4_1 at 1.0 to 2.1 ns of slew, 1.0 to 1.4 ns a stage, and
# repair_timing, which judges its moves on placement estimates of those
# nets, stopped 0.2 ns short on them. Clock and other dont_touch nets, and
# gates with a stronger size (left to repair_timing), are left alone.
proc isolate_weak_drivers {limit} {
  set_max_transition $limit [current_design]
  report_check_types -scenes slow -max_slew -violators > $::out/weak_drivers.rpt
  # A design limit above the Liberty's leaves the Liberty's in force again
  set_max_transition 1000 [current_design]
  set count 0
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} [file_text $::out/weak_drivers.rpt]] {
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq "" || [get_property $pin_object direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin_object]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate|sdf|df|antenna|tie)} $master]} {
      continue
    }
    set stronger 0
    foreach next {2 4 8 16} {
      if {$next > $size && [get_lib_cells -quiet */${base}_$next] ne "" && "${base}_$next" ni $::env(DONT_USE_CELLS)} {
        set stronger 1
      }
    }
    if {$stronger} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin_object]
    if {$net eq ""} {
      continue
    }
    set db_net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name weak_buffer_$count -net_name weak_buffer_${count}_net
    incr count
  }
  return $count
}

# Raise each sg13g2_buf_1 and sg13g2_buf_2 whose output slew at the slow
# corner passes the limit (ns) on the extraction to sg13g2_buf_4. On the third
# closure layout the core reset's tree held sg13g2_buf_1 fanout buffers from
# earlier repairs at 1.1 to 1.9 ns of slew (recovery -0.290 ns), and
# sg13g2_buf_1 fanout buffers drove up to 542 fF against their 300 fF.
proc upsize_slow_buffers {limit} {
  set_max_transition $limit [current_design]
  report_check_types -scenes slow -max_slew -violators > $::out/slow_buffers.rpt
  set_max_transition 1000 [current_design]
  set count 0
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} [file_text $::out/slow_buffers.rpt]] {
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq "" || [get_property $pin_object direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin_object]
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} {
      continue
    }
    replace_cell $cell sg13g2_buf_4
    incr count
  }
  return $count
}
