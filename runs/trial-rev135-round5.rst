Trial of a fifth 135 MHz ECO round that routes only what it touches (stopped)
==============================================================================

A touch-up round on the fifth closure layout (``runs/closure-rev135-5.rst``)
for rev135's one open class, the electrical pins that its sign-off names:
``fanout15700`` (an ``sg13g2_buf_2``, 678 fF against 600 fF, 2.572 ns of
slew at four port-cell inputs), ``pass_wdata[289]`` (``sg13g2_sdfrbpq_2``,
643 fF), ``u_port_a1_s2`` ``rdata[14]`` (``sg13g2_sdfrbpq_1``, 340 fF
against 300 fF) and ``u_sram_a0_s1`` ``A_DOUT[23]`` (70 fF against 60 fF).
Each earlier round routed every net again, and nets under its bar on the
previous extraction came out over the limit on the new routes (22 pins in
the fourth closure layout, 4 in the fifth). This trial keeps every wire
that the round does not touch, so that no net judged on the extraction
changes, and fixes only the pins over the library's limits. It ran by hand
into a scratch folder and was stopped; the ``final.odb`` rule of
``flow/Makefile`` still ends at the fourth round, and rev135 is still the
fifth closure layout.

Commands, with ``flow/eco.tcl`` of commit ``1861d2a`` and
``flow/eco_repair.tcl`` with ``ECO_CAP_ISOLATE_MACRO`` (new in this record's
commit, off by default: an SRAM output over its limit gets an
``sg13g2_buf_4`` at the pin)::

  make -f flow/Makefile extract NUM_CORES=4 \
    IRX_EXTRACT_ODB=build/irx_top/eco4/final.odb \
    IRX_EXTRACT_DIR=build/irx_top/eco4_parasitics
  make -f flow/Makefile eco NUM_CORES=6 ECO_IN=build/irx_top/eco4/final.odb \
    ECO_SPEF_DIR=build/irx_top/eco4_parasitics ECO_OUT=build/trial135r5 \
    CORE_PERIOD=7.407 ECO_FULL_ROUTE=0 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 \
    ECO_BALANCE_CLOCK=0 ECO_LOCK_UNCHANGED=1 ECO_MAX_WIRE_LENGTH=0 \
    ECO_SLEW_MARGIN=0 ECO_CAP_MARGIN=0 ECO_UPSIZE_OVER_CAP=1 \
    ECO_UPSIZE_CAP_LIMIT=0 ECO_DONT_USE=sg13g2_buf_1 ECO_CAP_ISOLATE=1 \
    ECO_CAP_ISOLATE_TOP=0.45 ECO_CAP_ISOLATE_MACRO=1

The extraction took 3 minutes.

What the round changed
----------------------

On the flow's extraction of the fifth closure layout at 7.407 ns: setup
+0.364 ns at slow, hold +0.021 ns at fast, no failing endpoint, so the
timing repairs with no margin changed nothing. The raise on the extraction
took the four named pins (4 changes): ``fanout15700`` to ``sg13g2_buf_4``,
``rdata[14]``'s register to ``sg13g2_sdfrbpq_2``, an ``sg13g2_buf_8`` beside
``pass_wdata[289]``'s register and an ``sg13g2_buf_4`` at ``A_DOUT[23]``.
``repair_design`` added 34 ``sg13g2_buf_2`` on nets that the flow's
constraints put over a fanout of 8 (35 before, 7 left, all of them clock
nets held dont_touch); the sign-off finds no fanout miss on this layout. The
difference is the antenna diodes: the flow's timer counts a diode's pin as
a load, the sign-off does not (read on this layout with the OpenROAD Python
API: ``wire15659`` drives 15 pins, 11 of them diodes; ``fanout13792`` 12, 7
of them diodes). Those 34 buffers serve no limit. 38 cells
changed, 817 nets lost their wires (the touched nets and every other net of
a cell on them), the incremental global route and the antenna repair on it
(6 violations, 21 diodes) ran through in 15 seconds.

Detailed routing
----------------

With wires on the untouched nets, the detailed router works in its
incremental mode. In this run it assigned tracks for the whole layout
(255,760 vertical and 385,991 horizontal wires, as in a full route), and its
first iteration ended at 125,234 and then 179,254 violations, against 29,962
in the full route of the fourth round (``build/irx_top/eco4``). It stopped
on DRT-1231 five times, and ``route_in_detail`` took the wires off the named
instances' nets each time:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pins without an access point
     - Nets freed
     - Ended at
   * - 1
     - ``u_port_a3_s1`` ``rdata[0]`` register, ``SCD``
     - 6
     - 516 s
   * - 2
     - ``fanout14678/X``, ``fanout5873/X`` (two of the new fanout buffers'
       drivers)
     - 4
     - 956 s
   * - 3
     - ``fanout5806/X``
     - 2
     - 1,534 s
   * - 4
     - ``u_port_a1_s0/_201_/Y``
     - 3
     - 2,147 s
   * - 5
     - (stopped by hand in the first iteration, at 207,205 violations at
       60% of it)
     - none
     - about 2,250 s

Verdict
-------

Stopped after 38 minutes and not adopted: each attempt names a new pin, an
attempt takes about 10 minutes, and the violation count of the first
iteration grows with each attempt instead of falling. Together with the
trials recorded in ``runs/closure-rev135-4.rst`` (516 cells changed, five
stops) and ``runs/eco-round-3.rst`` (six stops of each of two rounds), this
is the third layout on which the detailed router's incremental mode did not
finish; with 38 changed cells it stops as it did with 516. The round that
routes every net again stays the way that rev135's rounds are made, and the
electrical pins stay open in ``signoff/pending`` with the fifth closure
layout's figures.

Not run: the GDS, the extraction and the sign-off of this trial; no
database of it is kept.
