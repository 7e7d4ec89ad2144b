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
then passed ("legalized with 82302 unchanged cells locked").
