First clean build
=================

``make signoff RECORD=--record`` on a clean clone of the repository, with
an empty ``build/`` of its own (``/var/cache/irx_clean/main``, not the
working build), at the thread counts that ``flow/Makefile`` pins. It is the
first run of the whole chain at one commit: the layouts of record (the
seventh closure layout and ECO round 8) were built round by round, each
round with the ECO scripts of its day.

Part 1: commit ``b66e1ea``
--------------------------

Started 2026-12-28 10:30:15, stopped by make at 13:28:40 (exit 2).

.. list-table::
   :header-rows: 1

   * - Stage (file written)
     - Ended
     - Result
   * - synthesis (``synth.v``)
     - 10:31:52
     - byte for byte the working build's ``synth.v`` and ``synth.odb``
   * - floorplan, placement, timing repair (``placed_timing.odb``)
     - 10:42:18
     - ``floorplan.odb`` and ``placed.odb`` the same as the working build's
   * - clock trees (``cts.odb``)
     - 10:56:33
     - the same as the working build's
   * - global route (``grt.odb``)
     - 11:08:37
     - the same
   * - detailed route (``routed.odb``), 53 min at 694% CPU
     - 12:02:01
     - the same
   * - the flow's final database (``finished.odb``)
     - 12:07:25
     - the same, and ``finished.v``
   * - extraction, clock balancing (``clock_changes.tcl``)
     - 12:08:46
     - the same lines as the working build's file (only the path in its
       header differs)
   * - first 135 MHz ECO round (``eco/round.done``)
     - 13:25:33
     - done, 77 minutes; its layout differs from the one that the
       second closure layout's record gives (that round ran with the ECO
       script of its day)
   * - second round: extraction, balancing, the round
     - 13:28:40
     - stopped in legalization, below

The second round stopped after its hold repair::

  [WARNING DPL-0005] Overlap check failed (3).
   u_core/u_ingress_fifo/_0953_ (sg13g2_nand2_1) overlaps clktree_core_0_0_0_0_5_3 (sg13g2_buf_16)
   u_core/u_ingress_fifo/rebuffer11647 (sg13g2_buf_1) overlaps clktree_core_0_0_0_0_5_3 (sg13g2_buf_16)
   u_core/wire9007 (sg13g2_buf_8) overlaps clktree_core_1_1_0_2 (sg13g2_buf_16)
  [ERROR DPL-0033] detailed placement checks failed.
  Error: eco.tcl, 619 DPL-0033

Cause: the balancing of this round raised ``clktree_core_0_0_0_0_5_3`` and
``clktree_core_1_1_0_2`` from ``sg13g2_buf_4`` to ``sg13g2_buf_16`` in
place. ``flow/eco.tcl`` locks every clock tree buffer that was there at the
start for the whole round, and with ``ECO_LOCK_UNCHANGED=1`` (rounds 2 to 7)
it also locks every unchanged cell around the legalization, so the wider
buffer and its neighbours were all locked where they overlapped. The lock
of the clock buffers came into the script after the working build's second
round had been run (it was added for a 140 MHz round on the third closure
layout), which is why that round had passed.

Fix (commit ``701736a``): with ``ECO_LOCK_UNCHANGED=1`` a tree buffer that
the clock script resized is left free, like every other resized cell; the
first round, which runs with ``ECO_LOCK_UNCHANGED=0``, is unchanged, so its
stamp was kept (touched by hand after the pull, since make judges by date
and the script's content for that round did not change).

Part 2: commit ``701736a`` and later
------------------------------------

The clone pulled to ``701736a``, ``make signoff RECORD=--record`` started
again at 14:49:35 from the second round. The second round's legalization
then passed ("legalized with 82302 unchanged cells locked"). At 17:26,
during the fourth round, the clone was pulled to ``be389ff`` and at 17:41
to ``e969aba`` (the refill after each round, ``flow/eco_refill.tcl``); the
make already running kept its own rules, and its sub-makes read the new
``eco`` rule from the fifth round on.

Each round's figures at the start, on the extraction of the round before
(the round's own ``before`` line, the flow's extraction, not the
sign-off's), and the cells that the round changed (``eco_cells.tsv``,
antenna diodes and fill included in added and moved):

.. list-table::
   :header-rows: 1

   * - Round
     - Ended
     - Setup at slow (endpoints)
     - Hold at fast (endpoints)
     - Cells added, resized, moved
   * - 2 (8 threads)
     - 15:42:55
     - -1.012 ns (10)
     - -0.019 ns (6)
     - 1,257, 196, 994 (2 removed)
   * - 3 (8 threads)
     - 16:38:47
     - -0.233 ns (4)
     - -0.078 ns (1)
     - 513, 1,143, 573
   * - 4 (8 threads)
     - 17:52
     - +0.284 ns
     - -0.003 ns (4)
     - 599, 942, 490
   * - 5 (5 threads)
     - 19:28:29
     - +0.340 ns
     - +0.019 ns
     - 1,544, 871, 409

The fifth round starts from the fourth's layout at +0.340 ns of setup and
+0.019 ns of hold, where the working build's fifth round started at +0.364
and +0.021 ns. Its refill found no empty row site ("refill: 0 empty row
sites before, 0 after"), nor were there any on the second to fourth
rounds' layouts (``check_row_fill``). The rounds took 53, 56, 73 and 96
minutes, extraction and clock balancing included.

The build was stopped in the sixth round when the working session ended;
the next one starts at the sixth round with ``make signoff
RECORD=--record`` in the same clone.

Part 3: commit ``78fd4c0``
--------------------------

The clone pulled to ``78fd4c0`` (records only since ``e969aba``), ``make
signoff RECORD=--record`` started again at 19:46:15 and ran the sixth
round from its extraction.

.. list-table::
   :header-rows: 1

   * - Round
     - Ended
     - Setup at slow (endpoints)
     - Hold at fast (endpoints)
     - Cells added, resized, moved
   * - 6 (12 threads)
     - 20:37:48
     - +0.423 ns
     - +0.024 ns
     - 527, 217, 284
   * - 7 (12 threads)
     - 21:43:29
     - +0.347 ns
     - +0.023 ns
     - 265, 53, 356

The seventh round's refill (``flow/eco_refill.tcl``) found 357 empty row
sites and filled them ("refill: 357 empty row sites before, 0 after"),
as the working build's seventh round had left 315 unfilled before the
refill existed. ``final.odb`` was written at 21:43:29 and ``final.gds``
(seal ring and fill) at 21:48:50.

The sign-off's parasitics check alone on this ``final.odb`` (``signoff
run signoff/irx_top.toml --only parasitics``, 139 s) found every one of
86,884 loaded nets whole at all three corners, where the layout of record
had two nets in pieces; it noted that nothing failed under the pending
row ``irx_top-rev135:parasitics``, and that row was removed (commit
``afeab28``).

The make was stopped at 21:48:56, as rev135's sign-off started, so that
the rest would run under the recipe of commit ``eec95a4``: rev135's whole
sign-off at 7 cores beside rev140's timing ECO at 8 threads, the ECO
reading a separate run of the sign-off's extraction of rev135.

Part 4: commit ``afeab28``
--------------------------

The clone pulled to ``afeab28``, ``make signoff RECORD=--record``
started again at 21:49:26; every stamp up to ``final.gds`` was in place.

rev135's extraction alone (``build/signoff/irx_top-rev135-spef``): every
net whole at all three corners, 136 s.

rev135's whole sign-off (``signoff run signoff/irx_top.toml -j 7 --out
build/signoff/irx_top-rev135 --record``), 21:51:43 to 22:46:14 beside rev140's
round: **SIGNOFF PASS irx_top-rev135**, 28 checks passed, none open, not
applicable: lock (no locked folder beside the clone), frozen, rebuilt,
levels, faults, record (14 figures written to ``runs/signoff.csv``).
Its figures (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build
     - Seventh closure layout (layout of record before)
   * - setup, slow, func
     - +0.415 ns (``scan_bins[12]`` to ``pass_addr[115]``)
     - +0.294 ns
   * - hold, worst (fast, SRAM ``A_DIN[1]`` of a1_s0)
     - +0.044 ns
     - +0.042 ns
   * - recovery, removal (worst corner)
     - +2.190 ns (slow), +0.380 ns (fast)
     - +2.343 ns, +0.370 ns
   * - clock slew at the pins (typ)
     - 114.88 ps
     - 142.78 ps
   * - core_clk arrival (slow), sign-off's skew figure
     - 2.998 ns, 0.425 ns
     - -
   * - electrical (slew, capacitance, fanout)
     - 0 pins over at every corner in both modes
     - same
   * - parasitics
     - every one of 86,884 loaded nets whole
     - two nets in pieces (``tool:`` row)
   * - antenna, routing, drc (main rules), lvs
     - 0 nets, 0 violations, no marker, 23 of 23
     - same
   * - IR drop VDD, VSS
     - 0.571%, 0.498%
     - 0.57%, 0.50%
   * - power (workload, typ, 135 MHz)
     - 71.89 mW
     - 71.98 mW
   * - cells (buffers and ties aside), cell area, utilization
     - 63,761, 1.6674 mm2, 55.34%
     - 63,761, 1.668 mm2, 55.3%
   * - wire length
     - 8.514 m
     - 8.545 m

The layout picture ``runs/irx_top_routed.png`` is of this layout
(``make -f flow/Makefile final_picture`` in the clone).

rev140's timing ECO round (``make -f flow/Makefile eco`` with the
``REV140_ECO`` settings, 8 threads), 21:51:43 to 23:09:36 for the round
and refill, ``final.gds`` at 23:14:28: it started at +0.151 ns of setup at
slow and +0.044 ns of hold at fast on rev135's sign-off extraction at
7.143 ns, and added 117 cells (83 of them antenna diodes), resized 5 and
moved 273; its refill filled 717 empty row sites. Each corner's SPEF that
it read equals the one of rev135's whole sign-off but for the date line
(the recipe's comparison, three lines in the log).

Its three antenna rounds after detailed routing each found one net over
the rule, ``u_core/u_pass/pass_addr[81]``, and each put one more diode
beside the sink; the round went on, since its script does not fail on a
net left over the rule.

rev140's whole sign-off (``signoff run signoff/irx_top.toml -D
rev=rev140 --out build/signoff/irx_top-rev140 --record``), 23:14 to
23:56:37: **SIGNOFF FAIL irx_top-rev140**, 28 checks passed, failed:
antenna::

  fail nets: 1 nets break an antenna rule: u_core/u_pass/pass_addr[81] on
  Metal3 at u_core/u_pass/u_cube/u_port_a2_s2/_393_/B (ratio 469.65, at
  most 200.00)

The net runs from the sequencer (826, 1206 um) to a port's nand2 (796,
987 um). The four diodes on it stand 10 to 20 um from the nand2 pin, and
the antenna report gives the diodes' protection from Metal4 up (required
ratio 161,232 there) and none on Metal3: the detailed router joined them
to the net above the Metal3 run whose area breaks the rule. The parasitics
check passed (every one of 86,918 loaded nets whole), and noted that
nothing failed under the pending row ``irx_top-rev140:parasitics``, which
was then removed. Other figures of the run: setup +0.083 ns at slow (the
eighth round of the layout of record had +0.205), hold +0.043 ns, recovery
+1.804 ns and removal +0.383 ns at worst, clock slew 138.24 ps at typ,
frozen check 0 changes in logic, ports, pins, outline, clock tree and
both TopMetal layers, 0.276% of cells changed, IR drop 0.589% (VDD) and
0.514% (VSS), 74.12 mW on the workload at 140 MHz (typ).

A first attempt at the miss (``flow/eco_antenna.tcl``, run by hand
on a copy of this ``final.odb`` at 4 threads, not
part of the build): the net loses its wire, is routed again globally
(the global router's antenna repair found no violation on the new global
route) and in detail. ``pass_addr[81]`` then met the rule, but two clock
nets, ``clktree_core_1_0_1_net`` and ``clktree_gate11_0_1_0_net``, came
out over it, and stayed over it after attempts 2 and 3, which routed
them again (43 minutes, FAIL). Why the detailed router's pass changed the
clock nets' wires in that session was not analysed.

Own checks (``tests/own_checks.sh``, ``build/own/summary.txt``), 23:56 to
00:16:47: all 19 passed, bad cases included. ``check_clocks``: ``core_clk``
insertion 3.111 ns and skew 0.445 ns at slow on rev135 (3.114 and 0.449 ns
on rev140); ``check_eco_cells``: 395 of 90,504 standard cells changed
(0.44%); ``check_final_floorplan``: 55.3%, six scan chains; ``row_fill``
and ``row_fill_rev140`` pass (no empty row site); ``net_connect_rev135``
and ``net_connect_rev140`` had no net to check, since both parasitics
checks passed. The rows ``irx_own:row_fill`` and ``irx_own:row_fill_rev140``
of ``signoff/pending``, which described the layouts of record, were then
removed.

``make signoff`` ended at 00:16:47 with exit status 2 (rev140's sign-off
failed); part 4 took 2 h 27 min. The layout picture and ``runs/signoff.csv``
(both revisions' rows, written by ``--record``) are committed from this
build.

Part 5: commit ``3a2b8d9``, the 140 MHz round's last antenna stage
------------------------------------------------------------------

The miss of part 4 was worked at its cause. The net's global route, kept
from rev135 by ``ECO_KEEP_SIGNAL_GUIDES``, leaves the sequencer's buffer
(829, 1207 um) on Metal2, climbs to Metal5 to run west to x = 598 um, and
comes down at x = 598 um through Metal4 to Metal3 (west to x = 420 um at
y = 1,156 um), Metal2 (south to y = 990 um) and a run of 360 um along
Metal3 at y = 989 um that ends at the nand2's B pin (read from the DEF of
part 4's layout). Below Metal4, those 550 um or so of Metal3 join only the
gate. The diodes of the antenna rounds stand one and two rows lower,
and the router joined them to the pin's Metal3 through a Metal4 jog of
3.8 um at x = 800.64 um, so none of them counts for Metal3.

Two trials on copies, before the fix:

* the net routed again in the round's own session, then the antenna
  repair once more (a first form of the stage, on a copy of this round
  with 8 threads, stopped by hand): the router laid the net along the same
  global route, and the repair's fifth diode was joined the same way; the
  net stayed over the rule (Metal3 ratio 471.23 after the new route,
  479.97 after the repair);
* a diode put by script into the free sites nearest to the pin (two rows
  below it, 7.80 um from the pin), then the net routed in detail (a fresh
  session on part 4's ``final.odb`` at 3 threads): ``pass_addr[81]``
  within the rule; as in the trial of part 4, the fresh session's router
  first found 869 to 880 violations across the layout, and two clock nets
  came out over the rule (the same two).

The stage (``flow/eco_rev140.tcl``, commit ``3a2b8d9``): ``flow/eco.tcl``,
the script of the 135 MHz rounds as well, stays as it is, and
``eco_rev140.tcl`` runs it in its session with the stage ahead of the fill
(the one ``filler_placement`` call of ``eco.tcl`` runs the stage first).
While a net is over the rule, a diode goes into the free sites nearest to
each gate pin over the rule, the net is routed globally and in detail in
the round's session, and the round fails on a net left over the rule or a
new diode on a clock or port net. Its check alone (``make -f flow/Makefile
eco_antenna_check ECO_FINAL_ANTENNA_CHECK_ODB=...``) fails on part 4's
rev140 layout as it must: "FAIL 1 nets over the antenna rule" (49 s).

``make signoff RECORD=--record`` in the clone, pulled to ``3a2b8d9``,
from 02:45:19:

* rev135's extraction (``--only parasitics``) and whole sign-off again
  (``-j 7``, beside the round): **SIGNOFF PASS irx_top-rev135**, 28
  passed, the same figures as in part 4 (setup +0.41511 ns, hold +0.04424
  ns, 71.887 mW); each corner's SPEF that the round read equals the whole
  sign-off's but for the date line;
* rev140's round: the same path as in part 4 to the end of its three
  antenna rounds (5,260 s; slower than part 4's 4,637 s, since CI ran on a
  clean clone beside it at low priority), then the stage: "1 nets over the
  rule: u_core/u_pass/pass_addr\[81\]", ``ANTENNA_FINAL_1_1`` at (796.32,
  979.02) um, 7.80 um from the pin, routed in the session: "0 nets over
  the rule" (5,878 s). The router's iterations in that session went from
  39 violations to none, and no clock net changed over the rule. The fill
  then went over the new diode::

    [INFO DPL-0001] Placed 216729 filler instances.
    [WARNING DPL-0005] Overlap check failed (2).
    [ERROR DPL-0033] detailed placement checks failed.

  and the round stopped before writing its database.

Cause: the detailed placer keeps the cells that it last read (at the
round's legalization, and again at each antenna repair, whose diodes it
places), and ``filler_placement`` fills around those; a diode made by the
stage through the database alone was unknown to it. A fresh-session test
on part 4's layout reproduces it (the placer read once, the diode placed,
the fill: "Overlap check failed (2)"), and passes ``check_placement`` when
the placer reads the layout again after the diode. The same kept state
may be why the long session's fill left rows empty that a fresh session
filled (the refill of every round); that was not traced further. Fix
(commit ``ec4e898``): after placing its diodes, the stage runs
``detailed_placement`` with every placed cell locked (it reads the
database again and moves nothing) and sets each cell's status back.

The recipe then went on, with the round failed, to rev140's whole
sign-off, which would have read part 4's ``final.odb`` still in the
round's folder; it was stopped by hand. Fix (commit ``41f85d1``): each
round first removes its folder's result files (``final.odb``,
``final.v``, the GDS files), so that a sign-off after a stopped round
fails on the missing layout.
