# Abstract and netlist

read_db $::env(IRX_HANDOFF_ODB)

if {$::env(IRX_HANDOFF_VIEW) eq "lef"} {
  # Block every layer that the layout uses over the whole die
  write_abstract_lef -bloat_occupied_layers $::env(IRX_HANDOFF_OUT)
} else {
  # Leave out the cells without function and the antenna diodes, as the flow's final netlist does
  write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(IRX_HANDOFF_OUT)
}
puts "handoff: wrote $::env(IRX_HANDOFF_OUT)"
