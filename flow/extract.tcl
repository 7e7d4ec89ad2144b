# Parasitics of a routed layout

# Extract once with the kit's nominal rules, then write the slow and the fast
# corner's view with the ground and coupling capacitance scaled as the
# sign-off's extraction scales them
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(IRX_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $::env(IRX_EXTRACT_DIR)
write_spef $::env(IRX_EXTRACT_DIR)/typ_1p20V_25C.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(IRX_EXTRACT_DIR)/slow_1p08V_125C.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(IRX_EXTRACT_DIR)/fast_1p32V_m40C.spef
puts "extract: parasitics of $::env(IRX_EXTRACT_ODB) in $::env(IRX_EXTRACT_DIR)"
