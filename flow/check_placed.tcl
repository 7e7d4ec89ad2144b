# Placed design check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IRX_CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Count the names in the constraints that match nothing
set ::unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {[llength $found] == 0} {
      incr ::unmatched
      puts "FAIL COMMAND $args matches nothing"
    }
    return $found
  }]
}
puts "check_placed: reading the constraints in mode $::env(SIGNOFF_MODE)"
read_sdc $::env(IRX_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename original_$command $command
}
if {$::unmatched > 0} {
  fail "$::unmatched names in the constraints match nothing"
}

# Look for unconstrained endpoints, unclocked registers and loops
estimate_parasitics -placement
set report [file join [file dirname $::env(IRX_CHECK_ODB)] check_setup.$::env(SIGNOFF_MODE).txt]
check_setup -verbose > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  puts $text
  fail "check_setup found problems in mode $::env(SIGNOFF_MODE)"
}

# Check the layout once, with the flow's own mode
if {$::env(SIGNOFF_MODE) eq "flow"} {

  # Check the macros
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 != 0 || $y % 5 != 0} {
      fail "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro [$inst getName] is turned ([$inst getOrient])"
    }
    if {![$inst isFixed]} {
      fail "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }

  # Check that every supply pin is connected
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
        if {$open_supplies <= 10} {
          puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  if {$open_supplies > 0} {
    fail "$open_supplies supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "check_power_grid $net: $message"
    }
  }
}

# Report the placed timing
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {$failures > 0} {
  puts "check_placed: $failures failures in mode $::env(SIGNOFF_MODE)"
  exit 1
}
puts "check_placed: passed in mode $::env(SIGNOFF_MODE)"
