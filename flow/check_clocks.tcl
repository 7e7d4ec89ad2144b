# Clock tree check

# Pick the corners and the limits
set mode $::env(SIGNOFF_MODE)
set corners {slow typ fast}
if {[info exists ::env(IRX_CHECK_CORNERS)]} {
  set corners $::env(IRX_CHECK_CORNERS)
}
set max_insertion 3.5
if {[info exists ::env(IRX_MAX_INSERTION)]} {
  set max_insertion $::env(IRX_MAX_INSERTION)
}
set max_skew 0.6
if {[info exists ::env(IRX_MAX_SKEW)]} {
  set max_skew $::env(IRX_MAX_SKEW)
}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Read the libraries of every corner, then the layout
set platform_lib $::env(PLATFORM_DIR)/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set libraries [dict create \
  slow [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib] \
  typ [list $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib] \
  fast [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]]
define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(IRX_CHECK_ODB)
set block [ord::get_db_block]

# Apply a test case that spoils the layout
if {[info exists ::env(IRX_CHECK_CASE)] && $::env(IRX_CHECK_CASE) ne ""} {
  puts "case $::env(IRX_CHECK_CASE)"
  apply {{} {source $::env(IRX_CHECK_CASE)}}
}

# Extract the routed layout, or estimate an unrouted one
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extract once with the nominal rules. The same parasitics then serve every
  # corner, which differ by their Liberty only.
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {[info exists ::env(RCX_RULES)]} {
    set rules $::env(RCX_RULES)
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef [file join $::env(RESULTS_DIR) check_clocks_[pid].spef]
  write_spef $spef

  # Annotate each corner by name: read_spef alone annotates the first only
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
  puts "check_clocks: parasitics extracted from the routing with $rules"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  puts "check_clocks: the layout has no routing, parasitics estimated from the placement"
}

# Read the constraints of the mode with the trees built, and note every
# clock-path transition limit they set
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lassign [lsearch -all -inline -not -glob $args -*] limit objects
    foreach clock $objects {
      dict set ::clock_slew_limits [get_name $clock] $limit
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
puts "check_clocks: reading the constraints in mode $mode"
read_sdc $::env(IRX_SDC)
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Take out the 5% on-chip variation derates of the constraints, so that the
# latencies below are the physical ones
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Measure the latency of the rising edge at every sink, which is the clock
# pin of a register or an SRAM. Clock gates pass the clock on and are no
# sinks. The latency counts from the edge at the port, so it includes the pad
# and the board driver that the constraints put on the port. A session with
# several corners gives a pin one worst arrival over all of them, so each
# corner's arrival is read from the tags of the pin's paths instead.
sta::worst_slack_cmd max
set scenes {}
foreach corner $corners {
  dict set scenes $corner [sta::find_scene $corner]
}
set latest {}
set earliest {}
set sinks {}
set slowest {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set latencies {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      continue
    }
    set latency [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
    if {![dict exists $latencies $clock $corner] || $latency > [dict get $latencies $clock $corner]} {
      dict set latencies $clock $corner $latency
    }
  }
  $paths finish
  set name [get_full_name $pin]
  dict for {clock by_corner} $latencies {
    dict for {corner latency} $by_corner {
      dict incr sinks "$clock $corner"
      if {![dict exists $latest "$clock $corner"] || $latency > [lindex [dict get $latest "$clock $corner"] 0]} {
        dict set latest "$clock $corner" [list $latency $name]
      }
      if {![dict exists $earliest "$clock $corner"] || $latency < [lindex [dict get $earliest "$clock $corner"] 0]} {
        dict set earliest "$clock $corner" [list $latency $name]
      }
      set slew 0.0
      foreach transition {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $transition [list [dict get $scenes $corner]] max 0 6])}]
      }
      if {![dict exists $slowest "$clock $corner"] || $slew > [lindex [dict get $slowest "$clock $corner"] 0]} {
        dict set slowest "$clock $corner" [list $slew $name]
      }
    }
  }
}

# Tabulate both trees and hold core_clk to its limits
puts "check_clocks: insertion, skew and worst clock-pin slew in ns"
puts [format "%-5s %-5s %-8s %6s %9s %6s %6s  %s" corner mode clock sinks insertion skew slew "earliest and latest sink"]
foreach corner $corners {
  foreach clock {core_clk io_clk} {
    set key "$clock $corner"
    if {![dict exists $sinks $key]} {
      fail "$clock reaches no sink at $corner in mode $mode"
      continue
    }
    lassign [dict get $latest $key] insertion latest_pin
    lassign [dict get $earliest $key] first earliest_pin
    set skew [expr {$insertion - $first}]
    puts [format "%-5s %-5s %-8s %6d %9.3f %6.3f %6.3f  %s %s" $corner $mode $clock [dict get $sinks $key] $insertion $skew \
      [lindex [dict get $slowest $key] 0] $earliest_pin $latest_pin]
    if {$clock ne "core_clk"} {
      continue
    }
    if {$insertion > $max_insertion} {
      fail [format "core_clk insertion %.3f ns above %.2f ns at %s in mode %s, latest %s" $insertion $max_insertion $corner $mode $latest_pin]
    }
    if {$skew > $max_skew} {
      fail [format "core_clk skew %.3f ns above %.2f ns at %s in mode %s, earliest %s, latest %s" $skew $max_skew $corner $mode $earliest_pin $latest_pin]
    }
  }
}
foreach corner $corners {
  foreach clock {core_clk io_clk} {
    if {[dict exists $slowest "$clock $corner"]} {
      lassign [dict get $slowest "$clock $corner"] slew pin
      puts [format "     worst %s clock-pin slew at %s: %.3f ns at %s" $clock $corner $slew $pin]
    }
  }
}

# Hold every pin of a tree to a clock-path transition limit of the constraints
if {[dict size $clock_slew_limits] == 0} {
  puts "     the constraints set no clock-path transition limit"
}
dict for {clock limit} $clock_slew_limits {
  set over 0
  set checked 0
  foreach db_net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$db_net getName]]] {
      set names {}
      foreach pin_clock [get_property $pin clocks] {
        lappend names [get_name $pin_clock]
      }
      if {$clock ni $names} {
        continue
      }
      incr checked
      set vertex [lindex [$pin vertices] end]
      set worst {0.0 ""}
      foreach corner $corners {
        foreach transition {rise fall} {
          set slew [$vertex slew_scenes_string $transition [list [dict get $scenes $corner]] max 0 6]
          if {$slew > [lindex $worst 0]} {
            set worst [list $slew $corner]
          }
        }
      }
      if {[lindex $worst 0] > $limit} {
        incr over
        if {$over <= 10} {
          puts [format "     %s slew %.3f ns at %s" [get_full_name $pin] {*}$worst]
        }
      }
    }
  }
  if {$checked == 0} {
    fail "$clock has a clock-path transition limit of $limit ns but no tree pin"
  } elseif {$over > 0} {
    fail "$over pins of the $clock tree above its transition limit of $limit ns"
  } else {
    puts "ok   $checked pins of the $clock tree within its transition limit of $limit ns"
  }
}

if {$failures > 0} {
  puts "check_clocks: FAIL, $failures failures in mode $mode"
  exit 1
}
puts "check_clocks: PASS in mode $mode"
