First placement of the full RTL
===============================

The full RTL (three lanes, sixteen SRAMs, pad ring) was taken through
synthesis, floorplan, power grid and placement at 7.407 ns to size the die
and to find the long paths. Four runs were made on the working tree between
commits ``57df043`` and ``8788fe0``, at 19:20, 20:33, 20:50 and 21:12, while
the units were being pipelined. The first two are in the table below. The
third and fourth kept every module in synthesis and reached -3.447 and
-3.122 ns, the pass sequencer's paths being the worst.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - synthesized cells (ABC buffers included)
     - 88,586
     - not recorded
   * - flip-flops
     - 11,334
     - not recorded
   * - placed standard cells
     - 93,145
     - 92,862 (1.445 mm2)
   * - core, die
     - 2,361 um, 3,101 um
     - 2,361 um, 3,101 um
   * - utilization of cells and macros
     - 52.7%
     - 52.7%
   * - placed WNS, func, slow corner (no setup repair)
     - -7.084 ns
     - -7.677 ns
   * - placed TNS, func
     - -4,700 ns
     - -4,432 ns
   * - hold WNS (SRAM inputs, before hold repair)
     - -0.716 ns
     - not recorded

Diagnosis
---------

The timer's worst endpoints, grouped by unit (first run, func mode, slow
corner, placement wires)::

   -7.46   274 u_core/u_phase/u_fit/predicted[21]
   -7.23    18 u_core/u_pass.g_lane[1].u_lane/s1_u_sum[16]
   -5.15    64 u_core/u_integrator/read_word[16]
   -5.00   173 u_core/u_pass.u_sequencer/pass_wdata[824]
   -4.31     1 u_core/u_pass.u_cube/u_port_a1_s2.sram_wen
   -2.68       u_core/g_corr[*] (correlator accumulators)

The causes were in the RTL, not in the floorplan. The direction fit put a
16x16 multiply and a wide add in one stage. Each lane multiply was a full
Booth multiplier in one stage behind the sequencer's operand mux. The
ownership select of the cube ports was one register that fanned out to all
sixteen ports across about 2 mm and fed their request muxes directly. The
integrator selected the 64-bit read word with a 16:1 mux in front of its
arithmetic. The SRAM read register had a load enable, mapped as a feedback
mux on the macro's 5.4 ns read path (-0.93 ns in the second run).

Fixes that followed
-------------------

* Direction unit: carry-save multipliers without a wide add, a three-stage
  normaliser, control decoded a cycle ahead (commit ``96fba9c``).
* Integrator and correlators: registered one-hot read select, registered
  requests, pre-signed chip pairs (commit ``c2ef9a1``).
* Pass logic: registered cube requests, a copy of the owner in each port,
  read words registered straight from the ports, two-stage multiplies
  (commit ``1571c04``).
* Cube port: read data captured without an enable (commit ``8c3f82b``).

The unplaced slow-corner arrival of each unit, measured with the same
synthesis script before and after, went from 13.28 to 4.96 ns (direction),
5.06 to 4.03 ns (integrator), 5.64 to 3.46 ns (correlator) and 13.91 to
8.25 ns (pass logic, still open).
