ECO round 5 of rev140
=====================

The 140 MHz round that ``make signoff`` runs since rev135 became the fifth
closure layout (``runs/closure-rev135-5.rst``): ``REV140_ECO`` of the top
Makefile of commit ``1861d2a`` on ``build/irx_top/final.odb`` with that
layout's sign-off parasitics (``build/signoff/irx_top-rev135/parasitics``),
eight threads::

  make -f flow/Makefile eco CORE_PERIOD=7.143 ECO_FULL_ROUTE=1 \
    ECO_KEEP_CLOCK_GUIDES=1 ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.1 \
    ECO_WEAK_SLEW=0.75 ECO_BUFFER_SLEW=0.75 ECO_DONT_USE=sg13g2_buf_1 \
    ECO_UPSIZE_CAP_LIMIT=0.2 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
    ECO_DROP_CLOCK_DIODES=1 ECO_CAP_ISOLATE=1 ECO_CAP_ISOLATE_TOP=0.45 \
    ECO_GRT_FULL_ROUNDS=60 ECO_GRT_ALLOW_CONGESTION=1

Round 4 (``runs/eco-round-4.rst``) started from the fourth closure layout;
this round replaces it, and its database is ``build/irx_top_rev140``.

Earlier starts
--------------

Three starts of the round stopped on signal 11 in OpenROAD's antenna repair
(``RepairAntennas::setDiodeLoc``):

.. list-table::
   :header-rows: 1

   * - Start
     - What happened
   * - the settings above
     - stopped in the antenna repair on the global routes, after 241 jumpers
       on 220 nets, at the first diodes
   * - antenna repair only after detailed routing
       (``ECO_GRT_ANTENNA_ROUNDS=0``)
     - detailed routing ended at 0 violations after 50 minutes; the first
       antenna round (286 nets) stopped the same way
   * - unplaced spacer diodes that lift the count of the layout's diodes
       to its highest diode number (``ECO_STOP_AFTER_GRT=1``)
     - the same signal 11: the cause is not the count

Cause: OpenROAD names a new diode ``ANTENNA_<n>``, starting at the first
number not in use and counting up without looking again (read in the
public OpenROAD source of ``RepairAntennas``; the installed binary's source
was not read). The fifth closure layout holds 4,041 diodes numbered up to
``ANTENNA_4044``, since rev135's fourth round took 3 diodes off clock nets
(``ECO_DROP_CLOCK_DIODES``). The second new diode then takes a name in use,
its instance is not created, and the repair uses the missing instance.
Fix (``flow/eco.tcl``, ``repair_antennas_apart``, commit ``2c751b6``):
before each antenna repair, unplaced and unconnected spacer instances take
every free number below the highest, and come out after it. Checked first
through the global route (``ECO_STOP_AFTER_GRT=1``, 7 minutes: 292
violations, 241 jumpers and 141 diodes, then 15, then 2, then none).

What was changed
----------------

From the round's log (``eco.log``), the start at 7.143 ns on the sign-off
parasitics: setup +0.100 ns at slow, hold +0.035 ns at fast, 0 failing
endpoints. ``repair_design`` inserted buffers on nets over the flow's fanout
limit of 8, 25 weak gates got an ``sg13g2_buf_4``, 445 drivers over 200 fF
on the extraction went a size up, 8 slow ``sg13g2_buf_1`` and
``sg13g2_buf_2`` were raised, setup and hold were repaired with margins of
0.15 and 0.1 ns: 458 cells changed before routing, 1,192 nets touched.

.. list-table:: Cells changed (``eco_cells.tsv``, antenna diodes included)
   :header-rows: 1

   * - Change
     - Cells
   * - added
     - 234 ``sg13g2_antennanp``, 33 ``sg13g2_buf_2``, 26 ``sg13g2_buf_4``,
       32 ``sg13g2_buf_8``, 15 ``sg13g2_buf_16``, 31
       ``sg13g2_dlygate4sd3_1``
   * - resized
     - 212 to ``sg13g2_buf_16``, 90 to ``sg13g2_sdfrbpq_2``, 9 to
       ``sg13g2_buf_4``, 5 to ``sg13g2_nand2_2``, 3 to ``sg13g2_inv_16``, 1
       ``sg13g2_buf_2``, 1 ``sg13g2_mux2_2``
   * - moved
     - 362, 58 of them antenna diodes
   * - removed
     - none

The 33 ``sg13g2_buf_2`` are the fanout repair's. The flow's timer counts an
antenna diode's pin as a load and the sign-off does not (the sign-off
notes it; read on this layout with the OpenROAD Python API: ``wire15659``
drives 15 pins, 11 of them diodes), so most of those buffers split nets
that only their diodes put over 8, and one of them, ``fanout15922``, sits
on a die-wide net (below).

Routing: every net globally (3 minutes, no overflow after the 60 rounds'
negotiation), antennas on the global routes (292 violations: 241 + 14 + 2
jumpers, 141 + 8 diodes), the guides given back to all 3,415 clock and port
nets (2 diodes taken off them first), detailed routing to 0 violations in 37
minutes (first iteration 30,424), then two antenna rounds (44 violations and
75 diodes, then 2 and 12), 8 to 10 minutes each. The round took 61
minutes, then 5 for the GDS, the seal ring and the fill.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Before (extraction)
     - After repair (changed nets estimated)
     - Sign-off of this layout
   * - setup WNS, TNS, failing endpoints
     - +0.100 ns, 0, 0
     - +0.169 ns, 0, 0
     - +0.020 ns, 0, 0
   * - hold WNS, failing endpoints
     - +0.035 ns at fast, 0
     - +0.100 ns at fast, 0
     - +0.042 ns at fast, 0
   * - slew / capacitance violations at slow (flow's count with 24 pads
       each; sign-off's without them)
     - 28 / 28
     - 24 / 25
     - 4 / 3

The worst setup path of the sign-off (``u_detector`` ``scan_bins[11]`` to
``u_sequencer`` ``pass_addr[42]``, +0.020 ns) runs through
``rebuffer15999`` and ``u_sequencer/fanout40``, two ``sg13g2_buf_2`` on
nets of 75 and 167 fF: the round's estimate of the rerouted nets put it at
+0.285 ns after routing. The round's measurement after routing (hold -0.283
ns at slow, -0.100 ns at fast) reads the old extraction on the unchanged
nets and placement estimates on the others; the sign-off finds hold met.

Own checks
----------

Run one by one after the round (``build/own_r5``), and ``check_clocks``
again under ``tests/own_checks.sh``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_eco_cells`` (against ``build/irx_top/final.odb``, limit 4%)
     - passed: 1,054 of 88,238 standard cells changed (1.19%): 371 added,
       321 resized, 362 moved, none removed
   * - ``check_eco_fixed``
     - **failed**: 16 SRAMs, 368 pads, 3,413 clock cells and 146,562
       supply shapes unchanged, but the clock net
       ``clktree_core_1_1_0_1_5_4_net`` gained ``ANTENNA_4251/A``. The
       first antenna round after detailed routing put the diode beside
       ``u_port_a3_s2`` ``rdata[32]``, whose register lies 150 um from its
       leaf buffer; with the diode disconnected, ``check_antennas -net``
       on this layout finds that pin over the ratio (Metal3). The diode
       drop of ``ECO_DROP_CLOCK_DIODES`` acts only on the global routes'
       repair. Pending row ``irx_own:eco_fixed``
   * - ``check_clocks`` (``IRX_CHECK_ODB=build/irx_top_rev140/final.odb``)
     - passed in both modes: core_clk insertion 3.089 ns at slow, skew
       0.430, 0.450 and 0.462 ns at slow, typ and fast; worst clock-pin
       slew 0.213 ns at slow (round 4: 3.497 ns and 0.584 ns)

Sign-off
--------

``signoff run signoff/irx_top.toml -D rev=rev140 --out
build/signoff/irx_top-rev140 --record -j 9`` (configuration and pending
list of commit ``1861d2a``, 41 minutes, beside a 135 MHz trial round on six
threads). It wrote the rev140 rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - met at every corner in both modes: setup +0.020 ns at slow, hold
       +0.042 ns at fast in both modes (55,243 timed endpoints)
   * - frozen
     - every item passed (7 of 7); cells changed 1.10% in its count
   * - electrical
     - open: 3 pins over capacitance at slow, in both modes:
       ``fanout15922`` (``sg13g2_buf_2``, 659.6 fF against 600 fF) on the
       port-select net of ``u_port_a1_s2`` and ``u_port_a1_s3``, whose
       4 port-cell inputs see 2.519 to 2.539 ns of slew against 2.507 ns;
       ``pass_wdata[290]`` (``sg13g2_sdfrbpq_2``, 633.3 fF against 600 fF);
       ``u_sram_a0_s1`` ``A_DOUT[32]`` (70.6 fF against 64 fF in the
       timer's report). The 9-load clock leaf of rounds 2 to 4 is gone with
       the fifth closure layout
   * - clocks
     - failed only because nothing failed under its pending row (round 4's
       150.46 ps clock pin): every clock item passed. The row was taken
       out after the run
   * - parasitics
     - passed: every net whole; the tie net in pieces of rounds 2 to 4 is
       gone, and its ``tool:`` row was taken out after the run
   * - every other check
     - passed: lock, design, size, bench, placement, structure, antenna,
       crossings, equiv, grid, corners, coverage, macros, constrained, sdc,
       exceptions, power (73.9 mW on the workload at 7.143 ns, typ),
       routing, ir (0.59% on VDD, 0.51% on VSS), mutants, rtl, gatesim (24
       of 24), drc, lvs (23 of 23), goals

Verdict: **SIGNOFF FAIL** (28 passed; failed clocks, for the stale pending
row alone; open electrical; not applicable rebuilt, levels, faults,
record). The equivalence check (equiv) passed on this round's netlist.

After the pending rows were updated, ``signoff run signoff/irx_top.toml -D
rev=rev140 --only clocks --out build/signoff/r5-clocks`` was run to show
the clock check alone (6 minutes): PASS, 16 of 16 items, worst clock-pin
edge 144.07 ps at typ (``u_cordic`` ``g_stage[2]`` ``z_out[8]``) in both
modes, 0 of 12,149 pins over.

What is left
------------

Each open item has a cause that the next round can act on:

* the new weak buffer on a long net, twice now on the same port-select net
  (``fanout15700`` in rev135, ``fanout15922`` here): ``sg13g2_buf_2`` out of
  the round's repairs;
* the nets under the bars on the previous extraction that come out over
  the limit on the new route (``pass_wdata[290]`` here,
  ``pass_wdata[289]`` in rev135): lower bars (``ECO_UPSIZE_CAP_LIMIT``,
  ``ECO_CAP_ISOLATE_TOP``);
* the SRAM output over its limit: the macro bar of
  ``ECO_CAP_ISOLATE_MACRO_BAR``;
* the diode on a clock net after detailed routing: take it off and route
  the net again within the round (``ECO_CLOCK_DIODE_ROUTES``).
