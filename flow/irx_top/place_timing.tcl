# Setup repair on the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IRX_PLACED_ODB)
read_sdc $::env(IRX_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Report before repair
puts "place_timing: before repair"
report_worst_slack -max
report_tns

# Repair setup, then legalize what was added
# Buffers that land in a channel or on a strip join that channel first,
# since the exclusive channel regions would otherwise refuse them.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -max_passes 10
source $::env(IRX_FLOW)/channels.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report after repair
puts "place_timing: after repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout} -digits 3

write_db $::env(IRX_REPAIRED_ODB)
