# 140 MHz revision, the routed 135 MHz database after timing ECO rounds
[vars]
core_period = "7.143"

[files]
synth = "build/irx_top/synth.v"
odb = "build/irx_top_rev140/final.odb"
gds = "build/irx_top_rev140/final.gds"

# The rounds only resize, buffer and move standard cells, and reroute the
# nets that they touch below TopMetal1
[frozen]
start = "build/irx_top/final.odb"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]

# Power comes from the workload's three dwells at the 140 MHz period, which
# the power check holds to the SDC's: the bench reads the first +period_ns, the
# one given here before the sign-off's, and +period_passes=0 ends the run
# before the workload's passes timed at both revisions' periods.
[power]
workload = "test=workload +period_ns=7.143 +period_passes=0"

# Scan port budgets of operation at the 140 MHz period: scan_in changes from
# 4 ns to 60% of the period after the clock edge at the pins, and scan_out
# gets 40% of it outside the chip
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [4.0, 4.285]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.857]
load_ff = 10000

[[goal]]
figure = "period_ns"
max = 7.143

# The Doppler pass at the 140 MHz period: the longest pass of the workload's
# worst-case dwell timed at 7.143 ns (FIGURE pass_cycles_140mhz)
[[goal]]
figure = "bench_pass_cycles_140mhz"
max = 16000

# The rounds remove no cell, and change at most 4% of the placed cells. A
# cell that is resized and moved counts in both figures here, once in
# check_eco_cells.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 4
