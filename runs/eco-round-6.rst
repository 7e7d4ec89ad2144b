ECO round 6 of rev140
=====================

The sixth timing ECO round that raises the 135 MHz revision to 140 MHz
(``core_clk`` at 7.143 ns), on the fifth closure layout
(``runs/closure-rev135-5.rst``, ``build/irx_top/final.odb``) with the
parasitics of that layout's whole sign-off run
(``build/signoff/irx_top-rev135/parasitics``), like round 5
(``runs/eco-round-5.rst``), which it replaces. Flow of commit ``2f342c4``
(``flow/eco.tcl`` and ``flow/eco_repair.tcl`` unchanged since), eight
threads::

  make -f flow/Makefile eco CORE_PERIOD=7.143 ECO_FULL_ROUTE=1 \
    ECO_KEEP_CLOCK_GUIDES=1 ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.1 \
    ECO_WEAK_SLEW=0.75 ECO_BUFFER_SLEW=0.75 \
    "ECO_DONT_USE=sg13g2_buf_1 sg13g2_buf_2" ECO_NO_DELAY_BUFFERS=1 \
    ECO_UPSIZE_CAP_LIMIT=0.16 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
    ECO_DROP_CLOCK_DIODES=1 ECO_CAP_ISOLATE=1 ECO_CAP_ISOLATE_TOP=0.36 \
    ECO_CAP_ISOLATE_MACRO=1 ECO_CAP_ISOLATE_MACRO_BAR=0.045 \
    ECO_CLOCK_DIODE_ROUTES=3 ECO_GRT_FULL_ROUNDS=60 ECO_GRT_ALLOW_CONGESTION=1

These are ``REV140_ECO`` of the top Makefile from this record's commit, so
``make signoff`` runs this round.

Changes against round 5, each for a miss of round 5
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Round 5
     - Round 6
     - Round 5's miss
   * - ``ECO_DONT_USE``
     - ``sg13g2_buf_1``
     - ``sg13g2_buf_1 sg13g2_buf_2``
     - ``fanout15922``, an ``sg13g2_buf_2`` of the fanout repair on the
       die-wide port-select net, 659.6 fF against 600 fF, and the slew at
       its 4 port-cell inputs
   * - ``ECO_NO_DELAY_BUFFERS``
     - not set
     - 1
     - with ``sg13g2_buf_2`` out of use the fanout repair took the hold
       delay cell as its buffer (``runs/trial-rev135-round5-full.rst``)
   * - ``ECO_UPSIZE_CAP_LIMIT``, ``ECO_CAP_ISOLATE_TOP``
     - 0.2 pF, 0.45 pF
     - 0.16 pF, 0.36 pF
     - ``pass_wdata[290]`` (``sg13g2_sdfrbpq_2``), 633.3 fF against 600 fF
       on a net under the bar on the extraction before
   * - ``ECO_CAP_ISOLATE_MACRO``, ``ECO_CAP_ISOLATE_MACRO_BAR``
     - not set
     - 1, 0.045 pF
     - ``u_sram_a0_s1`` ``A_DOUT[32]``, 70.6 fF
   * - ``ECO_CLOCK_DIODE_ROUTES``
     - not set
     - 3
     - ``ANTENNA_4251`` on a clock leaf net (own check ``check_eco_fixed``)

What was changed
----------------

From the round's log (``eco.log``): the same start as round 5 (setup +0.100
ns at slow, hold +0.035 ns at fast on the sign-off parasitics). The fanout
repair inserted ``sg13g2_buf_4`` and larger only, 25 weak gates got an
``sg13g2_buf_4``, 39 SRAM outputs over 45 fF got an ``sg13g2_buf_4`` at the
pin (the largest 67.8 fF, ``u_sram_a0_s1`` ``A_DOUT[23]``), 1,321 drivers
over 160 fF were raised or (top size over 360 fF) buffered, setup and hold
repaired: 1,158 cells changed before routing, 2,789 nets touched.

.. list-table:: Cells changed (``eco_cells.tsv``, antenna diodes included)
   :header-rows: 1

   * - Change
     - Cells
   * - added
     - 217 ``sg13g2_antennanp``, 97 ``sg13g2_buf_4``, 111 ``sg13g2_buf_8``,
       53 ``sg13g2_buf_16``, 30 ``sg13g2_dlygate4sd3_1``
   * - resized
     - 561 to ``sg13g2_buf_16``, 235 to ``sg13g2_sdfrbpq_2``, 30 to
       ``sg13g2_nand2_2``, 14 to ``sg13g2_mux2_2``, 10 to ``sg13g2_inv_16``,
       9 to ``sg13g2_buf_4``, 7 to ``sg13g2_inv_8``, 1 to ``sg13g2_buf_8``
   * - moved
     - 345
   * - removed
     - none

Routing: every net globally (6.5 minutes, no overflow), antennas on the
global routes (274 violations: 242 + 7 jumpers, 138 + 4 diodes), 1 diode
taken off a clock net and the guides given back to all 3,415 clock and port
nets, detailed routing to 0 violations in 33 minutes (first iteration
30,117), two antenna rounds (44 violations and 73 diodes, then 2 and 3), 8
minutes each. No antenna round put a diode on a clock or port net, so the
clock-diode attempts had nothing to do ("0 new antenna diodes on clock and
port nets"): that option was not exercised on a diode in this round. The
round took 58 minutes, then 5 for the GDS, the seal ring and the fill.

Own checks
----------

Run one by one after the round (``build/own_r6``), then again in
``tests/own_checks.sh`` after the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_eco_cells`` (against ``build/irx_top/final.odb``, limit 4%)
     - passed: 1,720 of 88,238 standard cells changed (1.95%): 508 added,
       867 resized, 345 moved, none removed
   * - ``check_eco_fixed``
     - passed: 16 SRAMs, 368 pads, 3,413 clock cells, the 3,415 clock and
       port nets' pins and 146,562 supply shapes unchanged
   * - ``check_clocks`` (``IRX_CHECK_ODB=build/irx_top_rev140/final.odb``)
     - passed in both modes: core_clk insertion 3.080 ns at slow, skew
       0.409, 0.400 and 0.421 ns at slow, typ and fast; worst clock-pin
       slew 0.207 ns at slow

Sign-off
--------

``signoff run signoff/irx_top.toml -D rev=rev140 --out
build/signoff/irx_top-rev140 --record -j 8``, configuration of this
record's commit, with the pending rows ``irx_top-rev140:electrical`` and
``irx_own:eco_fixed`` of round 5 taken out before it (44 minutes, beside a
135 MHz trial round on five threads and the own checks). A first start
with those rows still in was stopped after 3 minutes, when electrical had
passed and failed only for its stale row. The run wrote the rev140 rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - met at every corner in both modes: setup +0.086 ns at slow
       (``u_detector`` ``scan_bins[12]`` to ``u_sequencer``
       ``pass_addr[18]``), hold +0.042 ns at fast (an SRAM data input,
       ``u_port_a1_s0`` ``sram_wdata[1]`` to ``u_sram_a1_s0`` ``A_DIN[1]``),
       recovery +2.201 ns and removal +0.387 ns at worst (55,243 timed
       endpoints)
   * - electrical
     - passed: no pin over slew, capacitance or fanout at any corner in
       either mode
   * - clocks
     - passed: worst clock-pin edge 148.97 ps at typ against 150 ps
       (``u_cordic`` ``g_stage[2]`` ``z_out[8]``), 0 of 12,149 pins over
   * - frozen
     - passed (logic, ports, pins, outline, clock tree, TopMetal1 and
       TopMetal2: 0 changes); in its count 291 cells added, 867 resized,
       911 moved, 0 removed, 2.33% changed against the goal of at most 4%,
       51,124 nets routed again
   * - power, ir
     - 74.0 mW on the workload at 7.143 ns, typ; 0.59% on VDD, 0.51% on
       VSS
   * - every other check
     - passed: lock, design, size, bench, structure, placement,
       parasitics, corners, antenna, equiv, crossings, coverage, grid,
       constrained, exceptions, sdc, macros, routing, mutants, rtl,
       gatesim, drc, lvs, goals

Verdict: **SIGNOFF PASS irx_top-rev140** (30 passed; not applicable
rebuilt, levels, faults, record).

After it: ``tests/own_checks.sh`` passed all 15 checks (xcheck, scan_shift,
clocks and floorplan on rev135, eco_cells, eco_fixed, clocks_rev140,
net_connect_rev140 and every bad case), and ``make handoff REV=rev140``
built every view of this layout in about 3.5 minutes (the timing views'
parasitics check: 52 drivers without parasitics, all on the port nets).

What is left
------------

The database that these figures come from starts from the fifth closure
layout, which is rev135 today. rev135 is not signed off (its electrical
pins, ``signoff/pending``); a rev135 that changes needs this round again on
it. The clock-pin edge passes with 1 ps to spare. The fanout repair still
counts antenna diodes as loads and buffers nets that only their diodes put
over 8 (now with ``sg13g2_buf_4``). ``ECO_CLOCK_DIODE_ROUTES`` had no diode
to act on in this round, so it is untested on a real case.
