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

The layout figures come from the first routed layout of the 135 MHz revision
(`runs/first-routed-rev135.rst`): the flow of commit `3026a93` on the RTL of
commit `2200306`, signed off with the configuration of commit `be42928`.
The design is **not signed off**: the whole sign-off run ends SIGNOFF OPEN
(24 checks pass), with every miss in `signoff/pending`.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Doppler pass | at most 16,000 `core_clk` cycles | 14,392 at 7.407 ns, 14,651 at 7.143 ns | bench run `workload` (the second figure by hand with `+period_ns=7.143`) |
| testbench, gate level | every run passes on RTL, synthesized and final netlist | 11 of 11 on each, four starts on the netlists | sign-off bench and gatesim |
| coverage | 90% of lines and branches | 99.7% and 98.6% | sign-off coverage, in CI |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | sign-off mutants, in CI |
| `core_clk` setup at 135 MHz, slow corner, OCV 5%, 200 ps | WNS >= 0 | -3.210 ns, 558 endpoints | sign-off slack |
| hold, 50 ps, every corner, SRAM inputs included | slack >= 0 | -0.233 ns at fast (283 endpoints), -0.202 ns at slow on SRAM `A_DIN` | same |
| `core_clk` insertion and skew, every corner and mode | at most 3.5 ns and 0.6 ns | 3.280 ns and 0.829 ns at slow | `check_clocks` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 2,789 pins over slew, 1,079 over capacitance at slow | sign-off electrical |
| global and detailed routing | no overflow, no violation | no overflow, 0 router violations, 0 antenna violations | flow logs |
| signal layers Metal1 to Metal5 | as specified | core signals on Metal2 to Metal5; the 52 port pins lie on the TopMetal2 bond pads | sign-off routing |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um runs | met, rings and straps included | `check_final_floorplan` |
| DRC | no marker | fill density only (Activ and poly left out, metal fill below 25% in some windows) | sign-off drc (main rules) |
| LVS | clean | clean | sign-off lvs |
| static IR drop, from the supply pads | at most 2.5% per rail (2.3% planned) | 0.64% on VDD, 0.57% on VSS | sign-off ir |
| square core at 53% utilization | 53% +/- 3 | 55.1%, core 2,328.48 um square, die 3,115 um | `check_final_floorplan` |
| full scan | every flip-flop, 5 + 1 chains | 12,153 scan flip-flops, six chains shift | `make scan_shift` |
| no unknown control output after reset | four-state simulation | none | `make xcheck` |
| 140 MHz revision by ECO | every target at 7.143 ns | not started | none |
| size | planned 32,000 cells (ceiling 96,000 synthesized) | 70,045 synthesized, 81,340 placed and routed | sign-off size, layout |
| power | reported | 80.6 mW on the workload at 135 MHz | sign-off power |

## What is closed and what is open

Closed:

* the interface specification, the plan, the design review table (R1 to R13)
  and the reference model with its known-answer tests;
* the RTL, frozen at commit `2200306`: from here on it changes only with a
  reason from a report, a review or a failing test, named in the commit;
* the self-checking testbench, coverage and the mutation check, which CI runs;
* the flow to GDS: scan, hand-built clock trees, setup and hold repair at two
  corners, routing with no overflow and no violation, antenna repair, fill,
  seal ring and metal fill;
* a whole sign-off run in both modes at every corner, and the project's own
  checks in `make signoff`, each seen failing on a bad input.

Open, each listed in `signoff/pending`:

* setup (-3.2 ns), hold (-0.23 ns), recovery (-0.35 ns) and slew on the long
  nets between the ports and the band, which no repair after the clock trees
  or after global routing has buffered yet;
* `core_clk` skew of 0.829 ns against 0.6 ns on the extracted layout;
* DRC fill density: the Activ and poly fill that the kit's script does not
  finish on this die, and more metal fill in some windows;
* the port pins on the TopMetal2 bond pads, which the routing check counts
  as signals above Metal5;
* the rtl check, which does not pair registers that synthesis merged (no
  functional difference was found);
* utilization of 55.1%: the plan derives the outline of 3,176 um that the
  frozen netlist needs for 53%;
* the 140 MHz revision and its ECO rounds.

Known weaknesses: the size is about 2.5 times the planned 32,000 cells (the
plan's sizing section gives the reasons); the direction unit scales small
cross-spectra down but never up, so their phases are coarse (see the interface
specification, section Direction); four drawn mutants survive (a synchroniser
stage without reset, the ingress FIFO's full compare, a formatter guard and a
phase_fit constant), so the draw over all modules sits exactly at its bar;
the kit's extra DRC rules and its stricter antenna deck have not been run to
the end on this layout, and the raw DRC report shows Metal2 and N-well
markers where the strips of a pair abut, which the sign-off check counts as
inside the SRAMs.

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
| `make bench` | the testbench on the RTL, as CI runs it |
| `make -f flow/Makefile place` | synthesis, floorplan, power grid and placement into `build/irx_top/` |
| `make -f flow/Makefile gds` | the rest of the flow: clock trees, routing, fill, GDS with seal ring and metal fill |
| `make signoff` | builds everything to GDS, runs `signoff run signoff/irx_top.toml` whole and then `tests/own_checks.sh` |
| `make xcheck`, `make scan_shift` | the four-state run of the RTL and the scan shift simulation of `build/irx_top/final.v` |
| `make -f flow/Makefile check_clocks check_final_floorplan` | clock insertion and skew, and the floorplan and TopMetal2 checks of the final layout |
| `make -f flow/Makefile power_sources` | rewrites `signoff/irx_top.power.toml`, the supply feed points beside the core supply pads, from the floorplan |
| `.ci/run` | the CI test: sign-off lock, design, bench, coverage and mutants, the flow through placement, the placed-design checks, early sign-off, the floorplan checks and their bad cases, the four-state check and the scan shift simulation of the placed netlist |

The test command is `.ci/run`. It installs what it uses and needs no home
folder. The own checks that fail are open only where `signoff/pending` has an
`irx_own:` row for them; the sign-off command alone decides what is signed
off.
