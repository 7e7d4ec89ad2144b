# Parasitic extraction

read_db $::env(IRX_HANDOFF_ODB)

# Take the cut resistances from the kit's technology LEF. The database holds
# the flow's values, a tenth of the kit's for Via1 to TopVia2, and the
# extraction rules give wires only.
set tech [ord::get_db_tech]
set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {[regexp {^\s*END\s} $line]} {
    set cut 0
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "handoff: $layer $ohms ohm per cut"
  }
}
close $lef

# Extract with the kit's rules and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(IRX_HANDOFF_SPEF)
puts "handoff: wrote $::env(IRX_HANDOFF_SPEF)"
