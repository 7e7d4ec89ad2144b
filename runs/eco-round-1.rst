ECO round 1 of rev140
=====================

The first timing ECO round that raises the 135 MHz revision to 140 MHz
(``core_clk`` at 7.143 ns). It starts from the third closure layout of rev135
(``runs/closure-rev135-3.rst``, ``build/irx_top/final.odb``) and the
parasitics of that layout's sign-off extraction
(``build/signoff/r3_timing/parasitics``, a sign-off run of the same layout
and configuration as the whole run). Command, with the flow of commit
``a175086``, eight threads::

  make -f flow/Makefile eco CORE_PERIOD=7.143 \
    ECO_SPEF_DIR=build/signoff/r3_timing/parasitics ECO_FULL_ROUTE=1 \
    ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.1 ECO_WEAK_SLEW=0.75 \
    ECO_BUFFER_SLEW=0.75 ECO_DONT_USE=sg13g2_buf_1

which is the round of ``make signoff`` with the sign-off run's parasitics
named. The round resizes, buffers and moves standard cells only; the SRAMs,
pads, grid and the clock trees are held (clock buffers and nets dont_touch),
and every signal net is routed again below TopMetal1.

Failing paths before
--------------------

On the extraction at 7.143 ns, flow mode, slow corner: setup WNS -0.554 ns,
TNS -12.123 ns, 44 failing endpoints. The worst are the core reset's
recovery checks (-0.55 ns into the sequencer's ``pass_we`` and ``pass_req``
and the integrator's ``g_antenna[2].addr``, through the reset tree's
``sg13g2_buf_1`` fanout buffers), then the ports' ``sram_wdata[27]`` and
``sram_wdata[29]`` (-0.25 to -0.15 ns), ``u_phase/u_fit/fine_acc_sum[14]``
(-0.08 ns) and the sequencer's ``lane_word`` (-0.02 ns). Hold at fast -0.050
ns on 5 endpoints. 82 slew and 119 capacitance violations at slow in the
flow's count, 24 of each on the pads.

What was changed
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
   * - repair_design (repeaters on nets over 800 um not set; ``sg13g2_buf_1``
       not used)
     - part of the added buffers below
   * - a buffer beside each gate of no stronger size over 0.75 ns of slew
     - 38 ``sg13g2_buf_4``
   * - drivers over their capacitance limit raised a size
     - 83
   * - ``sg13g2_buf_1`` and ``sg13g2_buf_2`` over 0.75 ns of slew raised to
       ``sg13g2_buf_4``
     - 314
   * - repair_timing for setup (margin 0.1 ns), then hold (margin 0.1 ns)
     - the rest

Cells of the round (``build/irx_top_rev140/eco_cells.tsv``): added 33
``sg13g2_buf_2``, 40 ``sg13g2_buf_4``, 113 ``sg13g2_dlygate4sd3_1`` and 278
antenna diodes; resized 313 to ``sg13g2_buf_4``, 77 to ``sg13g2_sdfrbpq_2``,
5 to ``sg13g2_buf_2``, 1 to ``sg13g2_a21oi_2``, 1 to ``sg13g2_nand2_2``;
moved 526 (84 of them antenna diodes); removed none. 583 cells were changed
before routing (1,352 nets touched).

Routing: every net globally in 3.8 minutes, antennas on the global routes
(323, 8, 2, then 0 nets; 263 jumpers, 211 diodes), detailed routing to 0
violations in 32 minutes, then 38 nets (63 diodes), 3 nets (4 diodes) and 0
after detailed routing. The round took 57 minutes, then 7 for the seal ring
and fill.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Before (extraction)
     - After repair (changed nets estimated)
   * - setup WNS, TNS, failing endpoints
     - -0.554 ns, -12.123 ns, 44
     - +0.143 ns, 0, 0
   * - hold WNS at fast, failing endpoints
     - -0.050 ns, 5
     - +0.100 ns, 0
   * - slew / capacitance violations (flow's count, 24 pads each)
     - 82 / 119
     - 24 / 27

The round's last measurement, after routing, reads the old extraction on
every net that it did not change, although every net was routed again; it is
not a sign-off figure (the same measurement read -0.450 ns of hold on the
third closure layout, whose sign-off found hold met).

Checks of the round
-------------------

``check_eco_cells`` (against ``build/irx_top/final.odb``, limit 4%):
passed; the round's cells file counts 464 added (278 of them antenna
diodes), 397 resized and 526 moved, 1,387 of about 87,000 placed cells,
1.6%. ``check_eco_fixed``: failed with 19 differences, 18 clock tree buffers
moved by up to 7.56 um (one row or a few sites; held dont_touch, which does
not hold a cell's place, they moved when the antenna diodes were legalized)
and one antenna diode on the clock net ``clktree_core_1_1_0_1_net``. The
round now locks the tree's buffers from the start to the end (commit
``2591407``); that has not been run, and nothing yet keeps a diode off a
clock net. ``check_clocks`` on this layout: insertion 3.377 ns, skew 0.411
ns at slow (0.453 typ, 0.486 fast), passed in both modes.

Sign-off
--------

``signoff run signoff/irx_top.toml -D rev=rev140 -j 11 --record``
(``build/signoff/irx_top-rev140``, configuration of commit ``d32311a``),
with the pending list that held rows for
rev135 only, so that every miss of this run failed it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.023 ns at slow_1p08V_125C in func, one endpoint
       (``u_port_a0_s1/pass_owns`` to ``u_port_a0_s1/sram_ren``); hold,
       recovery and removal met
   * - electrical
     - 6 pins over slew, 44 over capacitance at slow (12 at typ, 4 at fast);
       worst ``u_sequencer/pass_wdata[302]`` at 411 fF on an
       ``sg13g2_sdfrbpq_1``
   * - clocks
     - one clock pin at 177 ps at typ (``g_antenna[0].req[0]``, the leaf
       wire that rev135 has too)
   * - frozen
     - clock_tree: the 18 moved buffers; the other six items passed
   * - every other check
     - passed: lock, design, bench, coverage, mutants, gatesim (24 of 24),
       size, equiv, rtl, structure, crossings, placement, macros, grid,
       routing (0 violations, nothing above Metal5), antenna, power (74.1 mW
       on the workload at 7.143 ns, typ), ir (0.59% on VDD, 0.52% on VSS),
       drc (591 rules and density), lvs (310,093 instances, 85,040 nets,
       clean), corners, parasitics, sdc, constrained, exceptions, goals
       (period 7.143 ns, 0 cells removed, 1.46% of cells changed in the
       frozen check's count, 14,392 pass cycles at the bench's 7.407 ns, die
       10,086,976 um2)

Verdict: **SIGNOFF FAIL** (26 passed; failed frozen, slack, clocks,
electrical; not applicable rebuilt, levels, faults, record, whose 15 figures
went into ``runs/signoff.csv``). The four failed checks now have rows in
``signoff/pending``, written after the run, so the next run of this layout
would end OPEN. The run took 56 minutes on eleven cores.

Equivalence: the sign-off's equiv check passed on this round's netlist.

Next round
----------

A second round on this layout's own extraction would raise the 44 drivers
over their capacitance limit and repair the one setup endpoint; the clock
buffers that moved can only be put back by running round 1 again with the
lock. Neither was run.
