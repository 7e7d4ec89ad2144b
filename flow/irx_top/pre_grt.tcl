# Before global routing

source $::env(IRX_FLOW)/routing.tcl

# Skip the flow's design-rule repair on the global routes. It took more than
# a minute for each thousand nets here. Slew, capacitance and fanout are
# repaired after the trees with a margin, and again on the extracted layout.
proc ::repair_design_helper {} {
  puts "pre_grt: design-rule repair on the global routes is skipped"
}
