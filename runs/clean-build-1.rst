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
