Placement of commit 4cff6c1 with setup repair
=============================================

This run is the CI flow of commit ``4cff6c1`` on a clean clone (``.ci/run``,
20 min 47 s on eight threads), followed by the setup repair stage
(``make -f flow/Makefile place_timing``) and the project's check of the paths
that the timing ECO cannot fix (``check_eco_paths``) on its database. It is
the first run of the RTL after the pipelining of every unit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (6,521 synthesis buffers, 80 pads, 16 macros included)
     - 80,482
   * - flip-flops, all scan flip-flops, six chains
     - 13,188
   * - placed standard cells
     - 84,246 (1.471 mm2)
   * - core, die
     - 2,388.96 um square, 3,176 um
   * - utilization of cells and macros
     - 51.9% (target 53% within 3 points)
   * - func WNS and TNS at slow_1p08V_125C, before setup repair
     - -2.655 ns, -294.0 ns
   * - func WNS and TNS after setup repair (ideal clocks)
     - -0.08 ns, -0.08 ns (one endpoint)
   * - shift WNS
     - 0
   * - pad places per edge, pads on the fullest edge
     - 31, 24

The repair resized 51 cells, inserted 30 buffers and removed 10::

   [INFO RSZ-0094] Found 442 endpoints with setup violations.
       final |      10 |      51 |       30 |      0 |    17 |    +0.0% |   -0.038 |  ...
   place_timing: after repair
   worst slack max -0.08
   tns max -0.08

The last endpoint is ``u_core/u_pass/u_sequencer/pass_req[0]``, a request
register whose fanout crosses the die to four ports.

At 7.143 ns in func mode, with the same placement and ideal clocks::

   ok   SRAM inputs          worst slack   5.341 ns at u_core/u_pass/u_cube/u_sram_a3_s2/u_macro/A_MEN
   ok   SRAM read data       worst slack   0.745 ns at u_core/u_pass/u_cube/u_port_a0_s3/rdata[4]$_DFF_P_/D
   ok   clock-gate enables   worst slack   1.938 ns at u_core/u_phase/u_queue_gate/u_cell/GATE
   ok   input ports          worst slack   5.705 ns at u_core/u_core_reset/_6_/A
   ok   output ports         worst slack  12.105 ns at res_data[14]

The same check at 5.5 ns fails on the SRAM read data (-0.898 ns), which shows
that it can fail.

What was not checked
--------------------

There is no clock tree yet, so every figure above uses ideal clocks, and hold
is not repaired (the SRAM inputs were about -0.72 ns short in the earlier
placements). Nothing was routed, extracted or checked for DRC, LVS, antennas
or IR drop.
