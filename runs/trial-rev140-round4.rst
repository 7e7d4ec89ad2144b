Trial of a fourth 140 MHz ECO round (not yet signed off whole)
==============================================================

Round 3 (``runs/eco-round-3.rst``) with the two options written for its
misses, on the same start: the fourth closure layout of rev135 and its
sign-off parasitics. Command, with the flow of commit ``d8c0cbb``, eight
threads::

  make -f flow/Makefile eco CORE_PERIOD=7.143 ECO_FULL_ROUTE=1 \
    ECO_KEEP_CLOCK_GUIDES=1 ECO_DROP_CLOCK_DIODES=1 ECO_CAP_ISOLATE=1 \
    ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.1 ECO_WEAK_SLEW=0.75 \
    ECO_BUFFER_SLEW=0.75 ECO_DONT_USE=sg13g2_buf_1 ECO_UPSIZE_CAP_LIMIT=0.2 \
    ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_OUT=build/rev140_r4

* ``ECO_DROP_CLOCK_DIODES=1``: the antenna diode that the repair on the new
  global routes put on ``clktree_gate11_0_0_0_net`` comes off again before
  the clock and port nets get their rev135 global routes back (1 diode; the
  guides went back to all 3,415 nets);
* ``ECO_CAP_ISOLATE=1``: a size-1 driver over the 200 fF bar with no
  stronger size gets an ``sg13g2_buf_4`` beside it (16 buffers). A first
  start buffered every driver at the top of its kind, 1,963 buffers among
  them every ``sg13g2_sdfrbpq_2`` over the bar, and was stopped before
  routing; the option now takes size-1 drivers only.

The round took 70 minutes, then 8 for the seal ring and fill. It is not
the rev140 of the README: ``REV140_ECO`` in the top Makefile is still round
3's, and ``make signoff`` builds round 3.

Checks run on it
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_eco_cells`` (``IRX_CHECK_ODB=build/rev140_r4/final.odb``)
     - passed: 1,715 of 87,687 standard cells changed (1.96%): 443 added,
       918 resized, 354 moved, none removed
   * - ``check_eco_fixed``
     - passed: 16 SRAMs, 368 pads, 3,413 clock cells, the 3,415 clock nets'
       pins and 146,562 supply shapes unchanged (round 3 failed on the
       diode)
   * - ``check_clocks`` in mode func (run of ``flow/check_clocks.tcl``
       through the flow's ``run`` target, four threads; mode shift not run)
     - passed: core_clk insertion 3.497 ns at slow against 3.5 ns, skew
       0.574, 0.549 and 0.584 ns at slow, typ and fast against 0.6 ns
       (round 3: 3.513 ns and 0.604 ns at fast)
   * - capacitance, slew and fanout at slow on the flow's extraction
       (``make -f flow/Makefile extract``, then ``report_check_types`` in an
       OpenROAD session, script not kept)
     - no pin over its capacitance or slew limit but the pads' bond-pad
       pins; setup +0.167 ns, hold +0.173 ns at slow
   * - sign-off timing checks (``signoff run signoff/irx_top.toml -D
       rev=rev140 --only parasitics,slack,clocks,electrical,frozen``, with
       the round moved to ``build/irx_top_rev140`` for the run and back after
       it; ``build/signoff/r140_4_timing``)
     - SIGNOFF PARTIAL (2 passed, 3 open, the rest not run): slack passed
       (setup +0.167 ns at slow, hold +0.020 ns at fast); frozen passed;
       electrical open only on rev135's 9-load leaf (capacitance and slew
       met at every corner); clocks open on one pin at 150.46 ps at typ
       against 150 ps (``z_out[8]``, round 3: 153.33 ps); parasitics open
       on the same tie net as round 3 (``tool:`` row)

Not run on it: the whole sign-off (61 minutes for round 3), which did not
fit in the session after the round; ``check_clocks`` in mode shift;
``check_net_connect`` on its tie nets; the hand-off views. The insertion of
3.497 ns leaves 3 ps to the limit.
