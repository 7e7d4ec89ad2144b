# Pad ring

# Connect the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make pad rows inside the seal ring and bond pads
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# List the pads of each edge, west and east from bottom to top, south and north from left to right
proc bus_pads {name first last} {
  set pads {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend pads u_pad_${name}_$bit
  }
  return $pads
}

set west_pads [concat \
  u_pad_vss_w0 u_pad_vdd_w0 \
  [bus_pads smp_data 0 7] \
  u_pad_iovdd_w0 u_pad_io_clk u_pad_iovss_w0 \
  [bus_pads smp_data 8 15] \
  u_pad_smp_tag u_pad_vdd_w1 u_pad_vss_w1]

set east_pads [concat \
  [bus_pads res_data 0 2] u_pad_iovdd_e0 u_pad_iovss_e0 [bus_pads res_data 3 5] \
  [bus_pads res_data 6 8] u_pad_iovdd_e1 u_pad_iovss_e1 [bus_pads res_data 9 11] \
  [bus_pads res_data 12 14] u_pad_iovdd_e2 u_pad_iovss_e2 u_pad_res_data_15 u_pad_res_valid u_pad_res_frame]

set south_pads [concat \
  u_pad_core_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_vdd_s0 u_pad_vss_s0 \
  [bus_pads scan_in 0 5] \
  u_pad_iovdd_s0 u_pad_iovss_s0 \
  [bus_pads scan_out 0 5]]

set north_pads [list \
  u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n0 u_pad_iovss_n0 u_pad_vdd_n1 u_pad_vss_n1 \
  u_pad_vdd_n2 u_pad_vss_n2 u_pad_iovdd_n1 u_pad_iovss_n1 u_pad_vdd_n3 u_pad_vss_n3]

# Check the lists against the netlist and the edge length
set block [ord::get_db_block]
set listed [concat $west_pads $east_pads $south_pads $north_pads]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [lsearch -exact $listed [$inst getName]] < 0} {
    error "pad [$inst getName] is in the netlist but on no edge"
  }
}
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set places [expr {int(($die_width - 2 * ($io_offset + $::env(IO_LENGTH))) / $::env(IO_WIDTH))}]
foreach edge {west east south north} {
  set count [llength [set ${edge}_pads]]
  puts "pads: $edge edge holds $count of $places places"
  if {$count > $places} {
    error "the $edge edge has $count pads and room for $places"
  }
}

# Place the pads, corners and fillers
place_pads -row IO_WEST {*}$west_pads
place_pads -row IO_EAST {*}$east_pads
place_pads -row IO_SOUTH {*}$south_pads
place_pads -row IO_NORTH {*}$north_pads
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Put a bond pad on every pad
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# Put the signal ports on the pads' Metal5
source $::env(IRX_FLOW)/port_pins.tcl
