Runs
====

Each row is one run of the flow. Slack is func mode at slow_1p08V_125C, with
placement wires and ideal clocks up to placement, and from the whole sign-off
run on the extracted layout for the routed row. The routed row's hold is the
worst over the corners.

.. list-table::
   :header-rows: 1

   * - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (mm2)
     - Record
   * - as of 19:20
     - placement
     - -7.084
     - -4,700
     - -0.716
     - not routed
     - not run
     - 1.19 (synthesis)
     - placement-trial-1
   * - as of 20:33
     - placement
     - -7.677
     - -4,432
     - -0.72
     - not routed
     - not run
     - 1.445
     - placement-trial-1
   * - as of 20:50
     - placement
     - -3.447
     - -615
     - -0.715
     - not routed
     - not run
     - 1.422
     - placement-trial-1
   * - as of 21:12
     - placement
     - -3.122
     - -442
     - -0.715
     - not routed
     - not run
     - 1.404
     - placement-trial-1
   * - ``4cff6c1``
     - placement
     - -2.655
     - -294.0
     - not measured
     - not routed
     - not run
     - 1.471
     - placement-4cff6c1
   * - ``4cff6c1``
     - placement with setup repair
     - -0.08
     - -0.08
     - not measured
     - not routed
     - not run
     - 1.471
     - placement-4cff6c1
   * - ``N_LANES`` = 2
     - placement
     - -2.94
     - -207.3
     - -0.712
     - not routed
     - not run
     - 1.319
     - placement-two-lanes
   * - ``N_LANES`` = 2
     - placement with setup repair
     - -0.07
     - -0.17
     - -0.712
     - not routed
     - not run
     - 1.319
     - placement-two-lanes
   * - ``2200306`` (flow ``3026a93``)
     - routed to GDS, whole sign-off
     - -3.210
     - -340.6
     - -0.233
     - 0
     - main rules: fill density only
     - 1.496
     - first-routed-rev135
   * - ``89dc90b`` (flow ``086c536``)
     - closure layout to GDS, layout, timing, function, power and IR checks
     - -2.160
     - -89.5
     - -0.128
     - 0
     - main rules: 522 NW.b1 at two strip edges
     - 1.499
     - closure-rev135
   * - ``5fa68a1`` (flow ``f02dc26``)
     - second closure layout to GDS after the ECO stage, whole sign-off in
       two runs
     - -0.600
     - -2.3
     - -0.050
     - 0
     - main rules: no marker
     - 1.549
     - closure-rev135-2
   * - ``5fa68a1`` (flow ``2a00f24``)
     - third closure layout: second ECO round on the second's extraction,
       whole sign-off
     - -0.290 (recovery; setup met)
     - -2.6 (recovery)
     - +0.023
     - 0
     - main rules: no marker
     - 1.565
     - closure-rev135-3
   * - ``5fa68a1``, rev140 (flow ``a175086``)
     - ECO round 1 at 7.143 ns on the third closure layout, whole sign-off
       with ``-D rev=rev140``
     - -0.023
     - -0.023
     - +0.046
     - 0
     - main rules: no marker
     - 1.572
     - eco-round-1
   * - ``5fa68a1`` (flow ``bcc204d``)
     - fourth closure layout: third ECO round on the second's extraction,
       whole sign-off
     - +0.372
     - 0
     - +0.033
     - 0
     - main rules: no marker
     - 1.586
     - closure-rev135-4
   * - ``5fa68a1``, rev140 (flow ``157b11a``)
     - ECO round 2 at 7.143 ns on the fourth closure layout, whole sign-off
       with ``-D rev=rev140``
     - +0.147
     - 0
     - +0.040
     - 0
     - main rules: no marker
     - 1.595
     - eco-round-2
   * - ``5fa68a1``, rev135 (flow ``70050c6``)
     - trial of a fourth 135 MHz ECO round on the fourth closure layout;
       not signed off, not adopted
     - +0.234 (flow's extraction)
     - 0
     - +0.201 (flow's extraction, slow)
     - 0
     - not run
     - not measured
     - trial-rev135-round4
   * - ``5fa68a1``, rev140 (flow ``70050c6``)
     - ECO round 3 at 7.143 ns on the fourth closure layout, clock nets
       along rev135's global routes, whole sign-off with ``-D rev=rev140``
     - +0.202
     - 0
     - +0.042
     - 0
     - main rules: no marker
     - 1.604
     - eco-round-3
   * - ``5fa68a1``, rev140 (flow ``d8c0cbb``)
     - ECO round 4 at 7.143 ns on the fourth closure layout (round 3 with
       the clock-diode drop and the hold-cell buffers), whole sign-off with
       ``-D rev=rev140``
     - +0.167
     - 0
     - +0.020
     - 0
     - main rules: no marker
     - 1.604
     - eco-round-4
   * - ``5fa68a1`` (flow ``1fe9bd4``)
     - fifth closure layout: fourth ECO round on the fourth's extraction,
       clock trunk at double width and spacing, whole sign-off
     - +0.364
     - 0
     - +0.035
     - 0
     - main rules: no marker
     - 1.606
     - closure-rev135-5
   * - ``5fa68a1``, rev140 (flow ``1861d2a``)
     - ECO round 5 at 7.143 ns on the fifth closure layout, whole sign-off
       with ``-D rev=rev140`` (SIGNOFF FAIL: clocks for a stale pending row
       alone, electrical open)
     - +0.020
     - 0
     - +0.042
     - 0
     - main rules: no marker
     - 1.615
     - eco-round-5
   * - ``5fa68a1``, rev135 (flow of this record's commit)
     - trial of a fifth 135 MHz ECO round on the fifth closure layout that
       routes only the 817 nets that it touches (38 cells): stopped in
       detailed routing (DRT-1231 at five attempts), not adopted
     - +0.364 (flow's extraction, start)
     - 0
     - +0.021 (flow's extraction, fast, start)
     - not routed
     - not run
     - not measured
     - trial-rev135-round5
   * - ``5fa68a1``, rev135 (flow of this record's commit)
     - trials of a fifth 135 MHz round that routes every net again, with
       lower bars, no weak buffers and SRAM-output buffers: 1 pin left on
       the flow's extraction at best, not signed off, not adopted
     - +0.447 (flow's extraction, third trial)
     - 0
     - +0.183 (flow's extraction, slow)
     - 0
     - not run
     - not measured
     - trial-rev135-round5-full
   * - ``5fa68a1``, rev140 (flow of this record's commit)
     - ECO round 6 at 7.143 ns on the fifth closure layout, whole sign-off
       with ``-D rev=rev140``: SIGNOFF PASS
     - +0.086
     - 0
     - +0.042
     - 0
     - main rules: no marker
     - 1.629
     - eco-round-6
   * - ``5fa68a1``, rev135 (flow of this record's commit)
     - sixth closure layout: fifth and sixth 135 MHz ECO rounds (raise bars
       160 and 120 fF, top-size bar 250 fF), whole sign-off: SIGNOFF OPEN on
       the parasitics ``tool:`` row alone; trials with kept global routes
       and a 120 fF bar from the fourth round not adopted
     - +0.288
     - 0
     - +0.039
     - 0
     - main rules: no marker
     - 1.735
     - closure-rev135-6
   * - ``5fa68a1``, rev140 (flow of this record's commit)
     - ECO round 7 at 7.143 ns on the sixth closure layout, untouched nets on
       rev135's global routes, whole sign-off with ``-D rev=rev140``:
       SIGNOFF OPEN on the parasitics ``tool:`` row alone
     - +0.048
     - 0
     - +0.036
     - 0
     - main rules: no marker
     - 1.751
     - eco-round-7
   * - ``5fa68a1``, rev135 (flow of this record's commit)
     - seventh closure layout: the sixth 135 MHz round again with the raise
       bar at 0.4 of each driver's own limit, a seventh round that moves
       one far clock sink of a gated tree to a nearer leaf, whole sign-off:
       SIGNOFF OPEN on the parasitics ``tool:`` row alone (two nets);
       utilization 55.3%
     - +0.294
     - 0
     - +0.042
     - 0
     - main rules: no marker
     - 1.668
     - closure-rev135-7
   * - ``5fa68a1``, rev140 (flow of this record's commit)
     - ECO round 8 at 7.143 ns on the seventh closure layout, raise bar
       relative to each driver's own limit, whole sign-off with ``-D
       rev=rev140``: SIGNOFF OPEN on the parasitics ``tool:`` row alone
     - +0.205
     - 0
     - +0.039
     - 0
     - main rules: no marker
     - 1.669
     - eco-round-8
   * - ``b66e1ea`` to ``afeab28`` (first clean build), rev135
     - ``make signoff`` on a clean clone, in four parts: seven 135 MHz ECO
       rounds, whole sign-off: SIGNOFF PASS
     - +0.415
     - 0
     - +0.044
     - 0
     - main rules: no marker
     - 1.667
     - clean-build-1
   * - ``afeab28`` (first clean build), rev140
     - the 140 MHz round on the clean rev135 layout, whole sign-off with
       ``-D rev=rev140``: SIGNOFF FAIL on one net's antenna ratio
     - +0.083
     - 0
     - +0.043
     - 0
     - main rules: no marker
     - 1.668
     - clean-build-1

Records of checks outside the flow's stages:

* ``extra-rules-1``: the kit's extra DRC rules and stricter antenna deck on
  the layouts of record and on the clean build's rev135 layout;
* ``pass-time-1``: the workload's pass timed at both revisions' periods,
  its sign-off bench figures and the run that shows the check failing.
