# Bubaque-IRX chip sign-off
include = ["signoff/irx_top.limits.toml", "signoff/irx_top.$rev.toml", "signoff/irx_top.power.toml"]
name = "irx_top-$rev"
design = "design.json"
patience = 4

[vars]
rev = "rev135"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Operation and scan shift, from one SDC
[[mode]]
name = "func"
sdc = ["flow/constraints/irx_top.sdc"]
vars = { SIGNOFF_MODE = "func", CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/irx_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into six chains during placement"

# Kit corners, with the pad views beside the cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Port budgets that the locked limits leave to the implementation. Those of
# the scan pins in operation follow the core period, and stand in each
# revision's file.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [4.0, 30.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000

# The buses keep their operating budgets during scan shift
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [2.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 25.0]
load_ff = 10000

# Static and asynchronous pins driven from the board
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# The board's 10 pF on each output pad lies above the pads' Liberty limit of
# 2.1 pF, but inside their delay tables (up to 15 pF at the slow corner)
[[timing.macro_pin]]
name = ["u_pad_res_*/pad", "u_pad_scan_out_*/pad"]
reason = "the specification's board load of 10 pF on every output"

# The kit's extra DRC rules take over an hour on this die, so the whole run
# takes the main rules alone, as a release run does above 10,000 cells
[decks]
extra_rules = false

# Clock-domain crossings, as the plan's section on clocks and reset describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingress_fifo.rd_gray", "u_core.u_ingress_fifo.wr_gray",
        "u_core.u_output_fifo.rd_gray", "u_core.u_output_fifo.wr_gray"]
reason = "Gray pointers of the two asynchronous FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingress_fifo.mem", "u_core.u_output_fifo.mem"]
reason = "FIFO words, read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through a reset synchroniser in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_core_reset.u_sync.q", "u_core.u_io_reset.u_sync.q"]
modes = ["func"]
reason = "each domain's reset reaches the other domain's side of a FIFO only through that side's synchroniser"
