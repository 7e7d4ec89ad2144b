# Mode constraints

foreach library $::env(IRX_HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(IRX_HANDOFF_ODB)

# Read the chip's constraints in the mode that SIGNOFF_MODE names
read_sdc $::env(IRX_SDC)
puts "handoff: $::env(SIGNOFF_MODE) mode, core_clk period [format %.3f [get_property [get_clocks core_clk] period]] ns"

# Propagate the clocks through the built trees
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(IRX_HANDOFF_OUT)
puts "handoff: wrote $::env(IRX_HANDOFF_OUT)"
