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

The layout figures come from the closure layout of the 135 MHz revision
(`runs/closure-rev135.rst`): the RTL of commit `89dc90b` through the flow of
commit `086c536` to the flow's final database and GDS, signed off with the
configuration of commit `c4ba164` in two runs (`base135`, every layout and
timing check, and `base135b`, the function, gate-level, power and IR checks),
with the mutants check from CI. The timing ECO stage that follows in the
current flow did not finish on this layout. Neither revision is signed off,
and release 1.0 is **not signed off**: every miss below stays open in
`signoff/pending`, with its figure and cause.

| Target | Required | Measured (rev135 closure layout) | Run |
| --- | --- | --- | --- |
| Doppler pass | at most 16,000 `core_clk` cycles | 14,392 at 7.407 ns, 14,651 at 7.143 ns | bench run `workload` (the second figure with `+period_ns=7.143`) |
| testbench, gate level | every run passes on RTL, synthesized and final netlist | 12 of 12 runs; gatesim 24 of 24 items | sign-off bench, gatesim (`base135b`) |
| coverage | 90% of lines and branches | 99.7% and 98.6% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off mutants in CI |
| `core_clk` setup at 135 MHz, slow corner, OCV 5%, 200 ps | WNS >= 0 (0.3 ns planned for the 140 MHz ECO) | -2.160 ns, 217 endpoints | sign-off slack (`base135`) |
| hold, 50 ps, every corner, SRAM inputs included | slack >= 0 | -0.128 ns at fast (49 endpoints), -0.067 ns at slow on SRAM `A_DIN` | same |
| recovery and removal on the core reset | slack >= 0 | met | same |
| `core_clk` insertion and skew, every corner and mode | at most 3.5 ns and 0.6 ns | 3.430 ns and 1.023 ns at slow | `check_clocks` |
| clock edges at the pins | sign-off's 150 ps at typ | 355 pins over, 225 ps worst | sign-off clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 1,300 pins over slew, 642 over capacitance at slow | sign-off electrical |
| global and detailed routing | no overflow, no violation | no overflow, 0 router violations, 0 antenna violations | flow logs, sign-off antenna |
| signal layers Metal1 to Metal5 | as specified, ports included | met, ports on the pads' Metal5 | sign-off routing |
| DRC | no marker | 522 NW.b1 at two strip edges; fill density met | sign-off drc (main rules) |
| LVS | clean | clean | sign-off lvs |
| static IR drop, from the supply pads | at most 2.5% per rail (2.3% planned) | 0.55% on VDD, 0.64% on VSS | sign-off ir |
| die area | at most 10,086,976 um2 | 10,086,976 um2 (die 3,176 um) | sign-off goals |
| square core at 53% utilization | 53% +/- 3 | 52.4%, core 2,388.96 um square | `check_final_floorplan` |
| full scan | every flip-flop, 5 + 1 chains | six chains shift on the final netlist | `make scan_shift` |
| no unknown control output after reset | four-state simulation | none | `make xcheck` (CI) |
| 140 MHz revision by ECO | every target at 7.143 ns | not built | none |
| size | planned 32,000 cells (ceiling 96,000 synthesized) | 69,873 synthesized, 1.499 mm2 of standard cells placed | sign-off size, placement |
| power | reported | 76.2 mW on the workload at 135 MHz, typ | sign-off power |

## What is closed and what is open

Closed:

* the specification, the plan, the design review table, the reference model,
  the RTL (duplicate registers removed, so the rtl check proves every
  register of the final netlist), the testbench with its coverage and
  mutation checks, which CI runs (11.5 and 14.7 minutes in two runs on a clean clone);
* the outline derived at RTL freeze (die 3,176 um), the strips of each pair
  1.89 um apart (no M2.b or N-well marker between strips), the signal ports on
  the pads' Metal5, the core reset's even buffer tree (recovery met), the
  project's own tiled fill (every density rule met);
* LVS, equivalence, structure, crossings, grid, macros, placement, antenna,
  gate-level simulation, power and IR drop on the closure layout;
* the scripted timing ECO stage with its own checks (at most 4% of cells
  changed; SRAMs, pads, grid and clock trees held), each failing on its bad
  cases, the 140 MHz sign-off configuration, the hand-off views
  (`make handoff`), the pad list and the integration guide.

Open, each in `signoff/pending` with its figure and cause:

* setup, hold, slew and capacitance on the long nets between the channels
  and the band, which the estimates put at about half their routed load; the
  ECO stage that repairs them on the extraction stopped in its antenna round,
  and an attempt without that round (setup -0.870 ns, 415 slew pins, 8 slow
  clock edges) broke the antenna rule on 209 nets and is not delivered;
* `core_clk` skew (1.023 ns against 0.6 ns) and 355 clock edges slower than
  150 ps, from the balancing after the trees, which downsized leaves too far;
* 522 NW.b1 markers where rows came within 2.5 um of two strip edges, now
  prevented by the flow;
* one SRAM tie net whose extraction is partial, though LVS finds it connected;
* the 140 MHz revision, its ECO rounds and release 1.0, which wait for a
  closed rev135;
* `make signoff` in one piece from a clean checkout, which has not been run:
  the flow's fixes since this layout have not been through a layout.

Known weaknesses: the size is about 2.2 times the planned 32,000 cells (the
plan's sizing section gives the reasons and the flat-synthesis comparison);
the direction unit scales small cross-spectra down but never up, so their
phases are coarse (see the interface specification, section Direction); two
drawn mutants survive (a synchroniser stage without reset and a formatter
guard), and `doc/testbench.rst` gives the argument for each; the `core_stop`
bench run stops `core_clk` for 200 ns, which the specification neither allows
nor forbids; the kit's extra DRC rules and its stricter antenna deck have not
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
| `make -f flow/Makefile gds` | the rest of rev135: clock trees, routing, the flow's final database, the timing ECO stage on its extraction, GDS with seal ring and the project's fill |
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
