Fourth closure layout, rev135
=============================

This run adds a third timing ECO round at the 135 MHz period to the third
closure layout (``runs/closure-rev135-3.rst``), on that layout's own
extraction, and signs the result off. The RTL is that of commit ``5fa68a1``
(no change since). The stages up to the second ECO round are those of the
third closure layout. The third round was run with the flow of commit
``bcc204d`` by the ``eco`` command that the ``final.odb`` rule gives it, on
eight threads, from the second round's database
(``build/irx_top/eco2/final.odb``), with that database's extraction
(``make -f flow/Makefile extract``, the rule's ``eco2_parasitics``, 8
minutes) and the clock script that the rule's ``balance`` step wrote
(``clock_changes3.tcl``). The GDS is the round's sealed and filled stream.

Causes found on the third closure layout
----------------------------------------

Read from that layout's sign-off extraction in OpenROAD sessions outside the
flow (scripts not kept).

Recovery. All 17 failing reset pins hung below three ``sg13g2_buf_1``
fanout buffers that earlier repairs had put into the core reset's tree:
``fanout12783`` drove 0.30 pF at 1.89 ns of slew (1.46 ns of delay),
``fanout14596`` and ``fanout14595`` followed at 1.09 and 0.27 ns. The round
raises each ``sg13g2_buf_1`` and ``sg13g2_buf_2`` whose slew at slow passes
0.75 ns on the extraction to ``sg13g2_buf_4`` (``upsize_slow_buffers``, 182
buffers), and keeps ``sg13g2_buf_1`` out of its own repairs
(``ECO_DONT_USE``).

Capacitance. The second round had raised every driver over 300 fF on the
first round's extraction, and then routed every net again; 94 others came
out over it. The round now raises every driver over 240 fF
(``ECO_UPSIZE_CAP_LIMIT=0.24``, a design limit set for that step alone), 1,201
drivers in all, and repairs on estimates with 20% slew and capacitance
margins, as the flow does after the trees.

Clock pin. ``g_antenna[0].req[0]`` lay 358 um from its leaf buffer
``clktree_core_0_0_0_3_2_6``, whose seven other sinks sit beside the
buffer; its clock pin took 0.237 ns at slow and 184 ps at typ. The nearest
ungated leaves, ``clktree_core_0_0_0_3_2_4`` and ``_5``, are 157 and 168 um
from it and clock 0.2 ns earlier at their outputs; every nearer leaf is
below a clock gate. The balancing now moves a sink whose clock slew passes
0.22 ns at slow to the nearest ungated leaf clocked within 0.25 ns of its
own, if that is less than half as far (``IRX_BALANCE_MOVE_SLEW``,
``move_sink`` lines of the clock script, which the round applies by
reconnecting the pin). Here it moved ``req[0]`` to
``clktree_core_0_0_0_3_2_4``: at slow its clock now arrives at 3.391 ns at
0.073 ns of slew. The move limit of 12 loads was wrong: the leaf had 8, the
specification's fanout limit, and now drives 9 (below).

Third round
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock script (``IRX_BALANCE_SINKS_ONLY=1``, no resizing, no delay
       buffers)
     - one sink moved; the sinks at slow 3.020 to 3.624 ns on the second
       round's extraction
   * - repairs (``CORE_PERIOD=7.407``, setup margin 0.3 ns, hold margin
       0.1 ns, repeaters on nets over 800 um, 20% slew and capacitance
       margins)
     - 43 weak gates buffered, 1,201 drivers raised over 240 fF, 182 slow
       buffers raised
   * - cells changed before routing
     - 1,414, none removed, 3,462 nets touched
   * - every net routed again (``ECO_FULL_ROUTE=1``)
     - global route 3.3 min; antennas on the global routes 304, 13, 1 (250
       jumpers, 210 diodes); detailed route 0 violations after 37 minutes;
       after it 44 nets (78 diodes), then 3 (12 diodes), then none
   * - the whole round, then seal ring and fill
     - 63 min, then 7 min

The round's own figures at slow (flow mode, the second round's extraction
before the repair, estimates of the changed nets after it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After repair
   * - setup WNS (recovery included), TNS, failing endpoints
     - -0.290 ns, -2.596 ns, 17
     - +0.329 ns, 0, 0
   * - hold WNS at fast, failing endpoints
     - -0.011 ns, 3
     - +0.100 ns, 0

Cells of the round (``build/irx_top/eco3/eco_cells.tsv``): added 300
antenna diodes, 104 ``sg13g2_dlygate4sd3_1``, 48 ``sg13g2_buf_4``, 33
``sg13g2_buf_2``, 28 ``sg13g2_buf_16`` and 5 ``sg13g2_buf_8``; resized 531
to ``sg13g2_buf_16``, 420 to ``sg13g2_sdfrbpq_2``, 181 to ``sg13g2_buf_4``,
39 to ``sg13g2_buf_8``, 12 to ``sg13g2_nand2_2`` and 13 others; the rest
moved by legalization with the unchanged cells locked.

Sign-off
--------

One whole run, ``signoff run signoff/irx_top.toml -j 6 --record``
(``build/signoff/irx_top-rev135``, configuration of commit ``157b11a``, the
pending list of the third closure layout), which rewrote the rev135 rows of
``runs/signoff.csv``: **SIGNOFF FAIL**, 26 checks passed; slack and clocks
failed only because nothing failed under their pending rows any more (the
rows were removed after the run), electrical open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third closure layout
     - This layout
   * - setup, every corner and mode
     - met (+0.015 ns at slow)
     - met, +0.372 ns at slow in func
   * - hold, every corner and mode
     - met (+0.023 ns)
     - met, +0.033 ns at fast
   * - recovery and removal
     - recovery -0.290 ns at slow, 17 endpoints
     - met, recovery +2.328 ns and removal +0.367 ns at worst
   * - slew over the limit, every corner
     - 58 at slow
     - none
   * - capacitance over the limit
     - 94 at slow, 27 typ, 14 fast
     - 22 at slow, 3 typ, 1 fast; worst ``pass_wdata[294]`` (an
       ``sg13g2_sdfrbpq_1``) at 383 fF, all sequencer and port register
       outputs
   * - fanout over 8
     - none
     - one: ``clktree_core_0_0_0_3_2_4`` drives 9 (the moved sink)
   * - clock pins slower than 150 ps at typ
     - 1 (184 ps)
     - none (worst 142 ps)
   * - ``core_clk`` insertion and skew (``check_clocks``, both modes)
     - 3.438 ns; 0.557, 0.507, 0.533 ns
     - 3.438 ns at slow; skew 0.532, 0.516 and 0.552 ns at slow, typ and
       fast: passes
   * - power on the workload, typ
     - 71.9 mW
     - 72.0 mW
   * - IR drop VDD / VSS
     - 0.57% / 0.50%
     - 0.57% / 0.50%

Passed: lock, design, bench, coverage (99.7% of lines, 98.6% of branches),
mutants (28 of 30, 20 of 20), gatesim (24 of 24), size (63,761 cells),
equiv, rtl, structure, crossings, placement, macros, grid, routing
(0 violations), antenna, power, ir, drc (591 rules and density, no marker
counted), lvs (309,402 instances, 85,072 nets, clean), corners, parasitics,
sdc, constrained, exceptions and goals (14,392 pass cycles, die
10,086,976 um2). The run took 70 minutes on six cores beside the 140 MHz
round on eight.

Own checks on this layout: ``check_clocks`` as above, passed;
``check_final_floorplan`` (53.5% of cells and macros, six chains, TopMetal2
spacing), passed; ``make scan_shift`` (6 chains, 12,149 scan flip-flops,
2,645 shift cycles), passed. The other own checks, run one by one (the
check script in one piece was stopped before its layout checks, since their
make rules would have judged the database by file dates), with
``IRX_CHECK_ODB`` naming this layout: ``make xcheck`` and ``xcheck_bad``
passed, and every bad case failed as it must (``scan_shift_bad``,
``check_clocks_bad``, ``check_floorplan_bads``, ``check_tm2_bad``,
``check_eco_bads``).

The same layout timed at 7.143 ns with these parasitics, before the 140 MHz
round repaired anything (``eco-round-2.rst``): setup +0.108 ns at slow in
the flow mode, hold +0.033 ns at fast.

What is left and why
--------------------

Capacitance: the 22 drivers were under 240 fF on the second round's
extraction, so the round left them alone, and the new routes of their nets
are longer. Every round routes every net again, so each extraction that a
round repairs on is replaced by new routes; the bar of 240 fF did not hold
them all. The two ways left are a round that routes only the nets that it
touches (the incremental route of ``flow/eco.tcl``, which met DRT-1231 and
stuck antenna rounds on earlier layouts), or a lower bar with the cost of
more raised drivers.

A trial of the first way on this layout (``make -f flow/Makefile eco`` into
a scratch folder, flow of commit ``a51ecef``, the same settings as the third
round but ``ECO_FULL_ROUTE=0``, this layout's sign-off parasitics, and a
hand-written clock script that moved ``pass_req[3]`` back to
``clktree_core_0_0_0_3_2_6``): 516 cells changed and 9,281 nets touched,
then the detailed router stopped five times on a pin without access points
(DRT-1231: ``clktree_core_1_1_0_0_5_5/X``, a port register's ``SCD``,
``wire4811/X``, two more), each time after the round had freed that cell's
nets, and the round gave up after 33 minutes. Its layout was not used.

Fanout: the move should have taken only a leaf with fewer than 8 loads, and
none lies near. ``IRX_BALANCE_SWAP=1`` (commit ``a51ecef``, off in the flow)
lets the receiving leaf give back the sink nearest to the first leaf; on the
second round's layout it proposes ``pass_req[3]`` to
``clktree_core_0_0_0_3_2_6``, 184 um away. It has not been run: the round
would have to be run again, and rev140 after it.
