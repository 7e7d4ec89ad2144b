ECO round 8 of rev140, on the seventh closure layout
====================================================

The 140 MHz round on rev135's seventh closure layout
(``runs/closure-rev135-7.rst``), with round 7's settings
(``runs/eco-round-7.rst``) and one more: a driver over the raise bar of
160 fF is raised only when its load passes the same share of its own limit
in the slow Liberty as 160 fF is of a size-1 cell's 300 fF
(``ECO_UPSIZE_CAP_FRACTION=0.5333``), as in the sixth and seventh 135 MHz
rounds. These are the ``REV140_ECO`` settings of the top ``Makefile``,
which ``make signoff`` runs; eight threads. The round read the sign-off's
extraction of rev135 from ``build/signoff/p135/parasitics`` (``signoff run
signoff/irx_top.toml --only parasitics``, run on the same layout and
configuration as the whole rev135 sign-off run).

Before the round
----------------

On rev135's sign-off extraction at 7.143 ns in the flow's timer: setup
+0.029 ns at slow with no failing endpoint, hold +0.171 ns at slow and
+0.042 ns at fast; the flow's timer lists 24 pins over slew and
capacitance at slow, all of them output pads (``res_*`` and ``scan_out``)
with their 10 pF loads (not limits of the sign-off), and 20 over fanout,
which count the antenna diodes as loads.

What the round changed
----------------------

Before routing: 12 buffers beside weak gates, 2 SRAM outputs over 45 fF
buffered (largest 48.9 fF, ``u_sram_a0_s1`` ``A_DOUT[38]``), 3,037
drivers over 160 fF left as they were under 0.5333 of their own limit, 3
raised, setup repaired with a margin of 0.15 ns and hold with 0.1 ns (slow
+0.218 ns and hold +0.100 ns at fast on the timer's figures after them):
42 cells changed, 82 nets touched. Every wire was taken off and every net
routed globally; the antenna repair on the global routes, then 86,857 of
86,901 nets got their start global routes back (the 44 others have
changed cells or pins) and 139 diodes that the repair had put on them came
off again. Detailed routing ended at 0 violations in 44 minutes, two
antenna rounds after it at 0 antenna violations; 82 minutes in all beside
the rev135 sign-off, then the GDS (fill 420 s on three threads).

Cells against rev135 (``build/irx_top_rev140/eco_cells.tsv``): added 108
(70 antenna diodes, 34 ``sg13g2_buf_4``, 4 delay cells), resized 4,
moved 321.

The sign-off's extraction (``signoff run signoff/irx_top.toml -D
rev=rev140 --only parasitics --out build/signoff/p140``) gave the BIST tie
net in pieces as before, and ``net14377``, which the round routed again,
whole; the rev140 ``tool:`` row names the tie net alone.

Sign-off
--------

``signoff run signoff/irx_top.toml -D rev=rev140 --out
build/signoff/irx_top-rev140 --record -j 12`` (64 minutes, beside the own
checks and the hand-off views), which wrote the rev140 rows of
``runs/signoff.csv``, after the ``--only parasitics`` run above and the
``tool:`` row written from it. Verdict: **SIGNOFF OPEN irx_top-rev140**,
29 passed, open: parasitics; not applicable: rebuilt, levels, faults,
record.

* slack: setup +0.205 ns at slow (``g_corr[1].u_correlator`` ``phase[0]``
  to ``pair_q[0][8]``), hold +0.039 ns at fast (SRAM ``A_DIN[1]`` of
  ``u_sram_a1_s0``), recovery +2.140 ns at slow, removal +0.375 ns at fast;
* electrical: no pin over slew, capacitance or fanout at any corner in
  either mode; clocks: worst clock pin 130.78 ps at typ;
* frozen: logic, ports, pins, outline, clock tree, TopMetal1 and TopMetal2
  unchanged; goals: period 7.143 ns, 0 cells removed, 0.32% of cells
  changed (at most 4%), die 10,086,976 um2;
* parasitics: open, ``u_sram_a0_s0/_3__17_tie`` in pieces, as on rev135
  (``tool:`` row; own check ``net_connect_rev140`` passes);
* power 74.22 mW on the workload at 7.143 ns, typ; IR drop 0.590% on VDD
  and 0.515% on VSS; LVS clean (307,886 instances, 86,995 nets); no DRC
  marker of the main deck; every other check passed.

Own checks (``tests/own_checks.sh``, about 40 minutes at low priority
beside the sign-off): every one of the 16 passed. ``check_eco_cells`` 433
of 90,469 standard cells changed (0.48%: 108 added, 4 resized, 321
moved); ``check_eco_fixed`` 16 SRAMs, 368 pads, 3,413 clock cells, the
3,415 clock nets' pins and 146,562 supply shapes unchanged;
``check_clocks`` on this layout: ``core_clk`` insertion 3.073 ns and skew
0.405 ns at slow, 0.388 ns at typ, 0.409 ns at fast.

``make handoff REV=rev140`` built every view (the tie net listed as the
revision's split net). The hand-off session's own report of the worst
internal setup slack at slow is -0.027 ns (rev135: +0.152 ns), about
0.23 ns under the sign-off's +0.205 ns, as on rev135 (0.14 ns); the
difference between the two timings was not traced, and the views time
the ports only.

Later note (2026-12-28): the difference was traced to the libraries. The
hand-off sessions read the kit's standard-cell Liberty (revision 0.1.4),
while the flow and the sign-off time with the ORFS platform's copy
(revision 0.1.3). A session on this layout with the platform's Liberty and
the sign-off SPEF gave +0.2048 ns of setup at slow, against -0.0275 ns
with the kit's. The hand-off rules now read the platform's standard-cell
and SRAM Liberty; the views built again with ``make handoff REV=rev140``
report flat worst slack +0.205 ns (setup, slow) and +0.039 ns (hold,
fast), equal to the sign-off's, and rev135's +0.293 and +0.042 ns.
