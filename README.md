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

The rev135 figures come from the seventh closure layout of the 135 MHz
revision (`runs/closure-rev135-7.rst`): the RTL of commit `5fa68a1` through
the flow, the four ECO rounds of the fifth closure layout
(`runs/closure-rev135-5.rst`) and the fifth round of the sixth
(`runs/closure-rev135-6.rst`), then a sixth round with the raise bar
relative to each driver's own limit and a seventh that moves one far clock
sink (the `final.odb` rule of `flow/Makefile`, settings
`IRX_ECO_135_LATE`), signed off in one whole run
(`build/signoff/irx_top-rev135`, configuration of commit `c6811ba`,
`--record`, which wrote the rev135 rows of `runs/signoff.csv`): **SIGNOFF
OPEN irx_top-rev135**, 28 checks passed, open only on parasitics, a `tool:`
row (the extraction gives two nets in pieces, the BIST tie net of one SRAM
and `net14377`; an own check of the nets' geometry stands in). The rev140 figures come from its eighth ECO round, on the seventh closure layout (`runs/eco-round-8.rst`, the `REV140_ECO` settings of the top `Makefile`, which `make signoff` runs), and its sign-off run (`build/signoff/irx_top-rev140`, `-D rev=rev140 --record`, configuration of commit `242a27a` with the rev140 pending row of the commit after it): **SIGNOFF OPEN irx_top-rev140**, 29 checks passed, open only on parasitics, the BIST tie net's `tool:` row. The own checks (`tests/own_checks.sh`, `build/own/summary.txt`, run after both layouts were in place): all 16 passed. Three own checks came later (`row_fill`, `row_fill_rev140`, `row_fill_bad`, run by hand on 2026-12-28, not yet through `tests/own_checks.sh`): the bad case fails as it must, and both layouts fail, with 315 and 732 empty row sites (`runs/extra-rules-1.rst`).
Release 1.0 is **not signed off**. The layouts of record were built round by
round, each ECO round with the scripts of its day, and the committed scripts
do not give them again: the first clean build (`runs/clean-build-1.rst`),
the first run of the whole chain at one commit, gave the same databases as
the working build up to the flow's final one and its first ECO round's
extraction and clock changes, and a different layout from the first ECO
round on; it stopped in the second round on an overlap that the later lock
of the clock buffers caused (fixed in commit `701736a`), and has not yet
ended.

| Target | Required | rev135, seventh closure layout | rev140, ECO round 8 (on the seventh closure layout) | Run |
| --- | --- | --- | --- | --- |
| Doppler pass | at most 16,000 `core_clk` cycles | 14,392 at 7.407 ns | 14,392 (sign-off goal check) | bench run `workload`, sign-off goals |
| testbench, gate level | every run passes on RTL, synthesized and final netlist | every bench run; gatesim 24 of 24 | gatesim 24 of 24 | sign-off bench, gatesim |
| coverage | 90% of lines and branches | 99.7% and 98.6% | same RTL | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | same RTL | sign-off mutants |
| setup, slow corner, OCV 5%, 200 ps | WNS >= 0 at the revision's period | met, +0.294 ns at 7.407 ns | met, +0.205 ns at 7.143 ns | sign-off slack |
| hold, 50 ps, every corner, SRAM inputs included | slack >= 0 | met (worst +0.042 ns, fast) | met (worst +0.039 ns, fast) | same |
| recovery and removal on the core reset | slack >= 0 | met (recovery +2.343 ns, removal +0.370 ns) | met (recovery +2.140 ns, removal +0.375 ns) | same |
| `core_clk` insertion and skew, every corner and mode | at most 3.5 ns and 0.6 ns | 3.074 ns and 0.401 ns at slow (0.383 typ, 0.406 fast) | 3.073 ns and 0.405 ns at slow (0.388 typ, 0.409 fast) | `check_clocks` |
| clock edges at the pins | sign-off's 150 ps at typ | met (worst 142.78 ps) | met (worst 130.78 ps) | sign-off clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner in both modes | met at every corner in both modes | sign-off electrical |
| global and detailed routing | no overflow, no violation | 0 router violations, 0 antenna violations; two nets in pieces in the extraction, one SRAM's BIST tie net and `net14377` (`tool:` row, own geometric check passes) | 0 router violations, 0 antenna violations; the BIST tie net in pieces (`tool:` row) | ECO logs, sign-off antenna, routing, parasitics |
| signal layers Metal1 to Metal5 | as specified, ports included | met, ports on the pads' Metal5 | met | sign-off routing |
| DRC | no marker | no marker | no marker | sign-off drc (main rules) |
| LVS | clean | clean (23 of 23) | clean (23 of 23) | sign-off lvs |
| static IR drop, from the supply pads | at most 2.5% per rail | 0.57% on VDD, 0.50% on VSS | 0.59% on VDD, 0.52% on VSS | sign-off ir |
| die area | at most 10,086,976 um2 | 10,086,976 um2 (die 3,176 um) | same | sign-off goals |
| cells changed by the 140 MHz rounds | at most 4% | - | 433 of 90,469 (108 added with 70 diodes, 4 resized, 321 moved, 0.48%; the sign-off's frozen count 0.32%): passes | `check_eco_cells` |
| SRAMs, pads, grid, clock tree held | unchanged against rev135 | - | passes: SRAMs, pads, grid, all 3,413 clock cells and the clock nets' pins unchanged (sign-off frozen passes) | `check_eco_fixed` |
| square core at 53% utilization | 53% +/- 3 | 55.3%, passes (sixth closure layout 56.5%) | - | `check_final_floorplan` |
| full scan | every flip-flop, 5 + 1 chains | six chains reach the scan inputs | - | `check_final_floorplan` |
| no unknown control output after reset | four-state simulation | none | same RTL | `make xcheck` (CI) |
| size | planned 32,000 cells (ceiling 96,000 synthesized) | 63,761 logic cells, 1.668 mm2 of standard cells | 63,761 logic cells, 1.669 mm2 | sign-off size |
| power | reported | 72.0 mW on the workload at 135 MHz, typ | 74.2 mW on the workload at 140 MHz, typ | sign-off power |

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
  an ECO round and a drc run);
* the outline derived at RTL freeze (die 3,176 um), the strips of each pair
  1.89 um apart, the rows cut 2.5 um clear of every strip edge, the signal
  ports on the pads' Metal5, the project's own tiled fill;
* the wire capacitance of the flow's estimates fitted to the sign-off's
  extraction (`flow/fit_rc.py`, `flow/irx_top/set_rc.tcl`);
* setup, hold, recovery and removal of rev135 at every corner in both
  modes, after the third ECO round raised the core reset tree's slow
  `sg13g2_buf_1` fanout buffers and the drivers over 240 fF on the second
  round's extraction (`flow/eco_repair.tcl`); every clock pin under 150 ps
  at typ, after far clock sinks moved to nearer leaves
  (`flow/balance_clock.tcl`; the seventh round moved one of a gated tree,
  151.75 ps before); every fanout limit, after the fourth round gave that
  leaf's ninth sink to a leaf under it;
* `core_clk` insertion (3.074 ns) and skew (0.406 ns at worst) of rev135 at
  every corner and in both modes, after the fourth round routed the clock
  trunk and branch nets at double width and spacing (fourth closure layout:
  3.438 ns and 0.552 ns);
* every slew, capacitance and fanout limit of rev135 at every corner in
  both modes, after the fifth to seventh rounds added no weak buffers,
  buffered the SRAM outputs and the top-size drivers over 250 fF and
  raised the other drivers over 160 and then 120 fF (fifth closure layout:
  4 pins over capacitance and 4 over slew at slow);
* rev135's utilization, 55.3% of cells and macros (`check_final_floorplan`
  passes), after the sixth and seventh rounds judged each driver against
  0.4 of its own Liberty limit (`ECO_UPSIZE_CAP_FRACTION`; sixth closure
  layout, one bar for every driver: 56.5%);
* LVS, DRC, equivalence, structure, crossings, grid, macros, placement,
  antenna, routing, corners, gate-level simulation, power and IR drop on
  the rev135 layout;
* rev140 (round 8 on the seventh closure layout), every item of its whole
  sign-off but the parasitics `tool:` row: setup, hold, recovery and
  removal at 7.143 ns at every corner in both modes, every slew,
  capacitance and fanout limit, every clock pin under 150 ps, `core_clk`
  insertion (3.073 ns) and skew (0.409 ns at worst), 0.32% of the cells
  changed in the frozen check's count (0.48% in `check_eco_cells`), SRAMs,
  pads, grid and clock tree held;
* every own check of the 16 run through `tests/own_checks.sh` on both layouts;
* the scripted ECO checks (at most 4% of cells changed; SRAMs, pads, grid
  and clock trees held) and the geometric connectivity check of routed
  nets, each failing on its bad cases, the 140 MHz sign-off
  configuration, the hand-off views (`make handoff`), the pad list and the
  integration guide; the hand-off views read the flow platform's
  standard-cell and SRAM Liberty, as the sign-off does, and their sessions'
  flat worst setup slack at slow and hold at fast equal the sign-off's
  within 1 ps (rev140 +0.205 and +0.039 ns, rev135 +0.293 and +0.042 ns;
  with the kit's later standard-cell Liberty they had read -0.027 ns of
  setup on rev140; Bubaque-IRX integration, section Hand-off views).

Open (each in `signoff/pending` with its figure and cause):

* rev135 parasitics (`tool:` row): the sign-off's extraction gives two
  nets of the seventh closure layout in pieces, `u_sram_a0_s0/_3__17_tie`,
  a tie-low to four BIST inputs of one SRAM (as on the sixth closure layout
  and rev140's rounds 2 to 4), and `net14377`, from a fanout buffer to one
  inverter in each of two ports, where the detailed router ends Metal2
  branches on the middle of another Metal2 wire; the own check
  `net_connect_rev135` (`flow/check_net_connect.py`) finds both nets whole
  and fails on its bad case, and LVS finds no open. The hand-off timing
  views let those two nets' drivers be partly annotated and fail on any
  other (`handoff_spef_bad`, case `unlisted`);
* rev140 parasitics (`tool:` row): the BIST tie net in pieces on round 8
  (`net14377`, routed again, is whole); `net_connect_rev140` finds it
  whole;
  both `tool:` rows were run again with signoff 1.6d on 2026-12-28
  (`--only parasitics`, `build/signoff/p135_s13` and `p140_s13`), with the
  same nets in pieces;
* each full route of an ECO round lays out again the nets that it judged
  under its bars: port read-data nets came out up to 2.6 times as long as
  on the extraction before (`runs/closure-rev135-6.rst`); giving the
  untouched nets their global routes back (`ECO_KEEP_SIGNAL_GUIDES`) kept
  most of them within 1%, but the touched ones still move;
* the fanout repair of every ECO round counts antenna diodes as loads (the
  flow's timer does, the sign-off does not), and so buffers nets that only
  their diodes put over 8;
* a round that keeps the clock nets' wires or routes only what it
  touches: with wires on some nets the detailed router works incrementally
  and stopped on DRT-1231 at six attempts in each of two trials
  (`runs/eco-round-3.rst`), and at five attempts with 38 changed cells
  (`runs/trial-rev135-round5.rst`);
* the fill of both layouts of record: the seventh 135 MHz round left 315
  row sites empty in the core's bottom-left corner and round 8 left 732,
  and the lone fill cell at the end of the bottom row breaks pSD.k (one
  marker) in the kit's extra DRC rules, which the sign-off's drc leaves out
  at this size; every round now fills again in a session of its own
  (`flow/eco_refill.tcl`, commit `be389ff`), and the own checks `row_fill`
  and `row_fill_rev140` fail on these two layouts (`runs/extra-rules-1.rst`);
  a refilled copy of rev135's layout passes the drc check with the extra
  rules (`build/signoff/drc_extra135r`), but was not signed off whole;
* `make signoff` in one piece from a clean checkout: the first clean build
  (`runs/clean-build-1.rst`) ran synthesis to the first ECO round in about 3
  hours at commit `b66e1ea` and stopped in the second round (DPL-0033,
  fixed); from commit `701736a` on it ran the second to fifth rounds in 53
  to 96 minutes each and was stopped in the sixth. The whole chain (seven rounds, rev140's round and both
  sign-offs) takes longer than one working session, and a stopped build
  starts again at the round it was in; its layouts, not those of record,
  will be the release's.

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
stops `core_clk` for 200 ns, which the specification neither allows nor
forbids; the kit's stricter antenna deck finds one pair of gates of one
register on rev135 at a ratio of 201.2 against 200 (rev140: none), and the
kit's extra DRC rules were run on rev135 only (`runs/extra-rules-1.rst`).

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
| `.ci/run` | the CI test: sign-off lock, design, bench, coverage and mutants, the four-state check, the flow through placement, the placed-design checks, early sign-off, the floorplan checks and their bad cases, and the scan shift simulation of the placed netlist, side by side where they are independent |

The test command is `.ci/run`. It installs what it uses and needs no home
folder. The own checks that fail are open only where `signoff/pending` has an
`irx_own:` row for them; the sign-off command alone decides what is signed
off.
