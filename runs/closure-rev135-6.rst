Sixth closure layout, rev135
============================

This run adds a fifth and a sixth timing ECO round at the 135 MHz period
to the fifth closure layout (``runs/closure-rev135-5.rst``), each routing
every net again as the rounds before, and signs the result off. The RTL is
that of commit ``5fa68a1`` (no change since); the stages up to the fourth
round are those of the fifth closure layout. Both rounds are ``eco``
commands of the ``final.odb`` rule of ``flow/Makefile`` (settings
``IRX_ECO_135_LATE``), each at five threads on the flow's extraction of the
round before (``make -f flow/Makefile extract``, four threads):

* the fifth round is the third trial of ``runs/trial-rev135-round5-full.rst``
  (``trial135r5d``, run by hand in the session before with the same
  settings): bars of 160 fF for raising a driver and 250 fF for buffering a
  top-size one; it left one register output over its limit
  (``u_port_a1_s2`` ``rdata[16]``, 321.5 fF against 300 fF);
* the sixth round (``trial135r6x``, run by hand into a scratch folder with
  the same settings as the rule, then copied into ``build/irx_top/eco6``)
  starts from it with a bar of 120 fF for raising a driver.

The GDS is the sixth round's sealed and filled stream, made as the ``gds``
rule makes it. The rounds ran before the rule was committed.

Causes read on the fifth round
------------------------------

Each full route of the rounds routes every net again, and nets judged under
a bar on one extraction come out over the limit on the next. Read with the
OpenROAD Python API on the databases (``dbWire.getLength``; script not
kept): of the 1,024 port read-data nets (``u_port_*`` ``rdata`` registers
to the integrator), the routed length on the fourth round's layout was 1.87
times the half perimeter at the median and up to 6.2 times; ``rdata[16]``
of ``u_port_a1_s2`` has a half perimeter of 281 um, 664 um of wire on the
fourth round's layout (124 fF) and 1,459 um on the fifth round's (321 fF).
On the flow's slow extractions of the two layouts (the SPEF nets compared
by name), of the nets over 80 fF before, the median net kept its
capacitance (ratio 0.99), one in a hundred grew by half or more, and the
largest growth was 2.2 times (nets of 120 to 140 fF). The global route
ends with no overflow, at 22.7% of the resources in use, so these are
detours around local congestion at the channels' outlets, not overflow.

What each attempt did
---------------------

Each attempt ran from the fourth round's layout (``eco4``) or the fifth
round's (``r5d``) on the flow's extraction of its start, with the fifth
round's settings except where the table says, three at a time at five
threads (about 2.5 to 3 hours each beside each other).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - ``trial135r5e``, from ``eco4``
     - raise bar 120 fF
     - 3,081 cells changed before routing (4,037 drivers raised); 153
       minutes; three antenna rounds left one net over the antenna rule
       (``net15964`` at ``u_integrator/_7580_/B``, Metal3 cumulative ratio
       314 against 200); on the flow's extraction one SRAM output over its
       limit (``u_sram_a0_s0`` ``A_DOUT[10]``, 80 fF against 60 fF, under
       the 45 fF bar on the fourth round's extraction). Not adopted
   * - ``trial135r5f``, from ``eco4``
     - raise bar 100 fF, top-size bar 220 fF
     - stopped at its start to free its threads for the next attempt
   * - ``trial135r5g``, from ``eco4``
     - raise bar 120 fF; only the touched nets routed globally among the
       others' global routes, then every net routed in detail along them
       (``ECO_FULL_ROUTE=0 ECO_KEEP_GUIDES=1``)
     - the incremental global route of 4,854 nets had not ended after 30
       minutes (as on the first closure layout). Stopping its shell left
       its OpenROAD process running (found at the end of the session): it
       was still in that global route after about 5 hours 50 minutes,
       beside the other runs, whose times above it lengthened, and was
       stopped then
   * - ``trial135r5h``, from ``eco4``
     - every untouched net given its start global route back before
       detailed routing (``ECO_KEEP_SIGNAL_GUIDES=1``, new in this record's
       commit; 82,191 of 85,249 nets)
     - 2,038 cells changed before routing; detailed routing to 0
       violations, two antenna rounds to 0; 144 minutes. Of the 489
       read-data nets with the same pins and half perimeter as on
       ``eco4``, 351 kept their routed length within 1% (119 of 483 in the
       fifth round) and 2 grew by more than half (11). But ``rdata[16]``,
       whose net the round touched, came out at 1,449 um again, 310 fF on
       the flow's extraction. Not adopted
   * - ``trial135r6x``, from ``r5d`` (this layout's sixth round)
     - raise bar 120 fF
     - 2,953 cells changed before routing (3,848 drivers raised, 11 SRAM
       outputs buffered); detailed routing in 81 minutes to 0 violations,
       three antenna rounds, then one clock diode taken off and its nets
       routed again (``ECO_CLOCK_DIODE_ROUTES``, the first time it acted:
       ``ANTENNA_4517`` on ``clktree_core_1_1_0_1_5_4_net``), 0 antenna
       violations; 178 minutes. On the flow's extraction at slow: setup
       +0.288 ns, hold +0.162 ns, no pin over slew or capacitance
       (``rdata[16]`` raised to ``sg13g2_sdfrbpq_2``, 740 um)

The adopted round's cells against the fifth round's layout
(``build/irx_top/eco6/eco_cells.tsv``): added 1,435 (725
``sg13g2_buf_16``, 366 ``sg13g2_buf_8``, 280 antenna diodes, 49
``sg13g2_buf_4`` and others), resized 1,798 (1,534 to ``sg13g2_buf_16``,
148 to ``sg13g2_sdfrbpq_2``), moved 364.

Sign-off
--------

``signoff run signoff/irx_top.toml --out build/signoff/irx_top-rev135
--record -j 7`` (configuration of this record's commit, with rev135's
pending list holding only the parasitics row below; 80 minutes beside the
140 MHz round 7), which wrote the rev135 rows of ``runs/signoff.csv``.
Verdict: **SIGNOFF OPEN irx_top-rev135**, 28 passed, open: parasitics;
not applicable: frozen, rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - passed (19 of 19): no pin over slew, capacitance or fanout at any
       corner in either mode (fifth closure layout: 4 pins over
       capacitance and 4 over slew at slow)
   * - slack
     - passed (39 of 39): setup +0.288 ns at slow (``u_detector``
       ``scan_bins[12]`` to ``u_sequencer`` ``pass_addr[20]``), hold
       +0.039 ns at fast (``u_port_a1_s0`` ``sram_wdata[1]`` to SRAM
       ``A_DIN[1]``), recovery +2.473 ns, removal +0.385 ns
   * - clocks
     - passed (16 of 16): worst clock pin 143.73 ps at typ against 150
       ps; port skew at most 0.254 ns
   * - parasitics
     - open: one of 87,576 loaded nets with partial parasitics,
       ``u_sram_a0_s0/_3__17_tie``, the tie-low to four BIST inputs of one
       SRAM that the extraction also gave in pieces on the 140 MHz rounds
       2 to 4 (``runs/eco-round-3.rst``). The row is a ``tool:`` row:
       ``flow/check_net_connect.py`` joins the net's wire and pin shapes
       (own check ``net_connect_rev135``: 5 pins joined by 17 wire shapes)
       and fails on its bad case, and LVS finds no open
   * - power, ir
     - 72.25 mW on the workload at typ (fifth: 71.6 mW); IR drop 0.573% on
       VDD and 0.500% on VSS
   * - lvs, drc, antenna, routing
     - LVS clean (303,999 instances, 87,632 nets, 23 of 23), no DRC marker
       of the main deck, 0 antenna violations, 0 router violations
   * - every other check
     - passed: lock, design, size, bench, placement, structure, crossings,
       coverage, equiv, corners, grid, macros, exceptions, constrained,
       sdc, rtl, gatesim (24 of 24), mutants (28 of 30, 20 of 20), goals

Standard-cell area 1.735 mm2 (fifth: 1.606 mm2), wire length 8.57 m.

Own checks on this layout
-------------------------

``make -f flow/Makefile check_clocks`` passes in both modes: ``core_clk``
insertion 3.109 ns and skew 0.415 ns at slow, 0.413 ns at typ, 0.435 ns at
fast. ``make scan_shift`` passes. ``make -f flow/Makefile
check_final_floorplan`` **fails** on utilization alone: 56.5% of cells and
macros against 53% within 3 points (fifth closure layout 54.3%). The
cause is in the rounds' raise: it sets the bar as a design limit and raises
every driver over it by one size, whatever that driver's own limit, so the
fifth and sixth rounds raised 2,094 ``sg13g2_buf_8`` (2.4 pF at slow) to
``sg13g2_buf_16`` at 160 and 120 fF, beside the 999 ``sg13g2_buf_16`` and
1,115 ``sg13g2_buf_8`` that they added. A bar relative to each pin's own
limit would leave those buffers as they were; it has not been written or
run. The miss is listed in ``signoff/pending`` (``irx_own:floorplan``).

Verdict
-------

Adopted as rev135: the sign-off's only open item is the extraction's
split tie net, a ``tool:`` row with an own check standing in, against the
fifth closure layout's 8 electrical pins. The floorplan own check is open
on utilization. The 140 MHz round runs again on this layout
(``runs/eco-round-7.rst``).
