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
off again.

RESULTS
