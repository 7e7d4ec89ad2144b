# Timing view against flat timing

set corner $::env(IRX_HANDOFF_CORNER)
set side $::env(IRX_HANDOFF_SIDE)

if {$side eq "flat"} {
  # Time the layout itself
  foreach library $::env(IRX_HANDOFF_LIBS) {
    read_liberty $library
  }
  read_db $::env(IRX_HANDOFF_ODB)
  read_spef $::env(IRX_HANDOFF_SPEF)
} else {
  # Wrap the view's cell in a top level with the chip's ports. This side runs
  # in OpenSTA, because OpenROAD reads no netlist without a technology.
  set netlist [open $::env(IRX_HANDOFF_VERILOG)]
  set header {}
  while {[gets $netlist line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    lappend header $line
  }
  close $netlist
  set ports [regexp -all -inline {\w+} [lindex [regexp -inline {\(([^)]*)\)} [join $header " "]] 1]]
  set wrapper $::env(IRX_HANDOFF_OUT)
  set out [open $wrapper w]
  puts $out [string map {"module irx_top " "module irx_top_view "} [join $header "\n"]]
  puts $out " irx_top u_chip ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $out "endmodule"
  close $out
  read_liberty $::env(IRX_HANDOFF_VIEW)
  read_verilog $wrapper
  link_design irx_top_view
}

# Report the worst slack from and to each group of ports. The mode SDC's 5%
# derate then applies to the view's cell as well, as it does to every cell of
# the layout.
read_sdc $::env(IRX_HANDOFF_SDC)
proc worst {paths} {
  if {[llength $paths] == 0 || [lindex $paths 0] eq "NULL"} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
foreach {direction group} {from {smp_data[*] smp_tag} from {scan_in[*]} from rst_n to {res_data[*] res_valid res_frame} to {scan_out[*]}} {
  foreach {check delay} {setup max hold min} {
    set slack [worst [find_timing_paths -$direction [get_ports $group] -path_delay $delay]]
    puts "compare: $corner $side $direction [lindex $group 0] $check $slack"
  }
}
