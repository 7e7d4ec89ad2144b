Trials of a fifth 135 MHz ECO round that routes every net again (not adopted)
==============================================================================

Three runs of a fifth 135 MHz round on the fifth closure layout
(``runs/closure-rev135-5.rst``), each routing every net again as rounds 1
to 4 do, with settings aimed at the causes of that layout's electrical
pins: a new ``sg13g2_buf_2`` of the fanout repair on the die-wide
port-select net (``fanout15700``, 678 fF against 600 fF), two register
outputs and an SRAM output on nets that were under the bars on the
previous extraction and came out longer on the new route. Both ran by hand
into scratch folders (``build/trial135r5b``, ``build/trial135r5c``,
``build/trial135r5d``), six or five threads, beside other runs; neither is in the ``final.odb`` rule of
``flow/Makefile``, and rev135 is still the fifth closure layout. They come
after the touch-up round of ``runs/trial-rev135-round5.rst``.

Settings: the fourth round's (``flow/Makefile``), on the fourth round's
database and the flow's extraction of it (``make -f flow/Makefile extract``,
3 minutes), without a clock script, and changed as follows, each for the
cause named:

.. list-table::
   :header-rows: 1

   * - Setting
     - Fourth round
     - These trials
     - For
   * - ``ECO_DONT_USE``
     - ``sg13g2_buf_1``
     - ``sg13g2_buf_1 sg13g2_buf_2``
     - the weak fanout buffer on a long net
   * - ``ECO_UPSIZE_CAP_LIMIT``
     - 0.2 pF
     - 0.16 pF
     - nets that grow on the new route
   * - ``ECO_CAP_ISOLATE_TOP``
     - 0.45 pF
     - 0.36 pF
     - top-size register outputs that grow
   * - ``ECO_CAP_ISOLATE_MACRO``, ``ECO_CAP_ISOLATE_MACRO_BAR``
     - not set
     - 1, 0.045 pF
     - SRAM outputs (60 fF limit on ``A_DOUT``)
   * - ``ECO_NO_DELAY_BUFFERS``
     - not set
     - second and third trials
     - see the first trial

First trial (``trial135r5b``)
-----------------------------

A first start stopped at once on a line of the new SRAM-output pass that
read ``report_net``'s text from its return value (it prints); the pass now
reads it through ``sta::redirect_string_begin``, and the start's error was
the pass's own failure on an unread report. The second start ran through
in 75 minutes: 1,209 cells changed before routing, 39 SRAM outputs
buffered (the largest 67.8 fF, ``u_sram_a0_s1`` ``A_DOUT[23]``), 1,325
drivers raised. With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of use the
fanout repair took the hold delay cell ``sg13g2_dlygate4sd3_1`` as its
buffer (75 added). On the flow's extraction of the trial (timer at slow, an
OpenROAD session with the flow's constraints, script not kept) those delay
cells drive up to 460 fF against 300 fF, with 2.8 to 2.9 ns of slew at
their loads (``fanout15952`` on ``int_addr[33]``, ``fanout15963`` and
``fanout15964``). Not adopted; ``flow/eco.tcl`` now takes the delay cells
out of use until the hold repair (``ECO_NO_DELAY_BUFFERS``).

Second trial (``trial135r5c``)
------------------------------

The same with ``ECO_NO_DELAY_BUFFERS=1``: 1,202 cells changed before
routing (97 ``sg13g2_buf_4``, 112 ``sg13g2_buf_8`` and 86
``sg13g2_buf_16`` added, 41 hold delay cells, 560 drivers raised to
``sg13g2_buf_16`` and 235 to ``sg13g2_sdfrbpq_2``), detailed routing to 0
violations in 41 minutes, two antenna rounds, 71 minutes in all; 565 added
(229 diodes), 866 resized, 337 moved.

On the flow's extraction at slow (not a sign-off figure; the sign-off was
not run on it, which would have had to replace rev135's database in
``build/irx_top``): setup +0.273 ns, hold +0.179 ns, and of the signal pins
of the fifth closure layout's sign-off list none left, but one register
output over its limit, ``u_port_a1_s2`` ``rdata[50]`` (``sg13g2_sdfrbpq_2``,
690 fF against 600 fF), and one slew pin beside it (``wire8968/A``, 2.58 ns
against 2.51 ns). The first trial's route had put the same output at 630 fF;
on the fourth round's extraction it was under the 360 fF bar, so the new
route nearly doubled it.

Third trial (``trial135r5d``)
-----------------------------

The second trial's settings with the bar for top-size drivers at 250 fF
(``ECO_CAP_ISOLATE_TOP=0.25``; ``rdata[50]`` had 288 fF on the fourth
round's sign-off extraction) and ``ECO_CLOCK_DIODE_ROUTES=3``, five threads:
2,038 cells changed before routing (749 ``sg13g2_buf_8`` and 274
``sg13g2_buf_16`` added), detailed routing in 45 minutes, two antenna
rounds, 78 minutes in all, then the GDS.

On the flow's extraction at slow: setup +0.447 ns, hold +0.183 ns, and one
pin over its limit, the register output ``u_port_a1_s2`` ``rdata[16]``
(``sg13g2_sdfrbpq_1``, 320 fF against 300 fF), whose net had 124 fF on the
fourth round's sign-off extraction, under the 160 fF bar: the new route
made it 2.6 times as long.

The sign-off was run on this trial without replacing rev135's database: a
``git worktree`` of commit ``cac4b6f`` outside the checkout, whose
``build/irx_top`` links ``synth.v`` to rev135's and ``final.odb`` and
``final.gds`` to the trial's, with rev135's electrical row taken out of its
pending list, ``signoff run signoff/irx_top.toml --out
/var/cache/irx_build/signoff/trial135r5d -j 14`` (no ``--record``, 42
minutes). Outside the checkout the lock check had no locked limits to
compare (N/A). Verdict: SIGNOFF FAIL, 27 passed; electrical **failed** on
that one pin alone, 321.5 fF against 300 fF at slow in both modes; the
record check failed too, since the trial's figures differ from rev135's
recorded ones (standard-cell area 1.654 against 1.606 mm2, 5,678 excepted
endpoints against 5,674); setup +0.447 ns and hold +0.047 ns; every other
check passed (design, size, bench, placement, structure, antenna,
crossings, grid, coverage, equiv, macros, parasitics, slack, corners,
clocks, constrained, exceptions, sdc, power, routing, mutants, rtl, ir,
gatesim, drc, lvs 23 of 23, goals).

Verdict
-------

Not adopted in this session: the best of the three leaves 1 pin against
the fifth closure layout's 8 on the flow's extraction, and replacing rev135
would also need rev140's round again on the new layout, which did not fit
in the session beside the 140 MHz round 6. These are the fourth kind of
attempt at the class (third round, trial round 4, fourth round, these
trials; the touch-up round is another kind). What they show: the fanout
buffer and the SRAM outputs are fixed at their cause, and each full route
leaves one or two register outputs whose nets come out 2.4 to 2.6 times as
long as on the extraction before (``rdata[50]`` from 288 to 690 fF,
``rdata[16]`` from 124 to 320 fF). A bar on the previous extraction cannot
cover such a jump without raising or buffering nearly every register
output. What the next attempt can act on is the jump itself: why these
port read-data nets, with unchanged endpoints, route so much longer the
next time (not looked into here).
