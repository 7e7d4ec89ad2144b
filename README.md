# Bubaque-IRX

Bubaque-IRX is the receiver chip of a digital vertical sounder (ionosonde),
built in IHP SG13G2. It takes baseband I/Q samples of four antennas on a
16-bit source-synchronous bus, compresses the pulses of a 16-chip
complementary code pair, integrates them into a range-Doppler cube held in
sixteen 256x64 SRAMs, and at the end of each dwell runs a 16-point Doppler
transform in place, detects echoes, measures their arrival direction and
sends a report with the amplitude of every range gate and the echo list on a
16-bit result bus. The chip is one flat level, `irx_top`, with its pad ring.

![Routed irx_top](runs/irx_top_routed.png)

## Targets and results

The layout figures come from the second closure layout of the 135 MHz
revision (`runs/closure-rev135-2.rst`): the RTL of commit `5fa68a1` through
the flow of commit `f02dc26` (stages up to the flow's final database made with
commit `33c6429`, whose files for those stages are unchanged since), signed
off with the configuration of commit `db2a31b` in two runs of the same
layout: `r2_func` (lock, design, bench, coverage, mutants) and `r2_layout`
(every other check). Neither revision is signed off, and release 1.0 is
**not signed off**: every miss below stays open in `signoff/pending`, with
its figure and cause.

| Target | Required | Measured (rev135, second closure layout) | Run |
| --- | --- | --- | --- |
| Doppler pass | at most 16,000 `core_clk` cycles | 14,392 at 7.407 ns, 14,651 at 7.143 ns | bench run `workload` (the second figure with `+period_ns=7.143`) |
| testbench, gate level | every run passes on RTL, synthesized and final netlist | every bench run passes; gatesim 24 of 24 items | sign-off bench (`r2_func`), gatesim (`r2_layout`) |
| coverage | 90% of lines and branches | 99.7% and 98.6% | sign-off coverage (`r2_func`) |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off mutants (`r2_func`) |
| `core_clk` setup at 135 MHz, slow corner, OCV 5%, 200 ps | WNS >= 0 (0.3 ns planned for the 140 MHz ECO) | -0.600 ns, 11 endpoints (read multiplexer into `read_word`) | sign-off slack (`r2_layout`) |
| hold, 50 ps, every corner, SRAM inputs included | slack >= 0 | -0.050 ns at fast (16 endpoints), -0.006 ns at typ (2), scan data pins | same |
| recovery and removal on the core reset | slack >= 0 | met | same |
| `core_clk` insertion and skew, every corner and mode | at most 3.5 ns and 0.6 ns | 3.593 ns and 0.536 ns at slow (0.529 typ, 0.540 fast) | `check_clocks` |
| clock edges at the pins | sign-off's 150 ps at typ | 2 pins over, 195 ps | sign-off clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 269 pins over slew, 208 over capacitance at slow; fanout met | sign-off electrical |
| global and detailed routing | no overflow, no violation | no overflow, 0 router violations, 0 antenna violations | flow and ECO logs, sign-off antenna |
| signal layers Metal1 to Metal5 | as specified, ports included | met, ports on the pads' Metal5 | sign-off routing |
| DRC | no marker | no marker (the raw reports hold 2,064 NW.b1 markers, all inside the SRAMs, and the pads' bond-pad markers) | sign-off drc (main rules) |
| LVS | clean | clean (23 of 23) | sign-off lvs |
| static IR drop, from the supply pads | at most 2.5% per rail (2.3% planned) | 0.57% on VDD, 0.50% on VSS | sign-off ir |
| die area | at most 10,086,976 um2 | 10,086,976 um2 (die 3,176 um) | sign-off goals |
| square core at 53% utilization | 53% +/- 3 | 53.3% | `check_final_floorplan` |
| full scan | every flip-flop, 5 + 1 chains | six chains reach the scan inputs | `check_final_floorplan` |
| no unknown control output after reset | four-state simulation | none | `make xcheck` (CI) |
| 140 MHz revision by ECO | every target at 7.143 ns | first round on this layout: repair done (172 cells changed, setup -0.458 ns on one endpoint on estimates); its incremental detailed routing stopped on untouched pins without access points (DRT-1231) in two attempts; no database, not signed off | `make -f flow/Makefile eco CORE_PERIOD=7.143`, `runs/closure-rev135-2.rst` |
| size | planned 32,000 cells (ceiling 96,000 synthesized) | 63,761 logic cells, 85,873 placed cells, 1.549 mm2 of standard cells | sign-off size |
| power | reported | 71.7 mW on the workload at 135 MHz, typ | sign-off power |

## What is closed and what is open

Closed:

* the specification, the plan, the design review table, the reference model,
  the RTL (the rtl check proves every register of the final netlist), the
  testbench with its coverage and mutation checks, which CI runs (15.5
  minutes on clean clones of commits `165974a` and `5c99822`);
* the outline derived at RTL freeze (die 3,176 um), the strips of each pair
  1.89 um apart, the rows cut 2.5 um clear of every strip edge, the signal
  ports on the pads' Metal5, the core reset's even buffer tree (recovery
  met), the project's own tiled fill;
* the wire capacitance of the flow's estimates fitted to the sign-off's
  extraction (`flow/fit_rc.py`, `flow/irx_top/set_rc.tcl`), which took
  setup from -2.160 ns on 217 endpoints to -0.600 ns on 11;
* `core_clk` skew within 0.6 ns at every corner (balanced on the extraction
  by `flow/balance_clock.tcl`), clock edges at 150 ps but for 2 pins;
* the timing ECO stage, which now repairs antennas on its global routes and
  ends with 0 antenna violations, and the partial extraction of an SRAM tie
  net, which no longer occurs;
* LVS, equivalence, structure, crossings, grid, macros, placement, antenna,
  parasitics, routing, corners, gate-level simulation, power and IR drop on
  this layout (see the table for DRC);
* the scripted ECO checks (at most 4% of cells changed; SRAMs, pads, grid
  and clock trees held), each failing on its bad cases, the 140 MHz sign-off
  configuration, the hand-off views (`make handoff`), the pad list and the
  integration guide.

Open, each in `signoff/pending` with its figure and cause:

* setup on 11 read-multiplexer endpoints (-0.600 ns), hold on 18 scan data
  pins (-0.050 ns), 269 slew and 208 capacitance violations at slow: the ECO
  round repaired on estimates of the nets that it changed and then routed
  every net again; a second round on the layout's own extraction was not run;
* `core_clk` insertion 3.593 ns at slow against 3.5 ns, and 2 clock pins at
  195 ps at typ;
* the 140 MHz revision, whose first ECO round on this layout did not finish its incremental routing (pins left without access points among the old wires, another at each retry); routing every net again, as the 135 MHz stage does, is the next attempt; and release 1.0;
* `make signoff` in one piece from a clean checkout, which has not been run:
  this layout was built stage by stage with the flow's make targets, and its
  sign-off ran in two parts.

Known weaknesses: the size is about 2.2 times the planned 32,000 cells (the
plan's sizing section gives the reasons and the flat-synthesis comparison);
the integrator's read multiplexer spans the die from the sixteen ports to the
band in one cycle, and its complex gates have no stronger size in the kit,
so it sets the worst setup paths at every stage; the direction unit scales
small cross-spectra down but never up, so their phases are coarse (see the
interface specification, section Direction); two drawn mutants survive (a
synchroniser stage without reset and a formatter guard), and
`doc/testbench.rst` gives the argument for each; the `core_stop` bench run
stops `core_clk` for 200 ns, which the specification neither allows nor
forbids; the kit's extra DRC rules and its stricter antenna deck have not
been run on this layout.

## Documents

| Document | Contents |
| --- | --- |
| `doc/interface.rst` | the specification at the pins: bus timing, packets, arithmetic, report, reset |
| `doc/plan.rst` | units, unit interfaces, pass schedule and budget, floorplan and clocking |
| `doc/design_review.rst` | faults found in the plan, their fixes and the runs that cover them |
| `doc/testbench.rst` | the testbench runs, how their cases are generated, and the surviving mutants |
| `doc/integration.rst`, `doc/pads.rst` | the integration guide for the chip and the pad list (generated) |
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
| `make bench` | the testbench on the RTL, as CI runs it |
| `make -f flow/Makefile place` | synthesis, floorplan, power grid and placement into `build/irx_top/` |
| `make -f flow/Makefile gds` | the rest of rev135: clock trees, routing, the flow's final database, then on its extraction the clock balancing and the timing ECO stage (every net routed again), GDS with seal ring and the project's fill |
| `make -f flow/Makefile balance` | sizes and delays the `core_clk` tree of a routed layout on its extraction (`flow/balance_clock.tcl`), for the ECO stage |
| `IRX_FIT_ODB=... IRX_FIT_SPEF=... openroad -python -exit flow/fit_rc.py` | fits each routing layer's wire capacitance to a routed layout's extraction; the generator of the values in `flow/irx_top/set_rc.tcl` |
| `make -f flow/Makefile eco CORE_PERIOD=7.143` | a timing ECO round of rev140 on the rev135 database and its sign-off parasitics, into `build/irx_top_rev140/` |
| `make signoff` | builds rev135, signs it off whole, runs the rev140 round, signs rev140 off (`-D rev=rev140`) and then runs `tests/own_checks.sh` |
| `make handoff REV=rev135` | the hand-off views of a revision into `build/handoff/REV/` (see `doc/integration.rst`) |
| `make xcheck`, `make scan_shift` | the four-state run of the RTL and the scan shift simulation of `build/irx_top/final.v` |
| `make -f flow/Makefile check_clocks check_final_floorplan` | clock insertion and skew, and the floorplan, row and TopMetal2 checks of the final layout |
| `make -f flow/Makefile check_eco_cells check_eco_fixed` | the share of cells an ECO round changed (at most 4%), and its SRAMs, pads, grid and clock trees against rev135 |
| `make -f flow/Makefile power_sources` | rewrites `signoff/irx_top.power.toml`, the supply feed points beside the core supply pads, from the floorplan |
| `make -f flow/Makefile pad_list` | regenerates the pad table in `doc/pads.rst` from a revision's database |
| `.ci/run` | the CI test: sign-off lock, design, bench, coverage and mutants, the four-state check, the flow through placement, the placed-design checks, early sign-off, the floorplan checks and their bad cases, and the scan shift simulation of the placed netlist, side by side where they are independent |

The test command is `.ci/run`. It installs what it uses and needs no home
folder. The own checks that fail are open only where `signoff/pending` has an
`irx_own:` row for them; the sign-off command alone decides what is signed
off.
