ECO round 2 of rev140
=====================

The second timing ECO round that raises the 135 MHz revision to 140 MHz
(``core_clk`` at 7.143 ns). Round 1 (``runs/eco-round-1.rst``) started from
the third closure layout of rev135, which the third 135 MHz round has since
replaced; this round starts from the fourth closure layout
(``runs/closure-rev135-4.rst``, ``build/irx_top/final.odb``) and is the
whole of rev140 now. Its parasitics are those of that layout's sign-off
extraction, from ``signoff run signoff/irx_top.toml --only parasitics --out
build/signoff/p135_4`` (configuration of commit ``bcc204d``, the same layout
and extraction as the whole sign-off run). Command, with the flow of commit
``157b11a``, eight threads::

  make -f flow/Makefile eco CORE_PERIOD=7.143 ECO_FULL_ROUTE=1 \
    ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.1 ECO_WEAK_SLEW=0.75 \
    ECO_BUFFER_SLEW=0.75 ECO_DONT_USE=sg13g2_buf_1 ECO_UPSIZE_CAP_LIMIT=0.24 \
    ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
    ECO_SPEF_DIR=build/signoff/p135_4/parasitics

which is the round of ``make signoff`` (``REV140_ECO`` in the top Makefile)
with the parasitics named. The round resizes, buffers and moves standard
cells only; the SRAMs, pads and grid are held, the clock tree's buffers are
dont_touch and locked in place for the whole round (new in this round), and
every signal net, the clock nets included, is routed again below TopMetal1.

Failing paths before
--------------------

On the sign-off extraction at 7.143 ns, flow mode: nothing fails. Setup WNS
+0.108 ns at slow, hold +0.128 ns at slow and +0.033 ns at fast; the
flow's count has 24 slew and 46 capacitance violations at slow, 24 of each
on the pads. The round was run for the capacitance pins and for a setup
margin against the new routes.

What was changed
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
   * - repair_design (20% slew and capacitance margins, ``sg13g2_buf_1``
       not used)
     - part of the added buffers below
   * - a buffer beside each gate of no stronger size over 0.75 ns of slew
     - 23 ``sg13g2_buf_4``
   * - drivers over 240 fF on the extraction raised a size
     - 356
   * - ``sg13g2_buf_1`` and ``sg13g2_buf_2`` over 0.75 ns of slew raised to
       ``sg13g2_buf_4``
     - 21
   * - repair_timing for setup (margin 0.15 ns), then hold (margin 0.1 ns)
     - the rest

Cells of the round (``build/irx_top_rev140/eco_cells.tsv``): added 34
``sg13g2_buf_2``, 26 ``sg13g2_buf_4``, 101 ``sg13g2_dlygate4sd3_1`` and 216
antenna diodes; resized 175 to ``sg13g2_buf_16``, 122 to
``sg13g2_sdfrbpq_2``, 22 to ``sg13g2_buf_4`` and 6 others; 293 moved (54 of
them antenna diodes); none removed. 486 cells were changed before routing
(1,315 nets touched).

Routing: every net globally in 3.3 minutes, antennas on the global routes
(265, then 2, then 0 nets; 235 jumpers, 135 diodes), detailed routing to 0
violations in 38 minutes, then 42 nets (78 diodes), 2 nets (3 diodes) and 0
after detailed routing. The round took 66 minutes, then 7 for the seal ring
and fill, beside the whole sign-off of rev135 on six cores.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Before (extraction)
     - After repair (changed nets estimated)
     - Sign-off of this layout
   * - setup WNS, TNS, failing endpoints
     - +0.108 ns, 0, 0
     - +0.151 ns, 0, 0
     - +0.147 ns, 0, 0
   * - hold WNS, failing endpoints
     - +0.033 ns at fast, 0
     - +0.100 ns at fast, 0
     - +0.040 ns at fast, 0
   * - slew / capacitance violations at slow (flow's count with 24 pads
       each; sign-off's without them)
     - 24 / 46
     - 24 / 26
     - 3 / 4

As in round 1, the round's own measurement after routing reads the old
extraction on every net that it did not change; it is not a sign-off
figure.

Checks of the round
-------------------

``check_eco_cells`` (against ``build/irx_top/final.odb``, limit 4%):
passed; 995 of 87,687 standard cells changed (1.13%): 377 added, 325
resized, 293 moved, none removed. ``check_eco_fixed``: failed with one
difference: the antenna diode ``ANTENNA_3766`` joined the clock net
``clktree_gate11_0_0_0_net``. The 16 SRAMs, 368 pads, 3,413 clock cells and
146,562 supply shapes are unchanged: the lock held the 18 buffers that
moved in round 1. ``check_clocks`` on this layout: skew 0.515, 0.521 and
0.542 ns at slow, typ and fast, but insertion 3.570 ns at slow against
3.5 ns (rev135: 3.438 ns) in both modes: failed. The tree's cells are those
of rev135, so the 0.13 ns come from the clock nets' new routes, and the
worst clock-pin slew at slow rose from 0.203 to 0.255 ns.

Sign-off
--------

``signoff run signoff/irx_top.toml -D rev=rev140 -j 11 --record``
(``build/signoff/irx_top-rev140``, configuration of commit ``157b11a``, the
pending list with round 1's rows):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - met at every corner in both modes: setup +0.147 ns at slow, hold
       +0.040 ns at fast, recovery +2.266 ns; failed only because nothing
       fails under round 1's pending row any more
   * - frozen
     - every item passed (logic, ports, pins, outline, clock_tree,
       TopMetal1 and TopMetal2 with 0 changes); failed only on round 1's
       stale pending row
   * - parasitics
     - failed: one of 85,177 loaded nets with no or partial parasitics,
       ``u_sram_a0_s0/_3__17_tie``, a tie-low to four BIST inputs of one
       SRAM. In the SPEF the segment at ``A_BIST_ADDR[1]`` joins neither the
       tie nor the other three pins. The detailed router reported 0
       violations, LVS no open, and rev135's route of the net is whole; the
       cause was not found
   * - clocks
     - open: 2 clock pins over 150 ps at typ (worst
       ``u_port_a2_s3/sram_wen`` at 167 ps), on the new clock routes
   * - electrical
     - open: 3 pins over slew and 4 over capacitance at slow (1 at typ and
       fast; worst ``pass_wdata[295]`` at 408 fF on an ``sg13g2_sdfrbpq_1``),
       and ``clktree_core_0_0_0_3_2_4`` at 9 loads, held from rev135
   * - every other check
     - passed: lock, design, bench, coverage, mutants, gatesim (24 of 24),
       size, equiv, rtl, structure, crossings, placement, macros, grid,
       routing, antenna, power (74.3 mW on the workload at 7.143 ns, typ),
       ir (0.59% on VDD, 0.52% on VSS), drc, lvs (309,446 instances, 85,233
       nets, clean), corners, sdc, constrained, exceptions, goals (period
       7.143 ns, 0 cells removed, 1.04% of cells changed in the frozen
       check's count, 14,392 pass cycles, die 10,086,976 um2)

Verdict: **SIGNOFF FAIL** (25 passed; failed frozen, parasitics, slack;
open clocks, electrical; not applicable rebuilt, levels, faults, record,
whose 15 figures went into ``runs/signoff.csv``). After the run the stale
slack and frozen rows were removed and rows for parasitics, clocks and
electrical written, so the next run of this layout would end OPEN. The run
took 68 minutes on eleven cores.

Equivalence: the sign-off's equiv check passed on this round's netlist.

What is left
------------

Every miss of this round but the capacitance pins and the tie net comes from
routing the clock nets again (clock-pin slew, insertion, the diode on a
clock net), or from rev135's tree (the leaf at 9 loads). A round that keeps
the clock nets' routes of rev135 and routes only what it touches would hold
the tree in place with its wires; the incremental route of ``flow/eco.tcl``
that would do it stopped on DRT-1231 in the trial recorded with the fourth
closure layout. Not run.
