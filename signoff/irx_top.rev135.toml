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
