Seventh closure layout, rev135
==============================

This run takes the sixth closure layout's fifth round (``eco5``,
``runs/closure-rev135-6.rst``) again, runs its sixth round again with a
raise bar relative to each driver's own limit, adds a seventh round that
moves one clock sink, and signs the result off. The RTL is that of commit
``5fa68a1`` (no change since); the stages up to the fifth round are those
of the sixth closure layout. Both rounds are ``eco`` commands of the
``final.odb`` rule of ``flow/Makefile`` (settings ``IRX_ECO_135_LATE``),
at twelve threads, each on the flow's extraction of the round before
(``make -f flow/Makefile extract``, four threads). The GDS is the seventh
round's sealed and filled stream, made as the ``gds`` rule makes it.

Cause: utilization of the sixth closure layout
----------------------------------------------

The sixth closure layout came to 56.5% of cells and macros against 53%
within 3 points (``check_final_floorplan``). Its fifth and sixth rounds
raised each driver over one bar (160 and 120 fF) by one size, whatever
that driver's own limit. Counted from the databases (instance masters of
``eco4``, ``eco5`` and the old ``eco6`` compared by name with the OpenROAD
Python API; script not kept): the fifth round raised 416 ``sg13g2_buf_8``
(2.4 pF at slow) to ``sg13g2_buf_16`` and the sixth 1,330, and the sixth
round's 725 added ``sg13g2_buf_16`` were ``sg13g2_buf_4`` that the same
round had put beside gates of no stronger size and then raised twice in
its later passes. Of the 80,700 um2 that the sixth round added, 28,958 um2
were the raised ``sg13g2_buf_8`` and 32,886 um2 the added
``sg13g2_buf_16``.

Fix: ``upsize_over_capacitance`` in ``flow/eco_repair.tcl`` takes
``ECO_UPSIZE_CAP_FRACTION``: a standard-cell driver over the bar is raised
(or buffered, where it has no stronger size) only when its load passes that
fraction of its own output pin's ``max_capacitance`` in the slow Liberty
(0.3 pF for size 1, doubling with each size). At 0.4 it keeps the bar of
120 fF for size-1 cells, where the extraction's growth on a new route had
been seen, and lifts it to 960 fF for ``sg13g2_buf_8``. The earlier rounds
are unchanged (the option is off there).

Sixth round again (``trial135r6y``, adopted as ``eco6``)
--------------------------------------------------------

From ``eco5`` on ``eco5_parasitics``: 3,880 drivers over 120 fF left as
they were, under 0.4 of their own limit; 363 raised; 11 SRAM outputs over
45 fF buffered; 505 cells changed before routing (against 2,953 in the
sixth closure layout's sixth round). Detailed routing in 50 minutes to 0
violations, two antenna rounds to 0 antenna violations; 70 minutes in all
at twelve threads. Cells against ``eco5``: added 516 (222 antenna diodes,
156 ``sg13g2_buf_8``, 84 ``sg13g2_buf_4``, 40 ``sg13g2_buf_16``, 14 delay
cells), resized 211 (130 to ``sg13g2_sdfrbpq_2``), moved 418.

On the flow's extraction at slow: setup +0.351 ns, hold +0.164 ns, no pin
over slew or capacitance, no net over 8 loads when the antenna diodes are
not counted. ``check_final_floorplan`` with ``IRX_CHECK_ODB`` on it
passes: 55.3% of cells and macros (90,189 standard cells of 1,663,016 um2,
16 SRAMs of 1,490,889 um2, core 5,707,130 um2).

A whole sign-off run of it (``build/signoff/irx_top-rev135``, later moved
aside) was stopped after its first checks, since ``clocks`` failed: one
clock pin, ``u_core/u_phase/u_cordic/g_stage[2].u_stage/z_out[8]`` CLK,
at 151.75 ps at typ against 150 ps in both modes (1 of 12,149 pins). The
checks that had ended passed (lock, design, size, bench, structure,
placement, antenna, crossings, grid, coverage, electrical, equiv, slack,
corners, exceptions, constrained, sdc), parasitics open on the split tie
net as before (``tool:`` row).

Cause: one far clock sink
-------------------------

Read from the database with the OpenROAD Python API (script not kept): the
register's clock pin hangs from ``clktree_gate1_1_0_0_0_2``
(``sg13g2_buf_8``), a leaf of the tree under one clock gate, whose five
other sinks (``u_fit`` registers) lie together 570 um west and 200 um south
of it; the leaf's net has 954 um of wire on this layout and on the two
before it. Leaves of the same gate with four loads stand 44 to 64 um from
the register. ``flow/balance_clock.tcl`` moved far sinks of the ungated
tree only. It now takes ``IRX_BALANCE_MOVE_GATED=1``: a sink of a gated
tree moves to a nearer leaf of the same gate, and only to one under the
fanout limit of 8. On ``eco6`` with its extraction and a bar of 0.22 ns of
slew at slow it moves that one sink, at 0.233 ns, from 775 um to 47 um
(``clktree_gate1_1_0_1_0_0``, output 40 ps earlier); the other sink over
the bar, ``u_sram_a2_s3`` ``A_CLK`` (0.238 ns), has no nearer leaf and
stays.

Seventh round (``eco7``)
------------------------

From ``eco6`` on ``eco6_parasitics`` (the flow's extraction of it, four
threads), with the sixth round's settings, the clock script of the
``balance`` step (``clock_changes5.tcl``, the one sink moved) and
``ECO_KEEP_SIGNAL_GUIDES=1``: 3,968 drivers over 120 fF left as they were,
154 raised, 10 SRAM outputs buffered (largest 48.3 fF), 231 cells changed
before routing, 571 nets touched. Every wire was taken off; after the
antenna repair on the global routes, 86,355 of 86,715 nets got their start
global routes back (360 with changed cells or pins kept the new ones) and
100 diodes that the repair had put on them came off again. Detailed
routing ended at 0 violations in 35 minutes, two antenna rounds at 0
antenna violations; 67 minutes in all at twelve threads, then the GDS
(fill 344 s on three threads).

Cells against ``eco6`` (``build/irx_top/eco7/eco_cells.tsv``): added 280
(100 ``sg13g2_buf_8``, 94 antenna diodes, 60 ``sg13g2_buf_4``, 21
``sg13g2_buf_16``, 5 delay cells), resized 45 (28 to
``sg13g2_sdfrbpq_2``), moved 317.

On the flow's extraction at slow: setup +0.293 ns, hold +0.171 ns, no pin
over slew or capacitance, no net over 8 loads without its antenna
diodes. ``check_final_floorplan`` passes: 55.3% of cells and macros
(90,469 standard cells of 1,667,905 um2).

The sign-off's extraction (``signoff run signoff/irx_top.toml --only
parasitics --out build/signoff/p135``, four minutes) gave two nets in
pieces: the BIST tie net as before, and ``net14377``, from the fanout
buffer ``fanout14377`` (``sg13g2_buf_1``) to one inverter in each of
``u_port_a2_s2`` and ``u_port_a2_s3`` with six antenna diodes.
``flow/check_net_connect.py`` joins both (5 pins by 17 wire shapes, 9
pins by 46); the ``tool:`` row of ``signoff/pending`` and the own check
``net_connect_rev135`` name both.

Sign-off
--------

``signoff run signoff/irx_top.toml --out build/signoff/irx_top-rev135
--record -j 7`` (configuration of this record's commit, with rev135's
pending list holding only the parasitics row; 47 minutes beside the
140 MHz round 8 on eight threads), which wrote the rev135 rows of
``runs/signoff.csv``. Verdict: **SIGNOFF OPEN irx_top-rev135**, 28 passed,
open: parasitics; not applicable: frozen, rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - passed (19 of 19): no pin over slew, capacitance or fanout at any
       corner in either mode
   * - slack
     - passed (39 of 39): setup +0.294 ns at slow (``u_sequencer``
       ``channel_strip[3]`` to ``lane_word[75]``), hold +0.042 ns at fast
       (``u_port_a1_s0`` ``sram_wdata[1]`` to SRAM ``A_DIN[1]``), recovery
       +2.343 ns at slow, removal +0.370 ns at fast
   * - clocks
     - passed (16 of 16): worst clock pin 142.78 ps at typ
       (``u_sequencer`` ``pass_req[3]``) against 150 ps; port skew at most
       0.213 ns
   * - parasitics
     - open: two of 86,901 loaded nets with partial parasitics, the BIST
       tie net and ``net14377`` (``tool:`` row above; own check
       ``net_connect_rev135`` joins both)
   * - power, ir
     - 71.98 mW on the workload at typ (sixth closure layout: 72.25 mW);
       IR drop 0.572% on VDD and 0.499% on VSS
   * - lvs, drc, antenna, routing
     - LVS clean (307,819 instances, 86,957 nets, 23 of 23), no DRC marker
       of the main deck, 0 antenna violations, 0 router violations
   * - every other check
     - passed: lock, design, size, bench, placement, structure, crossings,
       coverage, equiv, corners, grid, macros, exceptions, constrained,
       sdc, rtl, gatesim (24 of 24), mutants (28 of 30, 20 of 20), goals

Standard-cell area 1.668 mm2 (sixth closure layout: 1.735 mm2), wire
length 8.54 m.

Own checks and hand-off views on this layout
--------------------------------------------

``make -f flow/Makefile check_clocks`` passes in both modes: ``core_clk``
insertion 3.074 ns and skew 0.401 ns at slow, 0.383 ns at typ, 0.406 ns at
fast (its worst clock-pin slew, 0.177 ns at typ, is at an SRAM's
``A_CLK``, which the constraints set no limit on and the sign-off's clock
pin count of 12,149 leaves out). ``check_final_floorplan`` passes (55.3%).

``make handoff REV=rev135`` first stopped at the slow timing view: its
check that the SPEF fits the database failed on the two split nets'
partly annotated drivers (``flow/handoff/model.tcl``). The check now lets
a partly annotated driver pass only on a net that the Makefile lists for
the revision (``IRX_SPLIT_NETS_rev135``, the two nets of the ``tool:``
row), and fails on any other; ``make -f flow/Makefile handoff_spef_bad
REV=rev135`` shows it failing on a thinned SPEF, on a renamed one, and on
the unchanged SPEF with the list empty (case ``unlisted``). With it the
views built in about 5 minutes; the flat worst slacks that the views log
are +0.152 ns setup at slow and +0.033 ns hold at fast, as
``flow/handoff/model.tcl`` times the layout with the model's SDC; the
sign-off gives +0.294 and +0.042 ns, and the difference was not traced.

Verdict
-------

Adopted as rev135: the sign-off's only open item is the extraction's split
nets, a ``tool:`` row with an own check standing in, and
``check_final_floorplan`` passes at 55.3% utilization (sixth closure
layout: 56.5%, open). The 140 MHz round runs again on this layout
(``runs/eco-round-8.rst``).
