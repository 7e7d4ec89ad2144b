# Before the clock trees

# The channels have done their work: every cube_port cell sits in its
# channel. Their exclusive regions come off now, because the tree builder's
# and the repairs' new buffers join no group and the legalizer would refuse
# them there (DPL-0036). Legalization only nudges cells from here on.
set irx_block [ord::get_db_block]
set irx_regions 0
foreach irx_group [$irx_block getGroups] {
  foreach irx_inst [$irx_group getInsts] {
    $irx_group removeInst $irx_inst
  }
  odb::dbGroup_destroy $irx_group
}
foreach irx_region [$irx_block getRegions] {
  odb::dbRegion_destroy $irx_region
  incr irx_regions
}
puts "pre_cts: $irx_regions channel regions removed"

# Build the clock trees by hand. The stock tree builder hangs the clock gates
# on its macro tree and grows each gated net a second H-tree from wherever the
# gate sits, which left 2.3 ns of skew. Here every domain gets an even tree of
# fanout 8 or less, each gate sits beside the top buffer of its own tree, and
# its clock is taken from the buffer whose arrival lines its registers up with
# the rest.
source $::env(IRX_FLOW)/clock_tree.tcl

# Estimate clock wires as Metal4, where global routing puts them, at each
# corner's capacitance (set_rc.tcl)
irx_set_rc
set irx_micron [$irx_block getDbUnitsPerMicron]
# Halve regions wider than 800 um over two extra levels. One or three
# extra levels gave more skew.
set ::clock_span [expr {800 * $irx_micron}]
set ::clock_wide_levels 2
set irx_trunk_spacing [expr {500 * $irx_micron}]
set irx_core [$irx_block getCoreArea]
set irx_corridor_x [expr {[$irx_core xMin] + 8 * $irx_micron}]

# Rebuild the core reset's fan-out as an even tree. The repair's fanout
# buffers left one long chain to the far registers, which failed recovery.
# The tree's nets are marked as reset nets and carry no clock.
set irx_reset_net [$irx_block findNet u_core/core_rst_n]
if {$irx_reset_net eq "NULL"} {
  set irx_reset_net [$irx_block findNet u_core.core_rst_n]
}
if {$irx_reset_net eq "NULL"} {
  error "pre_cts: no core reset net u_core/core_rst_n"
}
set irx_reset_sinks {}
set irx_reset_buffers {}
set irx_reset_nets [list $irx_reset_net]
while {[llength $irx_reset_nets] > 0} {
  set irx_net [lindex $irx_reset_nets 0]
  set irx_reset_nets [lrange $irx_reset_nets 1 end]
  foreach irx_iterm [$irx_net getITerms] {
    if {[$irx_iterm getIoType] ne "INPUT"} {
      continue
    }
    set irx_inst [$irx_iterm getInst]
    if {[string match sg13g2_buf_* [[$irx_inst getMaster] getName]]} {
      lappend irx_reset_buffers $irx_inst
      lappend irx_reset_nets [[$irx_inst findITerm X] getNet]
    } else {
      set irx_box [$irx_inst getBBox]
      lappend irx_reset_sinks [list [expr {([$irx_box xMin] + [$irx_box xMax]) / 2}] \
        [expr {([$irx_box yMin] + [$irx_box yMax]) / 2}] $irx_iterm]
    }
  }
}
foreach irx_inst $irx_reset_buffers {
  set irx_net [[$irx_inst findITerm X] getNet]
  foreach irx_iterm [$irx_inst getITerms] {
    $irx_iterm disconnect
  }
  odb::dbInst_destroy $irx_inst
  odb::dbNet_destroy $irx_net
}
set ::clock_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set ::clock_buffers {}
set irx_reset_root [clock_build $irx_reset_sinks resettree_core]
[$irx_reset_root findITerm A] connect $irx_reset_net
foreach irx_inst $::clock_buffers {
  [[$irx_inst findITerm X] getNet] setSigType RESET
}
set ::clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set ::clock_count 0
puts "pre_cts: core reset tree of [llength $::clock_buffers] buffers to [llength $irx_reset_sinks] pins, [llength $irx_reset_buffers] repair buffers removed"

# Collect the core_clk sinks and split off the clock gates
set irx_pad_net [[[$irx_block findInst u_pad_core_clk] findITerm p2c] getNet]
set irx_sinks {}
set irx_gates {}
foreach irx_sink [clock_sinks $irx_pad_net] {
  set irx_inst [[lindex $irx_sink 2] getInst]
  if {[[$irx_inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend irx_gates $irx_inst
  } else {
    lappend irx_sinks $irx_sink
  }
}

# Build each gated tree and put its gate beside the top buffer
set irx_gated_sinks {}
set irx_index 0
foreach irx_gate $irx_gates {
  set irx_gated_net [[$irx_gate findITerm GCLK] getNet]
  set irx_group [clock_sinks $irx_gated_net]
  lappend irx_gated_sinks [lmap irx_sink $irx_group {lindex $irx_sink 2}]
  set irx_top [clock_build $irx_group clktree_gate${irx_index}]
  [$irx_top findITerm A] connect $irx_gated_net
  set irx_box [$irx_top getBBox]
  clock_snap $irx_gate [expr {[$irx_box xMin] - [[$irx_gate getMaster] getWidth]}] [$irx_box yMin]
  incr irx_index
}

# Build the register and SRAM tree
set ::clock_buffers {}
set irx_root [clock_build $irx_sinks clktree_core]
set irx_main_buffers $::clock_buffers
set irx_box [$irx_root getBBox]
set irx_root_x [expr {([$irx_box xMin] + [$irx_box xMax]) / 2}]
set irx_root_y [expr {([$irx_box yMin] + [$irx_box yMax]) / 2}]

# Run the trunk up the west corridor and across the band to the root
set irx_pad_box [[$irx_block findInst u_pad_core_clk] getBBox]
set irx_start [list [expr {([$irx_pad_box xMin] + [$irx_pad_box xMax]) / 2}] [$irx_pad_box yMax]]
set irx_trunk_net [clock_trunk $irx_pad_net [list $irx_start \
  [list $irx_corridor_x [$irx_core yMin]] [list $irx_corridor_x $irx_root_y] \
  [list $irx_root_x $irx_root_y]] $irx_trunk_spacing clktree_core_trunk]
[$irx_root findITerm A] connect $irx_trunk_net
set irx_trunk_end [[$irx_trunk_net getFirstOutput] getInst]
lappend irx_main_buffers $irx_trunk_end

# Time the trees with every gate on the trunk for now
foreach irx_gate $irx_gates {
  clock_move [$irx_gate findITerm CLK] $irx_trunk_net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc irx_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
set irx_latest 0
foreach irx_sink $irx_sinks {
  set irx_latest [expr {max($irx_latest, [irx_arrival [lindex $irx_sink 2]])}]
}

# Take each gate's clock from the buffer that brings its latest register
# nearest the latest ungated one. The gate's own delay is taken at 0.37 ns,
# its delay with one buffer to drive, and the branch to it as an RC line on
# Metal4 (0.05 ns per mm squared).
set irx_slack_fanout [dict create]
foreach irx_buffer $irx_main_buffers {
  set irx_net [[$irx_buffer findITerm X] getNet]
  dict set irx_slack_fanout [$irx_buffer getName] [expr {$::clock_fanout + 1 - [llength [$irx_net getITerms]]}]
  set irx_buffer_arrival([$irx_buffer getName]) [irx_arrival [$irx_buffer findITerm X]]
}
dict incr irx_slack_fanout [$irx_trunk_end getName] [llength $irx_gates]
foreach irx_gate $irx_gates irx_group $irx_gated_sinks {
  set irx_gated_latest 0
  foreach irx_iterm $irx_group {
    set irx_gated_latest [expr {max($irx_gated_latest, [irx_arrival $irx_iterm])}]
  }
  set irx_below [expr {$irx_gated_latest - [irx_arrival [$irx_gate findITerm GCLK]] + 0.37}]
  set irx_box [$irx_gate getBBox]
  set irx_best ""
  foreach irx_buffer $irx_main_buffers {
    if {[dict get $irx_slack_fanout [$irx_buffer getName]] < 1} {
      continue
    }
    set irx_buffer_box [$irx_buffer getBBox]
    set irx_length [expr {double(abs([$irx_buffer_box xMin] - [$irx_box xMin]) + abs([$irx_buffer_box yMin] - [$irx_box yMin])) / $irx_micron / 1000.0}]
    set irx_branch [expr {0.05 * $irx_length * $irx_length + 0.05 * $irx_length}]
    set irx_error [expr {abs($irx_buffer_arrival([$irx_buffer getName]) + $irx_branch + $irx_below - $irx_latest)}]
    if {$irx_best eq "" || $irx_error < $irx_best_error} {
      set irx_best $irx_buffer
      set irx_best_error $irx_error
    }
  }
  clock_move [$irx_gate findITerm CLK] [[$irx_best findITerm X] getNet]
  dict incr irx_slack_fanout [$irx_best getName] -1
  puts [format "pre_cts: %s on %s, %.2f ns below the gate, %.2f ns off" [$irx_gate getName] [$irx_best getName] $irx_below $irx_best_error]
}

# Build the io_clk tree and its trunk from the west pad
set irx_pad_net [[[$irx_block findInst u_pad_io_clk] findITerm p2c] getNet]
set irx_sinks [clock_sinks $irx_pad_net]
set irx_root [clock_build $irx_sinks clktree_io]
set irx_box [$irx_root getBBox]
set irx_pad_box [[$irx_block findInst u_pad_io_clk] getBBox]
set irx_start [list [$irx_pad_box xMax] [expr {([$irx_pad_box yMin] + [$irx_pad_box yMax]) / 2}]]
set irx_trunk_net [clock_trunk $irx_pad_net [list $irx_start \
  [list [$irx_box xMin] [lindex $irx_start 1]] [list [$irx_box xMin] [$irx_box yMin]]] \
  $irx_trunk_spacing clktree_io_trunk]
[$irx_root findITerm A] connect $irx_trunk_net
puts "pre_cts: $::clock_count clock buffers placed"
