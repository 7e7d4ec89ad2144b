Trial of a fourth 135 MHz ECO round (not adopted)
=================================================

A fourth timing ECO round at the 135 MHz period on the fourth closure layout
(``runs/closure-rev135-4.rst``), for rev135's two open electrical misses:
the clock leaf ``clktree_core_0_0_0_3_2_4`` at 9 loads against 8, and 22
register outputs over 300 fF at slow. It was run by hand as a trial; the
``final.odb`` rule of ``flow/Makefile`` still ends at the third round, and
rev135 is still the fourth closure layout. The round's database is
``build/irx_top/eco4/final.odb`` (not committed, not signed off).

Commands, with the flow of commit ``70050c6``::

  make -f flow/Makefile extract IRX_BUILD=build/irx_top \
    IRX_EXTRACT_ODB=build/irx_top/eco3/final.odb \
    IRX_EXTRACT_DIR=build/irx_top/eco3_parasitics
  make -f flow/Makefile balance IRX_BUILD=build/irx_top \
    IRX_BALANCE_ODB=build/irx_top/eco3/final.odb \
    IRX_BALANCE_SPEF=build/irx_top/eco3_parasitics/slow_1p08V_125C.spef \
    IRX_BALANCE_OUT=build/irx_top/clock_changes4.tcl \
    IRX_BALANCE_SINKS_ONLY=1 IRX_BALANCE_FANOUT_REPAIR=1
  make -f flow/Makefile eco IRX_BUILD=build/irx_top \
    ECO_IN=build/irx_top/eco3/final.odb ECO_SPEF_DIR=build/irx_top/eco3_parasitics \
    ECO_OUT=build/irx_top/eco4 CORE_PERIOD=7.407 ECO_SETUP_MARGIN=0.3 \
    ECO_HOLD_MARGIN=0.1 ECO_BALANCE_CLOCK=0 ECO_LOCK_UNCHANGED=1 \
    ECO_CLOCK_SCRIPT=build/irx_top/clock_changes4.tcl ECO_MAX_WIRE_LENGTH=800 \
    ECO_FULL_ROUTE=1 ECO_KEEP_CLOCK_GUIDES=1 ECO_WEAK_SLEW=0.75 \
    ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_UPSIZE_CAP_LIMIT=0.2 \
    ECO_BUFFER_SLEW=0.75 ECO_DONT_USE=sg13g2_buf_1 NUM_CORES=6

The extraction took 1 minute, the balancing 1, the round 93 minutes on six
threads (beside the 140 MHz round 3 on eight), and 8 more for the seal ring
and fill.

Fanout repair
-------------

``IRX_BALANCE_FANOUT_REPAIR`` (new in ``flow/balance_clock.tcl``) lets each
leaf buffer of the ungated tree that drives more pins than the limit give
sinks to the nearest leaf under it, clocked within 0.25 ns of its own. Its
first version counted antenna diodes as loads and took leaves that drive
clock gates: it found four leaves at 9 and moved a clock gate's clock pin to
a buffer two levels up. Counting as the timer does (no diodes) and taking
only leaves that drive flip-flops and SRAMs alone, it found the one leaf
that the sign-off names, and moved ``pass_req[3]`` (184 um) to
``clktree_core_0_0_0_3_2_6``, which had 7 loads since the third round took
``req[0]`` from it; the leaf's output clocks 0.12 ns later than that of
``_3_2_4``.

Round
-----

The same steps as the third round, with the drivers over 200 fF raised
(1,040) and the clock and port nets routed along their old global routes
(``ECO_KEEP_CLOCK_GUIDES``, given back to 3,413 of the 3,415; the two that
the sink move changed keep their new ones). 1,087 cells changed before
routing; 371 added, 915 resized, 279 moved in all. Detailed routing ended
at 0 violations after 57 minutes, then three antenna rounds (33 nets and 67
diodes, 3 and 4, 0).

An earlier start of this round kept the clock and port nets' wires instead
(``ECO_KEEP_CLOCK_ROUTES``): the detailed router stopped on DRT-1231 at 105,
18 and then 78 pins (see ``runs/eco-round-3.rst``) and the run was stopped.

Measured on the trial layout
----------------------------

Not a sign-off figure: the sign-off was not run on this database, which
would have had to replace rev135's in ``build/irx_top``.

* ``check_clocks`` (``IRX_CHECK_ODB=build/irx_top/eco4/final.odb``): core_clk
  insertion 3.518 ns at slow against 3.5, skew 0.624 ns at slow and 0.603
  ns at fast against 0.6, mode func: failed. The fourth closure layout
  passes with 3.438 ns and 0.552 ns. The latest sink is
  ``u_port_a2_s2/rdata[19]``, as on the 140 MHz round 3, which routes the
  same way and comes out at 3.513 ns.
* Electrical on the flow's extraction (``make -f flow/Makefile extract``
  of the trial database, then ``report_check_types`` at slow in an OpenROAD
  session, script not kept): 4 pins over their capacitance limit, three of
  them ``sg13g2_dlygate4sd3_1`` hold cells of earlier rounds at 320 to 340
  fF (no stronger size, so the raise skips them) and one register output at
  610 fF against 600 fF; setup +0.234 ns and hold +0.201 ns at slow. The
  22 register outputs of the fourth closure layout are no longer over.

Verdict
-------

Not adopted: it would close the fanout miss and most of the capacitance
pins, but it opens rev135's clock insertion and skew, which the fourth
closure layout meets. Routing every net again moves the latest sink's clock
by 80 ps even along the old global routes. What is left for the next
round: buffer the hold cells over the bar (``ECO_CAP_ISOLATE``, written
after this trial, not run), and keep the clock nets' wires or their
coupling, which the detailed router's incremental mode does not allow on
this layout (DRT-1231).
