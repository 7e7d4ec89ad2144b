# Bubaque-IRX

Bubaque-IRX is the receiver chip of a digital vertical sounder (ionosonde),
built in IHP SG13G2. It takes baseband I/Q samples of four antennas on a
16-bit source-synchronous bus, compresses the pulses of a 16-chip
complementary code pair, integrates them into a range-Doppler cube held in
sixteen 256x64 SRAMs, and at the end of each dwell runs a 16-point Doppler
transform in place, detects echoes, measures their arrival direction and
sends a report with the amplitude of every range gate and the echo list on a
16-bit result bus. The chip is one flat level, `irx_top`, with its pad ring.

![Placed irx_top](runs/irx_top_placed.png)

## Targets and results

The figures come from commit `04a564c`, which records the two-lane run
(`runs/placement-two-lanes.rst`), in the runs named in the last column. CI
passed on a clean clone of that commit in 18 min 13 s, with the same
placement figures. The design is **not signed off**: the layout stops
at placement, and no whole `signoff` run has been made.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Doppler pass | at most 16,000 `core_clk` cycles | 14,392 at 7.407 ns, 14,651 at 7.143 ns | bench run `workload` (the second figure by hand with `+period_ns=7.143`) |
| testbench | every run passes | 11 of 11 | `signoff --only lock,design,bench,mutants` in CI |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | same |
| `core_clk` setup at 135 MHz, slow corner, OCV 5%, 200 ps | WNS >= 0 at sign-off | -0.07 ns placed, after setup repair, ideal clocks | `runs/placement-two-lanes.rst` |
| paths the ECO can't fix, at 7.143 ns | slack >= 0 | SRAM read +0.620 ns, clock-gate enables +2.036 ns, input ports +5.724 ns | `check_eco_paths`, same run |
| `io_clk` 20 MHz, result bus 25 ns into 10 pF | slack >= 0 | +14.454 ns at `res_data[12]`, placed | same |
| sample bus 2 / 20 ns, modes func and shift | constraints as specified | early sign-off sdc, constrained and exceptions pass in both modes | CI, `signoff --early` |
| hold, 50 ps, slow and fast corners | slack >= 0 | -0.712 ns before hold repair (none yet) | same |
| `core_clk` insertion and skew | at most 3.5 ns and 0.6 ns | no clock tree yet | none |
| square core at 53% utilization | 53% | 51.8%, core 2,328.48 um square, die 3,115 um | `check_floorplan`, same run |
| full scan | every flip-flop, 5 + 1 chains | 12,153 scan flip-flops in 6 chains | same |
| pads by edge | sample west, result east, reset and test south | as specified, 24 pads on the fullest edge of 30 places | same |
| signal layers Metal1 to Metal5, grid up to TopMetal2 | as specified | set in the flow, not routed yet | none |
| static IR drop | at most 2.5% per rail (2.3% planned) | not measured | none |
| 140 MHz revision by ECO | every target at 7.143 ns | not started | none |
| size | planned 32,000 cells | 70,738 synthesized, 74,095 placed (ceiling 96,000 synthesized) | same |

## What is closed and what is open

Closed:

* the interface specification, the plan, the design review table (R1 to R13)
  and the reference model with its known-answer tests;
* the full RTL at two lanes (the lane count set by the sizing rule), the self-checking testbench (eleven runs, all
  passing) and the mutation check, which CI runs;
* constraints for func and shift, and the flow through synthesis, floorplan,
  pad ring, power grid, scan stitching and placement, held by CI to its
  constraints and floorplan targets;
* placed timing at 7.407 ns within the 5% bar after setup repair (-0.07 ns).

Open, with each sign-off miss listed in `signoff/pending`:

* clock trees, hold repair, routing, fill, seal ring and GDS, and therefore
  every check that needs the routed layout (timing at sign-off, power, IR
  drop, DRC, LVS, equivalence, gate-level simulation and crossings);
* coverage, which joins CI at RTL freeze;
* the project's own scripts for the scan shift simulation, the four-state
  Icarus run and the clock insertion and skew measurement are not written
  yet. The TopMetal2 spacing rule is measured on the placed grid by
  `check_floorplan`, and not yet on a routed layout;
* the 140 MHz revision and its ECO rounds.

Known weaknesses: the size is about 2.2 times the planned 32,000 cells (the
plan's sizing section gives the reasons); the direction unit scales small
cross-spectra down but never up, so their phases are coarse (see the interface
specification, section Direction); some drawn mutants change no output (the
ingress FIFO's full flag, a count bit above 8,191), so no test can catch
them, and the draw over all modules sits exactly at its bar.


## Documents

| Document | Contents |
| --- | --- |
| `doc/interface.rst` | the specification at the pins: bus timing, packets, arithmetic, report, reset |
| `doc/plan.rst` | units, unit interfaces, pass schedule and budget, floorplan and clocking |
| `doc/design_review.rst` | faults found in the plan, their fixes and the runs that cover them |
| `doc/testbench.rst` | the testbench runs and how their cases are generated |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
version 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`. `build/` holds everything that is built and is not
committed.

| Command | What it does |
| --- | --- |
| `python3 -m unittest model/test_model.py` | known-answer tests of the reference model |
| `python3 tb/gen_cases.py` | regenerates the testbench cases in `tests/cases/` from the model |
| `signoff run signoff/irx_top.toml --only lock,design,bench` | the testbench on the RTL, as CI runs it |
| `make -f flow/Makefile place` | synthesis, floorplan, power grid and placement into `build/irx_top/` |
| `make -f flow/Makefile check_placed check_floorplan` | the project's own checks of the placed design |
| `make -f flow/Makefile place_timing check_eco_paths` | setup repair on the placed design, and the 140 MHz check of the paths that the ECO can't fix |
| `.ci/run` | the CI test: `signoff run signoff/irx_top.toml --only lock,design,bench,mutants`, the flow through placement, early sign-off and the floorplan checks |

The test command is `.ci/run`. It installs what it uses and needs no home
folder. `make` at the top level runs the same steps by name (`make bench`,
`make place`, `make checks`).
