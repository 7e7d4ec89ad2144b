# Netlist of a placed database

read_db $::env(SCAN_ODB)
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_fill_* sg13g2_decap_*} $::env(SCAN_NETLIST)
