Third closure layout, rev135
============================

This run adds a second timing ECO round to the second closure layout
(``runs/closure-rev135-2.rst``), on that layout's own extraction, and signs
the result off. The RTL is that of commit ``5fa68a1`` (no change since). The
stages up to the first ECO round are those of the second closure layout; the
second round was run with the flow of commit ``2a00f24`` by the ``eco``
command that the ``final.odb`` rule gives it, on eight threads, with the
first round's database (``build/irx_top/eco/final.odb``) and its extraction
(``make -f flow/Makefile extract``, the rule's ``eco_parasitics``) as inputs,
since those were up to date. The GDS is the round's sealed and filled
stream, which is what the ``gds`` rule makes from the same stream with the
same scripts.

Causes found on the second closure layout
-----------------------------------------

All read from that layout's extraction in OpenROAD sessions outside the flow
(scripts not kept).

Routed length. The 208 register and buffer outputs over their capacitance
limit drove nets that the detailed router had made 2 to 4 times as long as
their half perimeter (``pass_wdata[287]``: 548 um half perimeter, 2,485 um
of routed wire, 0.54 pF extracted; ``cube_rdata[499]``: 989 um, 2,223 um,
0.54 pF). repair_design buffers a net by its own estimate of the wire (0.12
and 0.21 pF for those two), so it left them alone even with the extraction
loaded. An ``sg13g2_sdfrbpq_2`` takes 0.6 pF and the largest load was
0.54 pF, so the round now raises each driver that the extraction puts over
its limit to the next size (``upsize_over_capacitance`` in
``flow/eco_repair.tcl``; 149 drivers in this round).

Weak gates on the read multiplexer. The worst setup paths (``read_word``
from the far ports) ran through ``sg13g2_o21ai_1``, ``sg13g2_a221oi_1`` and
``sg13g2_nand4_1``, which have no stronger size in the kit, each driving a
long net at 1.0 to 2.1 ns of slew and 1.0 to 1.4 ns of delay. repair_timing
judges its moves on estimates of those nets and stopped at -0.200 ns on
``read_word[40]``. The round now puts an ``sg13g2_buf_4`` beside every gate
of no stronger size whose output slew at slow passes 0.75 ns on the
extraction (``isolate_weak_drivers``, 426 gates). In a trial session on the
same extraction, WNS at 7.407 ns went from -0.388 ns after repair_design to
-0.048 ns with those buffers, and to +0.332 ns after repair_timing.

Insertion. The latest ``core_clk`` sinks (the far corner's ports) hung below
an ``sg13g2_buf_8`` whose other sinks were early, so the balancing's raise
step, which takes only buffers whose sinks are all late, had left it. The
balancing now also raises every buffer on the path to the latest sink, round
by round while that lowers it (``IRX_BALANCE_LATEST_PATH``). The trunk from
the pad had a repeater every 500 um, where an ``sg13g2_buf_16`` drives
1,000 um for less delay: without ``clktree_core_trunk_1`` and
``clktree_core_trunk_3`` the root's clock came 0.13 ns earlier on placement
estimates; taking out ``clktree_core_trunk_2`` as well gained nothing more.
The balancing writes the two as ``remove_buffers`` lines
(``IRX_BALANCE_TRUNK_DROP``), which the round takes out by hand, since
``remove_buffers`` itself stops with GRT-0703 while the incremental global
route is open.

Second round
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - balancing on the first round's extraction
     - sinks at slow 3.175 to 3.779 ns (0.604 ns); 4 late buffers and 1 on
       the latest path raised to ``sg13g2_buf_16``, 3.137 to 3.687 ns; 92
       delay buffers in 6 passes, 3.210 to 3.687 ns (0.477 ns), before the
       two trunk repeaters come out
   * - repairs on the extraction (``CORE_PERIOD=7.407``, setup margin
       0.3 ns, hold margin 0.1 ns, repeaters on nets over 800 um)
     - 426 weak gates buffered, 149 drivers raised; the round's own figures
       below
   * - cells changed before routing
     - 1,088 and 2 removed (the trunk repeaters), 2,463 nets touched
   * - every net routed again (``ECO_FULL_ROUTE=1``)
     - global route 3.5 min, detailed route 0 violations after 37 min;
       antennas on the global routes: 345 nets, then 17, then none (265
       jumpers, 280 diodes in two iterations); after detailed routing 52
       nets (108 diodes), 2 nets (5 diodes), then none
   * - the whole round, then seal ring and fill
     - 64 min, then 8 min

The round's own figures at slow (flow mode, extraction before the repair,
estimates of the changed nets after it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After repair
   * - setup WNS, TNS, failing endpoints
     - -0.600 ns, -2.102 ns, 11
     - +0.331 ns, 0, 0
   * - hold WNS at fast, failing endpoints
     - -0.016 ns, 5
     - +0.100 ns, 0

Cells of the round (``build/irx_top/eco2/eco_cells.tsv``): added 518
``sg13g2_buf_4`` (426 beside weak gates, 92 delay buffers of the tree), 236
``sg13g2_dlygate4sd3_1``, 78 ``sg13g2_buf_8``, 71 ``sg13g2_buf_1``, 393
antenna diodes and 2 other buffers; resized 157 ``sg13g2_sdfrbpq_2``, 21
``sg13g2_buf_2``, 5 ``sg13g2_buf_16``; removed 2 ``sg13g2_buf_16``; 834
cells moved (not looked into: the round locks the unchanged cells while it
legalizes its own).

Attempts of this round
----------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - detailed routing along the kept global routes (``ECO_KEEP_GUIDES``,
       every wire taken off, the touched nets routed again globally among
       the others' guides), without the weak-gate buffers
     - the first detailed route ended at 0 violations in 38 minutes, but the
       route after the first antenna diodes stayed at about 170 shorts for
       30 iterations; the same happened in a 140 MHz trial on the second
       closure layout (175 shorts after 64 iterations, all between 10
       signal nets and VDD or VSS on Metal5). Both were stopped, and both
       rounds route every net again
   * - every net routed again, without the weak-gate buffers
     - repair_timing stopped at -0.200 ns on estimates; stopped in detailed
       routing once the cause was found
   * - every net routed again, with them
     - the layout signed off below

Sign-off
--------

``build/signoff/r3_timing`` (``--only parasitics,slack,clocks,electrical``,
configuration of commit ``2a00f24``) read the layout first:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second closure layout
     - This layout
   * - setup, every corner and mode
     - -0.600 ns, 11 endpoints
     - met
   * - hold, every corner and mode
     - -0.050 ns at fast (16), -0.006 ns at typ (2)
     - met (worst +0.023 ns)
   * - recovery and removal
     - met
     - recovery -0.290 ns at slow, 17 endpoints: core reset into the
       sequencer's ``pass_we`` and ``pass_req``, through the reset tree's
       ``sg13g2_buf_1`` fanout buffers (``fanout12783`` at 1.89 ns of slew,
       ``fanout14596``, ``fanout14595``)
   * - slew / capacitance over the limit, slow
     - 269 / 208
     - 58 / 94 (27 and 14 over capacitance at typ and fast); worst
       ``fanout14685`` (an ``sg13g2_buf_1``) at 542 fF
   * - clock pins slower than 150 ps at typ
     - 2 (195 ps)
     - 1 (184 ps, ``g_antenna[0].req[0]``, the last 0.10 ns of its leaf
       being wire)
   * - ``core_clk`` insertion and skew (``check_clocks``, both modes)
     - 3.593 ns, 0.536 ns at slow
     - 3.438 ns; skew 0.557, 0.507 and 0.533 ns at slow, typ and fast:
       passes

Then one whole run, ``signoff run signoff/irx_top.toml -j 6 --record``
(``build/signoff/irx_top-rev135``, configuration and pending list of commit
``b4d9df0`` with the rows above), which rewrote ``runs/signoff.csv``:
**SIGNOFF OPEN**, 26 checks passed, open slack, clocks and electrical (the
figures above, the same in this run), not applicable frozen, rebuilt,
levels, faults and record (14 figures written, not compared). Passed: lock,
design, bench, coverage (99.7% of lines, 98.6% of branches), mutants (28 of
30, 20 of 20), gatesim (24 of 24), size (63,761 cells), equiv, rtl,
structure, crossings, placement, macros, grid, routing (0 violations, no net
above Metal5), antenna, power (71.9 mW on the workload at typ), ir (0.57% on
VDD, 0.50% on VSS), drc (591 rules and density, no marker counted), lvs
(309,848 instances, 84,854 nets, clean), corners, parasitics, sdc,
constrained, exceptions and goals (14,392 pass cycles, die 10,086,976 um2).
The raw reports of the kit's main deck were not searched again for markers
between two strips on this layout, as they were on the second one (the
strips have not moved since). The run took 49 minutes on six cores.

``check_final_floorplan`` on this layout: 53.5% of cells and macros, six scan
chains from the scan inputs, TopMetal2 spacing held: passed. ``make
scan_shift`` on its netlist: six chains, 12,149 scan flip-flops, 2,645 shift
cycles, passed.

What is left and why
--------------------

The round routes every net again, so nets that its repairs changed on the
first round's extraction come out of the router with other loads. The
recovery miss and most of the slew and capacitance misses sit on
``sg13g2_buf_1`` fanout buffers that repair_design had added on estimates.
The 140 MHz round now raises every ``sg13g2_buf_1`` and ``sg13g2_buf_2``
whose slew passes 0.75 ns on the extraction and keeps ``sg13g2_buf_1`` out
of its repairs; a third 135 MHz round with the same steps was not run.
