# After the clock trees

# Time the built trees
set ::clock_tree_built 1
read_sdc $::env(IRX_SDC)
set_propagated_clock [all_clocks]
# Estimate clock wires as Metal4, where global routing puts them, at each
# corner's capacitance (set_rc.tcl)
irx_set_rc
estimate_parasitics -placement

# Balance the core_clk tree on the estimates of Metal4 wires. The trees are
# built even by level, and the gates' clocks are chosen on a wire model, so
# whole branches and gated trees arrive early. Every buffer whose registers
# all see the clock early is downsized, which delays them, from the root down
# to the leaves, until its latest register comes within a window below the
# latest of all.
set irx_block [ord::get_db_block]
proc irx_subtree_pins {net {through_gates 1}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clktree_* [$inst getName]]} {
      lappend pins {*}[irx_subtree_pins [[$inst findITerm X] getNet] $through_gates]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      if {$through_gates} {
        lappend pins {*}[irx_subtree_pins [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
proc irx_latest_of {pins} {
  set latest 0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $latest
}
set irx_sinks [irx_subtree_pins [[[$irx_block findInst clktree_core_trunk_0] findITerm X] getNet]]
# Buffers weaker than sg13g2_buf_4 left clock edges slower than the 150 ps
# that sign-off allows at the typical corner
set irx_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set irx_window 0.12

# Downsize the early buffers one level at a time, the main tree first and
# then the gated trees. Parasitics are estimated again after every step,
# because a resized buffer's nets lose theirs. A buffer whose step brought
# its registers past the target takes its previous size back and keeps it.
set irx_levels [dict create]
foreach irx_inst [$irx_block getInsts] {
  if {[regexp {^clktree_core(_[0-9]+)+$} [$irx_inst getName]]} {
    dict lappend irx_levels [regexp -all {_} [$irx_inst getName]] $irx_inst
  } elseif {[regexp {^clktree_gate[0-9]+(_[0-9]+)*$} [$irx_inst getName]]} {
    dict lappend irx_levels [expr {100 + [regexp -all {_} [$irx_inst getName]]}] $irx_inst
  }
}
set irx_latest [irx_latest_of $irx_sinks]
set irx_resized 0
foreach irx_level [lsort -integer [dict keys $irx_levels]] {
  set irx_entries {}
  foreach irx_inst [dict get $irx_levels $irx_level] {
    set irx_pins [irx_subtree_pins [[$irx_inst findITerm X] getNet]]
    if {[llength $irx_pins] > 0} {
      lappend irx_entries [list $irx_inst $irx_pins]
    }
  }
  set irx_kept {}
  for {set irx_step 0} {$irx_step < 4} {incr irx_step} {
    set irx_stepped {}
    foreach irx_entry $irx_entries {
      lassign $irx_entry irx_inst irx_pins
      set irx_size [lsearch -exact $irx_sizes [[$irx_inst getMaster] getName]]
      if {[lsearch -exact $irx_kept $irx_inst] >= 0 || $irx_size < 0 || $irx_size == [llength $irx_sizes] - 1} {
        continue
      }
      if {[irx_latest_of $irx_pins] < $irx_latest - $irx_window} {
        replace_cell [$irx_inst getName] [lindex $irx_sizes [expr {$irx_size + 1}]]
        lappend irx_stepped [list $irx_inst $irx_pins [lindex $irx_sizes $irx_size]]
      }
    }
    if {[llength $irx_stepped] == 0} {
      break
    }
    estimate_parasitics -placement
    set irx_back 0
    foreach irx_entry $irx_stepped {
      lassign $irx_entry irx_inst irx_pins irx_previous
      if {[irx_latest_of $irx_pins] > $irx_latest - 0.03} {
        replace_cell [$irx_inst getName] $irx_previous
        lappend irx_kept $irx_inst
        incr irx_back
      }
    }
    if {$irx_back > 0} {
      estimate_parasitics -placement
    }
    incr irx_resized [expr {[llength $irx_stepped] - $irx_back}]
  }
}
set irx_earliest $irx_latest
foreach irx_pin $irx_sinks {
  set irx_earliest [expr {min($irx_earliest, [get_property [get_pins $irx_pin] arrival_max_rise])}]
}
puts [format "post_cts: %d buffers downsized, registers and SRAMs clocked at %.3f to %.3f ns" \
  $irx_resized $irx_earliest [irx_latest_of $irx_sinks]]

estimate_parasitics -placement

puts "post_cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew, capacitance and fanout, then setup and hold at the slow and
# the fast corner (the flow's corners), the SRAM inputs included, then
# legalize what was added
repair_design -slew_margin $::env(IRX_SLEW_MARGIN) -cap_margin $::env(IRX_CAP_MARGIN) -match_cell_footprint
repair_timing_helper
detailed_placement

# Repair hold once more, because the legalizer's moves take back part of
# the margin, then legalize the new buffers
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "post_cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
