# Bubaque-IRX chip, limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling, twice the estimate of 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 2.5

# signals on Metal1 to Metal5, grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# functional clocks, 135 MHz core and 20 MHz sample and result buses
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "io_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# scan shift at 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# sample bus, source-synchronous on io_clk
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [2.0, 20.0]
driver = "sg13g2_buf_4"
against = "pin"

# result bus on io_clk into the board load
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 25.0]
load_ff = 10000
against = "pin"

# clock pins driven from the board
[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# Doppler pass within the retune gap, from the workload's FIGURE pass_cycles
[[goal]]
figure = "bench_pass_cycles"
max = 16000

# Outline at RTL freeze: square core at 53% utilization of cells and macros,
# core 2,388.96 um, die 3,176 um square with pad ring and seal ring
[[goal]]
figure = "die_area_um2"
max = 10086976
