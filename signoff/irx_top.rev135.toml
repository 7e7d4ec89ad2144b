# 135 MHz revision, the frozen database
[vars]
core_period = "7.407"

[files]
synth = "build/irx_top/synth.v"
odb = "build/irx_top/final.odb"
gds = "build/irx_top/final.gds"

# Scan port budgets of operation at the 135 MHz period: scan_in changes from
# 4 ns to 60% of the period after the clock edge at the pins, and scan_out
# gets 40% of it outside the chip
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [4.0, 4.444]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.963]
load_ff = 10000

# Power comes from the workload's three dwells at the 135 MHz period:
# +period_passes=0 ends the run before the workload's passes timed at both
# revisions' periods, since the one at 7.143 ns runs core_clk faster than the
# SDC's period.
[power]
workload = "test=workload +period_passes=0"

# The Doppler pass at the 135 MHz period: the longest pass of the workload
# timed at 7.407 ns (FIGURE pass_cycles_135mhz)
[[goal]]
figure = "bench_pass_cycles_135mhz"
max = 16000
