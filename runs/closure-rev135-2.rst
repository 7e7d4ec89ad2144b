Second closure layout, rev135
=============================

This run rebuilds the 135 MHz revision from synthesis with the fixes found on
the first closure layout (``runs/closure-rev135.rst``), and signs the result
off. The RTL is that of commit ``5fa68a1`` (no change since). The layout was
made with eight threads by ``make -f flow/Makefile finish`` on the flow of
commit ``33c6429``, then the final stage (extraction, clock balancing, timing
ECO) with the flow of commit ``f02dc26``: the extraction and the balancing by
``make -f flow/Makefile gds``, the ECO by the rule's own ``make -f
flow/Makefile eco`` command with the rule's arguments, since two earlier
attempts of that stage stopped (below) and the stages before it were up to
date. The GDS is the ECO's sealed and filled stream, which is what the
``gds`` rule makes from the same stream with the same scripts.

Causes found on the first closure layout
----------------------------------------

Wire capacitance. The first closure layout's global-route repair saw setup
met (+0.255 ns at the 0.3 ns margin), and sign-off found -2.160 ns on 217
endpoints. The global routes were as long as the detailed ones (1,829 um
against 1,831 um on the worst path's first net), so the route was not the
cause. ``flow/fit_rc.py`` fitted the sign-off's typical extraction of that
layout per layer over 37,760 routed nets: 0.156, 0.182, 0.171 and 0.194 fF
per um on Metal2 to Metal5. The platform's estimate gives Metal5 0.086 fF per
um, less than half, and the long nets between the channels and the band run
on Metal5 (an integrator net of 965 um, 834 um of it on Metal5, estimated at
0.10 pF on the global route and extracted at 0.27 pF). The flow now takes
the fitted values for every estimate (``flow/irx_top/set_rc.tcl``), times
1.12 at slow and 0.88 at fast as the sign-off's extraction scales them.

Clock tree. On that layout 54 tree nets had pins in two gaps of one SRAM
column; they routed at 1.94 times their half perimeter (the other tree nets
at 1.28) and carried the latest arrivals (a leaf level of 0.43 ns extracted
against 0.17 ns estimated). The tree builder now cuts through a strip's
middle or along a column's side where the even cut would put a part in two
gaps, counts the way round a strip when it regroups leaf clusters, and takes
an SRAM's sink at its clock pin. Both builders were run on that
layout's placement by a trial script outside the flow: 57 tree nets crossed
a strip with the old builder and 25 with the new one, at the same estimated
spread (0.59 ns).

The post-route balancing by resizing alone (``flow/irx_top/skew_balance.tcl``)
took over 20 minutes; resizing in passes on one slow-corner session moved
the earliest sink by 30 ps, since most leaf buffers drive little. The new
stage ``flow/balance_clock.tcl`` puts an ``sg13g2_buf_4`` in front of each
highest early branch instead, pass by pass (about a minute): on the first
closure layout's extraction the spread at slow fell from 1.102 to 0.550 ns
with 417 buffers.

Antennas in the ECO. In a trial ECO round on the first closure layout
(``build/eco_t1``, six threads, stopped), the diode rounds after detailed
routing left 46 of 211 nets and did not converge in the router's second
round. Repaired on
the global routes first, as the flow's own global-route stage does (trial
``build/eco_t2``, stopped after global routing), the same changes needed three
iterations (844 diodes, then 6 jumpers and 8 diodes,
then one jumper) with no net left on the global routes.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1.2 min
     - same netlist size as the first closure layout
   * - placement, setup repair on it
     - 7 min
     - func WNS -3.55 ns before repair, -0.73 ns after (two read-word
       endpoints, the rest met; ideal clocks)
   * - reset tree, clock trees, balancing, repair
     - 10 min
     - 360 reset buffers, 2,810 clock buffers, 2,249 downsized (estimated
       spread 2.969 to 3.682 ns); WNS +0.029 ns, hold +0.050 ns
   * - global routing with setup and hold repair
     - 10 min
     - no overflow; WNS -0.862 ns on 4 read-word endpoints, hold +0.051 ns
   * - detailed routing, antenna repair, fill cells
     - 46 min
     - 0 violations; 253 and 44 antenna diodes in two rounds
   * - the flow's final database
     - 5 min
     - ``build/irx_top/finished.odb``
   * - extraction, clock balancing
     - 4 min
     - spread at slow 2.659 to 3.816 ns; 12 late buffers raised, 497 delay
       buffers, 3.162 to 3.688 ns (0.526 ns) on the extraction
   * - timing ECO, every net routed again
     - 58 min
     - 6,893 cells changed before routing (2,480 added: 497 delay buffers,
       repeaters, hold buffers; 100 resized); every net routed again, 0
       violations, antennas repaired on the global routes and in three
       rounds after detailed routing, 0 antenna violations
   * - seal ring and fill
     - 5 min
     - ``build/irx_top/final.gds``

ECO attempts on this layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - delay buffers inserted after the parasitics were read
     - estimating the parasitics again stopped with EST-0104; the clock
       changes now go in before the parasitics are read
   * - incremental global route of the changed nets
     - the repair was done in 2 minutes, but the incremental global route of
       8,366 nets among the routed wires had not ended after 30 minutes
       (inside the maze router); stopped. The 135 MHz stage now routes every
       net again as the flow does
   * - every net routed again
     - the antenna repair on the global routes stopped when it put a diode on
       a clock net that the repair had held dont_touch (ODB-0373); the marks
       now come off before routing
   * - the same with the marks cleared
     - done in 58 minutes: the layout signed off below

The ECO round's own figures, on this layout's extraction before the repair,
and after it with the nets that it changed on estimates:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Before
     - After repair
   * - setup WNS, failing endpoints
     - -1.213 ns, 9
     - +0.252 ns, 0
   * - hold WNS at fast, failing endpoints
     - -0.082 ns, 6
     - +0.052 ns, 0
   * - slew / capacitance violations
     - 676 / 422
     - 24 / 136

Sign-off
--------

Two runs of the same configuration (commit ``db2a31b``) on this layout:
``build/signoff/r2_func`` (lock, design, bench, coverage, mutants) and
``build/signoff/r2_layout`` (every other check). The pending list of that
commit was the first closure layout's, so the drc and parasitics checks
failed only on its rows, which nothing failed under any more.

.. list-table::
   :header-rows: 1

   * - Figure
     - First closure layout
     - This layout
   * - setup, func, slow
     - -2.160 ns, 217 endpoints
     - -0.600 ns, 11 endpoints (``port_select`` and port read data into
       ``read_word``)
   * - hold
     - -0.128 ns at fast, 49 endpoints
     - -0.050 ns at fast (16 endpoints), -0.006 ns at typ (2), scan data
       pins in ``u_cross``
   * - recovery and removal
     - met
     - met
   * - slew / capacitance over the limit, slow
     - 1,300 / 642
     - 269 / 208 (register outputs up to 538 fF)
   * - clock pins slower than 150 ps at typ
     - 355
     - 2 (195 ps)
   * - ``core_clk`` skew and insertion at slow (``check_clocks``)
     - 1.023 ns, 3.430 ns
     - 0.536 ns, 3.593 ns (skew 0.529 ns at typ, 0.540 ns at fast)
   * - parasitics
     - one SRAM tie net partly extracted
     - every net extracted
   * - DRC, main rules
     - 522 NW.b1 at two strip edges
     - no marker counted; the raw reports hold 2,064 NW.b1 markers, every
       one inside an SRAM's own layout, none in the gap between two strips
       or elsewhere, and the pads' 1,062 bond-pad markers; 0 in the front
       and density decks
   * - antenna, routing, LVS
     - pass
     - antenna and routing pass; LVS clean (23 of 23)
   * - utilization (``check_final_floorplan``)
     - 52.4%
     - 53.3%; the six scan chains reach their scan inputs

Every other check passed: lock, design, bench, coverage (99.7% of lines,
98.6% of branches), mutants (28 of 30, 20 of 20), gatesim (24 of 24), size,
equiv, rtl, structure, crossings, placement, macros, grid, corners, sdc,
constrained, exceptions, power (71.7 mW on the workload at typ) and ir (0.57% on VDD, 0.50% on VSS).

Two checks failed because the sign-off ran in two parts: goals, whose
``bench_pass_cycles`` figure (14,392, at most 16,000) is measured by the bench
check of ``r2_func``, and record, which compares the run's figures with
``runs/signoff.csv``, still those of the first routed layout, since only a
whole run rewrites it (``make signoff RECORD=--record``).

``check_final_floorplan`` first failed on this layout with "1 scan chains
start at the scan inputs, expected 6": the ECO's repeaters on the long
scan-in nets stood between the pads and the first flip-flops. The check now
follows buffers and delay cells (commit ``cd4412a``), and its new bad case
``floorplan_scan_in_cut`` fails it with 5 of 6.

What is left and why
--------------------

The misses left are of the same kind as before, and smaller. The ECO round
repairs on estimates of the nets that it changes, and then every net was
routed again, so the repair did not see the routed loads of its new nets
(it saw +0.252 ns, sign-off -0.600 ns). A second round on this layout's own
extraction, with the changed nets routed incrementally, is the next step; it
was not run in this session. The setup paths all run through the
integrator's read multiplexer, which gathers the sixteen ports' read data
from the four corners into the band in one cycle, with gates of the kit that
have no stronger size. The insertion miss (3.593 ns against 3.5 ns) is at the
far corner's ports, which the balancing does not speed up.

140 MHz round on this layout
----------------------------

``make -f flow/Makefile eco CORE_PERIOD=7.143`` with the parasitics of this
layout's own extraction (``make -f flow/Makefile extract``, the sign-off's
scaling; the sign-off run's parasitics were not yet written when the round
started). At 7.143 ns the layout started at setup WNS -0.864 ns, TNS -5.827 ns (17
endpoints)
and hold -0.039 ns at fast (16) on the extraction. The repair changed 172
cells (unchanged cells locked) and reached -0.458 ns on one endpoint on
estimates; 405 nets were routed again globally and their antennas repaired
on the global routes in 15 seconds. The first detailed route stopped with
DRT-1231 on an untouched scan data pin
(``u_core/u_pass/u_cross/xs_im[117]``). The stage now takes the wires off
that instance's nets and routes again; each of the next attempts stopped on
another untouched scan data pin (``u_port_a0_s2/rdata[14]``,
``u_sequencer/pass_wdata[805]``); the round was stopped at the fourth. A
second attempt routed the other nets of every cell on a touched net again as
well (2,505 more nets, commit ``6415270``), and stopped the same way at a gate
output (``u_port_a1_s0/_307_/Y``) and then at another scan data pin; it was
stopped too. The 135 MHz stage on the same layout routed every net again and
met no such pin, so routing every net again in the 140 MHz round as well
(``ECO_FULL_ROUTE=1``, about an hour) is the next attempt. rev140 has no
database, and its own checks and sign-off were not run.
