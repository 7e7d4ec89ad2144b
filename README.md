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

The figures of both revisions come from the first clean build
(`runs/clean-build-1.rst`): `make signoff RECORD=--record` on a clean clone
with an empty `build/` of its own, started at commit `b66e1ea` and, after
stops between sessions, resumed by make at later commits (the fixes of
commits `701736a` and `be389ff` in the ECO rounds, the parallel sign-off
recipe of commit `eec95a4`); its last part ran at commit `afeab28`, which
is the release candidate's commit. Its `runs/signoff.csv` rows are
committed, apart from the Doppler pass figures, which come from the
sign-off bench runs of commit `6c865be` (`runs/pass-time-1.rst`).

* **rev135: SIGNOFF PASS irx_top-rev135** (`build/signoff/irx_top-rev135`,
  `-j 7 --record`): 28 checks passed, none open. This closes the 135 MHz
  revision. The RTL froze at commit `5fa68a1` (`rtl/` unchanged since);
  the 140 MHz round starts from the routed rev135 database of this build.
* **rev140: SIGNOFF FAIL irx_top-rev140** (`build/signoff/irx_top-rev140`,
  `-D rev=rev140 --record`): 28 checks passed, failed: antenna, one net,
  `u_core/u_pass/pass_addr[81]`, at a Metal3 ratio of 469.65 against 200,
  whose four diodes from the round's antenna rounds the detailed router
  joined to the net through Metal4 (`signoff/pending`; one repair attempt,
  `flow/eco_antenna.tcl`, mended the net but put two clock nets over the
  rule).
* own checks (`tests/own_checks.sh`, `build/own/summary.txt`): all 19
  passed on both layouts, bad cases included. The twentieth,
  `pass_time_bad`, came later and has run on its own on the RTL of commit
  `6c865be` (`runs/pass-time-1.rst`), not in a build. `make signoff`
  exited with 2 (rev140's FAIL); the last part took 2 h 27 min.

Release 1.0 is **not signed off**: rev140 misses the antenna rule on one
net. The layouts of record before this build (the seventh closure layout
and ECO round 8, built round by round with the scripts of their day, both
SIGNOFF OPEN on `tool:` rows for nets in pieces) are superseded; their
records stay in `runs/`.

| Target | Required | rev135 (clean build) | rev140 (clean build, round on rev135) | Run |
| --- | --- | --- | --- | --- |
| Doppler pass | at most 16,000 `core_clk` cycles at both periods | 14,392 at 7.407 ns | 14,651 at 7.143 ns | bench run `workload`, which times its worst-case pass at both periods, and sign-off goals; both figures from the sign-off bench runs of commit `6c865be` (`runs/pass-time-1.rst`) |
| testbench, gate level | every run passes on RTL, synthesized and final netlist | every bench run; gatesim 24 of 24 | gatesim 24 of 24 | sign-off bench, gatesim |
| coverage | 90% of lines and branches | 99.7% and 98.6% | same RTL | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | same RTL | sign-off mutants |
| setup, slow corner, OCV 5%, 200 ps | WNS >= 0 at the revision's period | met, +0.415 ns at 7.407 ns | met, +0.083 ns at 7.143 ns | sign-off slack |
| hold, 50 ps, every corner, SRAM inputs included | slack >= 0 | met (worst +0.044 ns, fast) | met (worst +0.043 ns, fast) | same |
| recovery and removal on the core reset | slack >= 0 | met (recovery +2.190 ns, removal +0.380 ns) | met (recovery +1.804 ns, removal +0.383 ns) | same |
| `core_clk` insertion and skew, every corner and mode | at most 3.5 ns and 0.6 ns | 3.111 ns and 0.445 ns at slow (0.391 typ, 0.401 fast) | 3.114 ns and 0.449 ns at slow (0.390 typ, 0.400 fast) | `check_clocks` |
| clock edges at the pins | sign-off's 150 ps at typ | met (worst 114.88 ps) | met (worst 138.24 ps) | sign-off clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner in both modes | met at every corner in both modes | sign-off electrical |
| global and detailed routing, antennas | no overflow, no violation | 0 router violations, 0 antenna violations, every net whole in the extraction | 0 router violations; **1 net over the antenna rule** (`pass_addr[81]`, Metal3, 469.65 against 200); every net whole | sign-off routing, antenna, parasitics |
| signal layers Metal1 to Metal5 | as specified, ports included | met, ports on the pads' Metal5 | met | sign-off routing |
| DRC | no marker | no marker | no marker | sign-off drc (main rules) |
| LVS | clean | clean (23 of 23) | clean (23 of 23) | sign-off lvs |
| static IR drop, from the supply pads | at most 2.5% per rail | 0.57% on VDD, 0.50% on VSS | 0.59% on VDD, 0.51% on VSS | sign-off ir |
| die area | at most 10,086,976 um2 | 10,086,976 um2 (die 3,176 um) | same | sign-off goals |
| cells changed by the 140 MHz round | at most 4% | - | 395 of 90,504 (117 added with 83 diodes, 5 resized, 273 moved, 0.44%; the sign-off's frozen count 0.28%): passes | `check_eco_cells`, sign-off goals |
| SRAMs, pads, grid, clock tree held | unchanged against rev135 | - | passes (`check_eco_fixed`; sign-off frozen: 0 changes in logic, ports, pins, outline, clock tree, TopMetal1 and TopMetal2) | `check_eco_fixed`, sign-off frozen |
| square core at 53% utilization | 53% +/- 3 | 55.3%, passes | - | `check_final_floorplan` |
| full scan | every flip-flop, 5 + 1 chains | six chains reach the scan inputs | - | `check_final_floorplan` |
| no unknown control output after reset | four-state simulation | none | same RTL | `make xcheck` (CI, own checks) |
| size | planned 32,000 cells (ceiling 96,000 synthesized) | 63,761 logic cells, 1.667 mm2 of standard cells | 63,761 logic cells, 1.668 mm2 | sign-off size |
| power | reported | 71.9 mW on the workload at 135 MHz, typ | 74.1 mW on the workload at 140 MHz, typ | sign-off power |

## What is closed and what is open

Closed:

* the specification, the plan, the design review table, the reference model,
  the RTL (the rtl check proves every register of the final netlist), the
  testbench with its coverage and mutation checks, which CI runs (15.5
  minutes on clean clones of commits `165974a` and `5c99822`, about 17.5
  minutes on a clean clone of commit `4d52461`, 29 minutes on a clean clone
  of commit `7a3ce8f` at low priority beside a whole sign-off run, 22
  minutes on a clean clone of commit `27b6c0c` beside an ECO round, 15
  minutes on a clean clone of commit `2c751b6` alone, 12 minutes on a clean
  clone of commit `1861d2a`, 11 minutes on a clean clone of commit `0665a48`, 12 minutes
  on a clean clone of commit `5f30d89`, 15 minutes on a clean clone of
  commit `b221087`, 16 minutes on a clean clone of commit `ecc0513` beside
  an ECO round and a drc run, 13 minutes on a clean clone of commit
  `6b9ae47` beside a hand-off run, 15 minutes on a clean clone of commit
  `41f85d1` at low priority beside the 140 MHz round, 23 minutes on a clean
  clone of commit `6c865be`, whose workload is half as long again, beside
  its sign-off bench runs for the first two minutes, 27 minutes on a clean
  clone of commit `742f49f` alone, 19 of them in the flow through
  placement);
* the outline derived at RTL freeze (die 3,176 um), the strips of each pair
  1.89 um apart, the rows cut 2.5 um clear of every strip edge, the signal
  ports on the pads' Metal5, the project's own tiled fill;
* the wire capacitance of the flow's estimates fitted to the sign-off's
  extraction (`flow/fit_rc.py`, `flow/irx_top/set_rc.tcl`);
* rev135, from one clean build: SIGNOFF PASS with no pending row (setup,
  hold, recovery and removal at every corner in both modes, every slew,
  capacitance and fanout limit, clock pins under 150 ps, `core_clk`
  insertion 3.111 ns and skew 0.445 ns at worst, LVS, DRC, antenna,
  routing, parasitics, IR drop, equivalence, rtl, gate-level simulation),
  after the seven ECO rounds of the `final.odb` rule of `flow/Makefile`
  (the closure records `runs/closure-rev135-*.rst` give the cause of each
  round's settings) and the refill after each round;
* rev140, from the same build: every item of its whole sign-off but one
  net's antenna ratio: setup, hold, recovery and removal at 7.143 ns at
  every corner in both modes, every slew, capacitance and fanout limit,
  clock pins under 150 ps, `core_clk` insertion 3.114 ns and skew 0.449 ns
  at worst, 0.28% of the cells changed in the frozen check's count (0.44%
  in `check_eco_cells`), SRAMs, pads, grid and clock tree held;
* every one of the 19 own checks run through `tests/own_checks.sh` on both
  layouts of the clean build, bad cases included;
* the scripted ECO checks (at most 4% of cells changed; SRAMs, pads, grid
  and clock trees held) and the geometric connectivity check of routed
  nets (which now takes its nets from the sign-off report of the same
  layout), each failing on its bad cases, the 140 MHz sign-off
  configuration, the hand-off views (`make handoff`, each corner's timing
  view written in a session that holds only that corner's libraries), the
  pad list and the integration guide. The hand-off views' figures in the
  integration guide (Bubaque-IRX integration, section Hand-off views) were
  made on the layouts of record, not on the clean build's.

Open (each in `signoff/pending` with its figure and cause, unless said
otherwise):

* the whole sign-off of either revision with the current workload, which
  since commit `6c865be` also times its worst-case pass at both periods,
  with the power check ending the run before those passes: its bench,
  coverage and mutants checks run in CI on the RTL, but its gate-level
  simulation of the netlists and the power check have not run, since no
  layout was on the machine (no pending row: nothing failed);

* rev140 antenna: the clean build's round leaves `u_core/u_pass/pass_addr[81]`
  at a Metal3 ratio of 469.65 against 200 at a port's nand2 input; each of
  the round's three antenna rounds added one more diode beside the pin,
  and the detailed router joined all four to the net through Metal4, above
  the Metal3 run; the round's script does not fail on a net left over the
  rule. One attempt (`flow/eco_antenna.tcl`, run by hand on a copy, not
  part of the build) routed the net again and met the rule on it, but put
  two clock nets over it (`runs/clean-build-1.rst`). Release 1.0 waits on
  this net: a fix, rev140's round and its sign-off again (about 2.5 hours);
* each full route of an ECO round lays out again the nets that it judged
  under its bars: port read-data nets came out up to 2.6 times as long as
  on the extraction before (`runs/closure-rev135-6.rst`); giving the
  untouched nets their global routes back (`ECO_KEEP_SIGNAL_GUIDES`) kept
  most of them within 1%, but the touched ones still move; rev140's setup
  margin on the clean build is +0.083 ns where the layout of record's
  round had +0.205 ns;
* the fanout repair of every ECO round counts antenna diodes as loads (the
  flow's timer does, the sign-off does not), and so buffers nets that only
  their diodes put over 8;
* a round that keeps the clock nets' wires or routes only what it
  touches: with wires on some nets the detailed router works incrementally
  and stopped on DRT-1231 at six attempts in each of two trials
  (`runs/eco-round-3.rst`), and at five attempts with 38 changed cells
  (`runs/trial-rev135-round5.rst`);
* `make signoff` in one piece: the clean build ran in four parts across
  sessions (about 3 hours for synthesis to the first round, 51 to 96
  minutes for each later round, 2 h 27 min for rev140's round and both
  sign-offs); a stopped build starts again at the round it was in, and the
  sign-offs and rev140's round always run again;
* the kit's extra DRC rules and its stricter antenna deck on the clean
  build's rev140 layout: not run. On the clean build's rev135 layout the
  extra rules pass (3 of 3 items, 5,597 s) and the stricter deck finds two
  pairs of gates (a register input and a delay cell input) at cumulative
  ratios of 201.4 and 202.4 against 200, under the 220 that the sign-off's
  help gives as one that may stand (`runs/extra-rules-1.rst`).

Known weaknesses: the size is about 2.2 times the planned 32,000 cells (the
plan's sizing section gives the reasons and the flat-synthesis comparison);
the integrator's read multiplexer spans the die from the sixteen ports to the
band in one cycle, and its complex gates have no stronger size in the kit,
so it set the worst setup paths until the ECO buffered them; the routed nets
between the channels and the band run 2 to 4 times their half perimeter,
which no estimate of the flow sees, and each full route of an ECO round
lays them out anew; the direction unit scales small
cross-spectra down but never up, so their phases are coarse (see the
interface specification, section Direction); two drawn mutants survive (a
synchroniser stage without reset and a formatter guard), and
`doc/testbench.rst` gives the argument for each; the `core_stop` bench run
stops `core_clk` for 200 ns while `rst_n` is high, which goes beyond the
specification: it requires `core_clk` to run without pause then, apart from
a stop as `rst_n` rises; on the clean build's rev135 layout the kit's stricter antenna
deck finds two pairs of gates at ratios of 201.4 and 202.4 against 200
(`runs/extra-rules-1.rst`); the detailed placer of an ECO session keeps
the cells that it last read, so a cell that a script adds by the database
alone must be followed by a placer run that reads them again (the 140 MHz
round's stage does so), and it may be why the long session's fill left row
sites empty that a fresh session filled (not traced further).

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
| `make pass_time_bad` | builds the testbench with Verilator (`make bench_build`) and runs the workload with the pass-time bound lowered to 14,500 cycles; passes only when the bench fails on the pass timed at 7.143 ns and on nothing else |
| `make -f flow/Makefile place` | synthesis, floorplan, power grid and placement into `build/irx_top/` |
| `make -f flow/Makefile gds` | the rest of rev135: clock trees, routing, the flow's final database, then seven timing ECO rounds, each on the extraction of the layout before it, with the clock balancing (every net routed again; the fourth routes the clock trunk at double width and spacing; the first four run at eight threads, the fifth at five, the sixth and seventh at twelve), each ending in a stamp (`build/irx_top/ecoN/round.done`) so that a stopped build starts again at the round it was in, GDS with seal ring and the project's fill |
| `make -f flow/Makefile balance` | sizes and delays the `core_clk` tree of a routed layout on its extraction (`flow/balance_clock.tcl`), for the ECO stage |
| `IRX_FIT_ODB=... IRX_FIT_SPEF=... openroad -python -exit flow/fit_rc.py` | fits each routing layer's wire capacitance to a routed layout's extraction; the generator of the values in `flow/irx_top/set_rc.tcl` |
| `make -f flow/Makefile eco CORE_PERIOD=7.143 ...` | a timing ECO round of rev140 on the rev135 database and its sign-off parasitics, into `build/irx_top_rev140/`; `make signoff` gives the settings of the round that was run |
| `make signoff` | builds rev135, signs it off whole, runs the rev140 round, signs rev140 off (`-D rev=rev140`) and then runs `tests/own_checks.sh` |
| `make handoff REV=rev135` | the hand-off views of a revision into `build/handoff/REV/` (see `doc/integration.rst`) |
| `make xcheck`, `make scan_shift` | the four-state run of the RTL and the scan shift simulation of `build/irx_top/final.v` |
| `make -f flow/Makefile check_clocks check_final_floorplan` | clock insertion and skew, and the floorplan, row and TopMetal2 checks of the final layout |
| `make -f flow/Makefile check_eco_cells check_eco_fixed` | the share of cells an ECO round changed (at most 4%), and its SRAMs, pads, grid and clock trees against rev135 |
| `make -f flow/Makefile check_row_fill` | fails on any row site of the final layout (or `IRX_CHECK_ODB`) that no cell covers; `check_row_fill_bad` shows it failing on the layout with 20 fill cells taken out |
| `make -f flow/Makefile check_net_connect` | joins the wire and pin shapes of each net that the parasitics check of a sign-off report names as in pieces (`IRX_NET_CONNECT_REPORT`, which must have been made on the layout `IRX_NET_CONNECT_ODB`; rev140's by default) and fails unless each net is whole; with no net named there (the parasitics check passed) it has nothing to judge and says so (`check_net_connect_bad` shows it failing on a tie cell off its wire, on a report whose items don't parse and on rev135's report for rev140's layout) |
| `make -f flow/Makefile power_sources` | rewrites `signoff/irx_top.power.toml`, the supply feed points beside the core supply pads, from the floorplan |
| `make -f flow/Makefile pad_list` | regenerates the pad table in `doc/pads.rst` from a revision's database |
| `.ci/run` | the CI test: sign-off lock, design, bench, coverage and mutants, the four-state check, the workload failing on a lowered pass-time bound, the flow through placement, the placed-design checks, early sign-off, the floorplan checks and their bad cases, and the scan shift simulation of the placed netlist, side by side where they are independent |

The test command is `.ci/run`. It installs what it uses and needs no home
folder. The own checks that fail are open only where `signoff/pending` has an
`irx_own:` row for them; the sign-off command alone decides what is signed
off.
