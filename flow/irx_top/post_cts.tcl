# After the clock trees

# Time the built trees
set ::clock_tree_built 1
read_sdc $::env(IRX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "post_cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold at the slow and the fast corner (the flow's corners),
# the SRAM inputs included, then legalize what was added
repair_timing_helper
detailed_placement

# Repair hold once more, because the legalizer's moves take back part of
# the margin, then legalize the new buffers
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "post_cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
