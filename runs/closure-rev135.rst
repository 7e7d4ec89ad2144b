Closure layout, rev135
======================

This run rebuilds the 135 MHz revision from synthesis with the fixes for the
misses of the first routed layout, and signs the result off. The layout was
made with eight threads by ``make -f flow/Makefile route`` and ``final`` on
the RTL of commit ``89dc90b`` (duplicate registers removed, the pass
sequencer's requests registered as before) and the flow of commit
``086c536``, then ``make -f flow/Makefile gds``. Two sign-off runs with the
configuration of commit ``c4ba164`` cover it: ``build/signoff/base135`` ran
every layout and timing check, and ``build/signoff/base135b`` the lock,
design, bench, coverage, gatesim, power, IR and goal checks. The mutants
check ran in CI on a clean clone of commit ``66c9e36``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1.4 min
     - 12,213 flip-flops, 1.062 mm2 of cells without synthesis buffers
   * - outline, floorplan
     - 0.3 min
     - core 2,388.96 um, die 3,176 um (the plan's outline)
   * - placement
     - 6 min
     - utilization 49.2% placed, against 50.3% for cells grown by 1.08
   * - setup repair on the placement
     - 3 min
     - func WNS -3.23 ns before, +0.02 ns after (ideal clocks)
   * - reset tree, clock trees, balancing, repair
     - 18 min
     - 421 reset buffers to 1,994 pins, 2,565 clock buffers, 964 downsized;
       WNS -0.16 ns before repair, +0.17 ns after, hold +0.05 ns
   * - global routing with setup and hold repair
     - 18 min
     - no overflow, 9.56 m of wire; WNS +0.297 ns at the 0.3 ns margin,
       hold -0.041 ns on one scan pin
   * - detailed routing, antenna repair, fill cells
     - 44 min
     - 0 violations after three rounds (35,704 in the first iteration),
       312 antenna diodes
   * - final database, GDS, seal ring, own fill
     - 10 min
     - ``build/irx_top/final.gds``, 246 MB

Fixes and what the run showed
-----------------------------

Strip gap. The two middle strips of each group now stand 1.89 um apart. The
main DRC deck finds no M2.b marker, against 5,162 on the first layout, and
no NW.b1 marker between two strips. It does find 522 NW.b1 markers above
strips a1_s0 and a1_s3, where the first row's flipped N-well comes 1.57 to
1.79 um from the SRAM's N-well. The pin-edge alignment leaves those strip
edges between row lines, and the rows were cut only under the strips. The
flow now cuts the rows 2.5 um clear of every strip edge, and
``check_floorplan`` fails any row that comes closer (commit ``25787b8``);
this layout was placed before that change, so its DRC row stays open.

Ports. The 52 signal ports lie on the Metal5 of their pads' ``pad`` pins.
The routing check's top_layer item passes, and LVS passed on the first
layout with the ports moved the same way.

Reset. The core reset now leaves its synchroniser through an even tree of
421 ``sg13g2_buf_4``. No recovery or removal path fails, against -0.351 ns.

RTL. With the duplicate registers removed, the rtl check proves every
register of the final netlist equal to the RTL (7 of 7 items, 23 of 41,083
compare points on random cycles).

Fill. The project's fill script gives no density marker: AFil.g, GFil.g,
M2.j and the 800 um windows all pass.

Repair and clocks. The estimates at placement and global routing still
miss the routed layout by far, so the slack, electrical and clock misses
are not yet closed:

.. list-table:: Sign-off on the routed layout (build/signoff/base135)
   :header-rows: 1

   * - Figure
     - First layout
     - This layout
   * - setup, func, slow
     - -3.210 ns, 558 endpoints
     - -2.160 ns, 217 endpoints (port read data to the integrator)
   * - hold, worst corner
     - -0.233 ns at fast
     - -0.128 ns at fast, 49 endpoints
   * - recovery
     - -0.351 ns
     - met
   * - slew / capacitance over the limit, slow
     - 2,789 / 1,079
     - 1,300 / 642 (port read data nets up to 596 fF)
   * - core_clk skew, slow (``check_clocks``)
     - 0.829 ns
     - 1.023 ns, and 355 clock pins slower than 150 ps at typ
   * - DRC (main rules)
     - fill density, M2.b and NW.b1 inside the strips
     - 522 NW.b1 at two strip edges
   * - utilization (``check_final_floorplan``)
     - 55.1%, core 2,328.48 um
     - 52.4%, core 2,388.96 um

The port read data nets run from the channels to the integrator in the band.
Their routed wires carry up to 596 fF where the placement estimate that
repair worked on carried about half, and timing repair after the trees had
also removed design-rule buffers, which left 183 nets with fanouts up to 30.
The tree was balanced on Metal4 estimates by downsizing buffers as far as
``sg13g2_buf_1``, which made the leaves' delay depend on the wire far more
than the estimate allowed, and slowed their edges past 150 ps at typ.

Timing ECO
----------

The ECO stage (``make -f flow/Makefile final`` now runs it after the flow's
own final database) repairs the routed layout on its own extraction, raises
every clock buffer to at least ``sg13g2_buf_4`` and balances the tree on the
extracted arrivals. Its run on this layout is recorded below.

The stage ran on this layout with its own OpenRCX extraction, the slow and
fast views scaled as the sign-off's (``make -f flow/Makefile extract`` and
``eco`` with ``CORE_PERIOD=7.407 ECO_SETUP_MARGIN=0.3 ECO_BALANCE_CLOCK=1``).
Four attempts were made; none reached a GDS.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - balancing with every size down to ``sg13g2_buf_1``
     - the balancing read one arrival over both corners and the antenna
       diodes on the tree as sinks, so it chased the fast corner; stopped
   * - balancing on slow-corner arrivals, register and SRAM pins only
     - the downsizing pass had not ended after 20 minutes on the 2,600 tree
       buffers; stopped. The same script narrowed a trial layout's arrivals
       from 0.95 to 0.49 ns at slow on its extraction, before routing again
   * - weak tree buffers raised to ``sg13g2_buf_4``, unchanged cells locked
     - repair done (below), then the legalizer could not place the raised
       buffers and new hold buffers among locked cells (DPL-0033)
   * - the same with unchanged cells free to move
     - 2,787 cells changed (647 added, 1,890 moved, 250 resized), 4,682
       nets routed again with 0 violations in 13 minutes; the antenna round
       then found 209 nets, added 738 diodes, and the router refused its
       guides as congested (DRT-0352)

The repair's own figures, with the changed nets on placement estimates and
the rest on the extraction:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Before
     - After repair
   * - setup WNS, TNS, failing endpoints
     - -2.160 ns, -89.5 ns, 217
     - -0.734 ns, -1.6 ns, 3
   * - hold WNS at fast, failing endpoints
     - -0.347 ns, 91
     - +0.051 ns, 0
   * - slew / capacitance / fanout violations
     - 1,324 / 668 / 183
     - 53 / 292 / 1

Most capacitance violations left after repair are register outputs at
0.39 to 0.40 pF against 0.3 pF, on nets whose new buffers the estimate puts
closer than the router will, and the 16 output pads' board load, which
[[timing.macro_pin]] covers.

A fifth attempt ran the same stage without its antenna round
(``ECO_ANTENNA_ROUNDS=0``, 12 threads, ``build/irx_top_eco2``). It routed
the 4,682 touched nets with 0 violations and wrote its database in 14
minutes. A sign-off run of the timing, electrical, clock, parasitics and
antenna checks on it (``build/signoff/eco2``, scratch configuration) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure layout
     - After the fifth ECO attempt
   * - setup, func, slow
     - -2.160 ns, 217 endpoints
     - -0.870 ns, 20 endpoints (port read data to the integrator)
   * - hold, fast
     - -0.128 ns, 49 endpoints
     - -0.048 ns, 6 endpoints
   * - recovery, slow
     - met
     - -0.067 ns, 2 endpoints (core reset to two port registers)
   * - slew / capacitance over the limit, slow
     - 1,300 / 642
     - 415 / 423
   * - clock pins slower than 150 ps at typ
     - 355
     - 8
   * - antenna
     - 0 nets
     - 209 nets (no antenna round)

That database is not delivered: it breaks the antenna rule on 209 nets, and
its GDS, DRC and LVS were not run. A second round on its own extraction,
with an antenna repair that keeps the global routes free of congestion, is
the next step.

Not run or not closed
---------------------

* The whole sign-off in one run: the layout and timing checks, and the
  function, power and IR checks, ran in two runs on the same layout, and the
  mutants check ran in CI (28 of 30, 20 of 20).
* The kit's extra DRC rules and its stricter antenna deck.
* ``make signoff`` from a clean checkout: this layout was built stage by
  stage with the same make targets, and the flow has changed since (rows cut
  clear of the strips, clock buffers kept at ``sg13g2_buf_4`` or stronger,
  timing repair keeping its buffers, the ECO stage after the flow's final
  database). None of those changes has been through a layout yet.
* The 140 MHz revision: its ECO rounds start from a closed rev135 database.

Own checks on this layout: the scan shift of the final netlist passes (six
chains) and fails on its broken chain, ``check_clocks`` fails on the skew
above and fails on its slow-leaf case as it must, and
``check_final_floorplan`` passes the square core and utilization but fails
the 12 rows within 2.5 um of a strip edge.

Figures of the sign-off runs: 69,873 synthesized cells, 1.499 mm2 of
standard cells, die 3,176 um (10,086,976 um2, the outline goal), 7.89 m of
wire, power 76.2 mW on the workload at typ, static drop 0.55% on VDD and
0.64% on VSS from the real supply pads, gatesim 24 of 24 on the synthesized
and final netlists, LVS clean (23 of 23), equiv, rtl, structure, crossings,
placement, macros, grid, antenna, corners, sdc, constrained and exceptions
pass.
