# Paths that the timing ECO cannot fix, at the 140 MHz period

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IRX_CHECK_ODB)
read_sdc $::env(IRX_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set failures 0

# Collect the pins of each group
set sram_inputs {}
set sram_outputs {}
set gate_enables {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {$cell eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    foreach name {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {
      lappend sram_inputs {*}[get_pins -quiet [get_full_name $inst]/$name]
    }
    lappend sram_outputs {*}[get_pins -quiet [get_full_name $inst]/A_DOUT*]
  } elseif {$cell eq "sg13g2_slgcp_1"} {
    lappend gate_enables {*}[get_pins -quiet [get_full_name $inst]/GATE]
  }
}
set groups [list \
  "SRAM inputs" [list -to $sram_inputs] \
  "SRAM read data" [list -through $sram_outputs] \
  "clock-gate enables" [list -to $gate_enables] \
  "input ports" [list -from [all_inputs]] \
  "output ports" [list -to [all_outputs]]]

# Report the worst setup slack of each group
puts "check_eco_paths: core period [get_property [get_clocks core_clk] period] ns, mode $::env(SIGNOFF_MODE)"
foreach {name selection} $groups {
  if {[llength [lindex $selection 1]] == 0} {
    puts "FAIL $name: no pins found"
    incr failures
    continue
  }
  set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL $name: no timed path"
    incr failures
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set end [get_full_name [get_property [lindex $paths 0] endpoint]]
  if {$slack < 0} {
    puts [format "FAIL %-20s worst slack %7.3f ns at %s" $name $slack $end]
    incr failures
  } else {
    puts [format "ok   %-20s worst slack %7.3f ns at %s" $name $slack $end]
  }
}

if {$failures > 0} {
  puts "check_eco_paths: $failures groups fail"
  exit 1
}
puts "check_eco_paths: passed"
