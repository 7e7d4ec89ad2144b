ECO round 7 of rev140, on the sixth closure layout
==================================================

The 140 MHz round on rev135's sixth closure layout
(``runs/closure-rev135-6.rst``), with round 6's settings
(``runs/eco-round-6.rst``) and one more: every net whose cells and pins
the round leaves unchanged gets its global route of rev135 back before
detailed routing (``ECO_KEEP_SIGNAL_GUIDES=1``; the clock and port nets
had that already). These are the ``REV140_ECO`` settings of the top
``Makefile``, which ``make signoff`` runs; eight threads. The round read
the sign-off's extraction of rev135 from ``build/signoff/p135/parasitics``
(``signoff run signoff/irx_top.toml --only parasitics``), whose three SPEF
files are the same, the date line aside, as those of the whole rev135
sign-off run in ``build/signoff/irx_top-rev135/parasitics``, which
``make signoff`` gives the round (compared with ``cmp``).

Before the round
----------------

On rev135's sign-off extraction at 7.143 ns in the flow's timer: setup
+0.024 ns at slow with no failing endpoint, hold +0.162 ns at slow and
+0.039 ns at fast; the flow's timer lists 24 pins over slew and
capacitance at slow, all of them output pads (``res_*`` and
``scan_out``) with their 10 pF loads (not limits of the sign-off), and 36
over fanout, which count the
antenna diodes as loads.

What the round changed
----------------------

Before routing: 31 buffers beside weak gates, 11 SRAM outputs over 45 fF
buffered (largest 53.5 fF, ``u_sram_a1_s3`` ``A_DOUT[7]``), 657 drivers
over 160 fF raised on the extraction, setup repaired with a margin of 0.15
ns and hold with 0.1 ns (slow +0.111 ns and hold +0.101 ns at fast on the
timer's figures after them): 647 cells changed, 1,267 nets touched. Every
wire was taken off and every net routed globally; the antenna repair on
the global routes, then 86,569 of 87,576 nets got their start global
routes back (the 1,007 others have changed cells or pins) and 79 diodes
that the repair had put on them came off again. Detailed routing ended at
0 violations in 54 minutes, two antenna rounds after it at 0 antenna
violations; 96 minutes in all, then the GDS.

Cells against rev135 (``build/irx_top_rev140/eco_cells.tsv``): added 329
(107 ``sg13g2_buf_8``, 76 ``sg13g2_buf_4``, 72 antenna diodes, 67
``sg13g2_buf_16`` and others), resized 390 (381 to ``sg13g2_buf_16``),
moved 286.

Sign-off
--------

``signoff run signoff/irx_top.toml -D rev=rev140 --out
build/signoff/irx_top-rev140 --record -j 14`` (55 minutes, beside the own
checks), which wrote the rev140 rows of ``runs/signoff.csv``, after a
``--only parasitics`` run (``build/signoff/p140``) had found the split tie
net and its ``tool:`` row was written. Verdict: **SIGNOFF OPEN
irx_top-rev140**, 29 passed, open: parasitics; not applicable: rebuilt,
levels, faults, record.

* slack: setup +0.048 ns at slow (``u_detector`` ``scan_bins[12]`` to
  ``u_sequencer`` ``pass_addr[20]``), hold +0.036 ns at fast (SRAM
  ``A_DIN[1]`` of ``u_sram_a1_s0``), recovery +2.318 ns;
* electrical: no pin over slew, capacitance or fanout at any corner in
  either mode; clocks: worst clock pin 136.03 ps at typ;
* frozen: logic, ports, pins, outline, clock tree, TopMetal1 and TopMetal2
  unchanged; goals: period 7.143 ns, 0 cells removed, 1.35% of cells
  changed (at most 4%), die 10,086,976 um2;
* parasitics: open, ``u_sram_a0_s0/_3__17_tie`` in pieces, as on rev135
  (``tool:`` row; own check ``net_connect_rev140`` passes);
* power 74.56 mW on the workload at 7.143 ns, typ; IR drop 0.592% on VDD
  and 0.516% on VSS; LVS clean (303,450 instances, 87,889 nets); no DRC
  marker of the main deck; every other check passed.

Own checks (``tests/own_checks.sh``, 39 minutes at low priority beside
the sign-off): ``check_eco_cells`` 1,005 of 91,108 standard cells changed
(1.10%); ``check_eco_fixed`` 16 SRAMs, 368 pads, 3,413 clock cells, the
3,415 clock nets' pins and 146,562 supply shapes unchanged;
``check_clocks`` on this layout: ``core_clk`` insertion 3.103 ns and skew
0.428 ns at slow, 0.441 ns at fast. Every own check passed except the
floorplan check of rev135 (open, utilization).
