# Wire parasitics of the flow's estimates (LAYER_PARASITICS_FILE)
#
# The platform's values come from other designs. Its Metal5 capacitance,
# 0.086 fF/um, is less than half of what the sign-off's extraction gives on
# this chip, where the long nets between the SRAM channels and the band run
# on Metal5: the global-route estimate of the closure layout saw 0.10 pF on
# an integrator net that extracted at 0.27 pF, and timing repair on the
# global routes passed paths that failed sign-off by 2.16 ns.
#
# The capacitances below are generated: flow/fit_rc.py fitted them to the
# sign-off's typical-corner extraction of the closure layout (RTL 89dc90b,
# flow 086c536), over 37,760 routed nets longer than 20 um. Resistance stays
# the platform's. Like the sign-off's extraction, the slow corner takes 1.12
# times the capacitance and the fast corner 0.88 times.

source $::env(PLATFORM_DIR)/setRC.tcl

proc irx_rc_scale {corner} {
  if {[string match slow* $corner]} {
    return 1.12
  } elseif {[string match fast* $corner]} {
    return 0.88
  }
  return 1.0
}

# The corners of the session, by the names that they were defined with
proc irx_rc_corners {} {
  return [sta::scenes]
}

# Layer capacitance in pF/um at the typical corner (flow/fit_rc.py)
set ::irx_layer_cap {Metal2 1.5592e-04 Metal3 1.8244e-04 Metal4 1.7073e-04 Metal5 1.9394e-04}
# Mean over all layers, for the placement estimate of signal wires
set ::irx_signal_cap 1.7781e-04
# The platform's mean resistance of signal wires, in kohm/um
set ::irx_signal_res 2.07259E-03

proc irx_set_rc {} {
  # Nominal values first, which the database keeps and a later
  # 'set_wire_rc -layer' without a corner reads
  set micron [sta::distance_ui_sta 1.0]
  set ohm [sta::resistance_ui_sta 1.0]
  set tech [ord::get_db_tech]
  foreach {layer cap} $::irx_layer_cap {
    lassign [est::dblayer_wire_rc [$tech findLayer $layer]] res
    set res_ui($layer) [expr {$res * $micron / $ohm}]
    set_layer_rc -layer $layer -capacitance $cap -resistance $res_ui($layer)
  }
  set_wire_rc -signal -resistance $::irx_signal_res -capacitance $::irx_signal_cap
  # Clock wires are routed on Metal4 and Metal5 (routing.tcl)
  set_wire_rc -clock -layer Metal4
  foreach corner [irx_rc_corners] {
    set scale [irx_rc_scale $corner]
    foreach {layer cap} $::irx_layer_cap {
      set_layer_rc -layer $layer -capacitance [expr {$cap * $scale}] -resistance $res_ui($layer) \
        -corner $corner
    }
    set_wire_rc -signal -resistance $::irx_signal_res \
      -capacitance [expr {$::irx_signal_cap * $scale}] -corner $corner
    set_wire_rc -clock -layer Metal4 -corner $corner
  }
}

irx_set_rc
