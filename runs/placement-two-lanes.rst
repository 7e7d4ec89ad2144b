Placement with two lanes and setup repair
=========================================

The lane count was set by the plan's sizing rule (see the plan, section
Sizing): two lanes come nearest the planned size and the bench's workload run
measures their pass at 14,392 cycles at 7.407 ns and 14,651 at 7.143 ns,
within the 16,000-cycle budget. This run takes that RTL through the flow
(``make -f flow/Makefile place place_timing check_eco_paths check_floorplan``
with eight threads, on a copy of commit ``5a4d501`` with ``N_LANES`` set to 2,
which is the RTL of the commit that records this run).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Three lanes (``4cff6c1``)
     - Two lanes
   * - synthesized cells (synthesis buffers, pads and macros included)
     - 80,482
     - 70,738
   * - flip-flops, all scan flip-flops, six chains
     - 13,188
     - 12,153
   * - placed standard cells
     - 84,246 (1.471 mm2)
     - 74,095 (1.319 mm2)
   * - core, die
     - 2,388.96 um, 3,176 um
     - 2,328.48 um, 3,115 um
   * - utilization of cells and macros
     - 51.9%
     - 51.8%
   * - func WNS and TNS, slow corner, before setup repair
     - -2.655 ns, -294.0 ns
     - -2.94 ns, -207.3 ns
   * - func WNS and TNS after setup repair (ideal clocks)
     - -0.08 ns, -0.08 ns
     - -0.07 ns, -0.17 ns
   * - hold WNS before hold repair
     - not measured
     - -0.712 ns
   * - pass time at 7.407 ns and 7.143 ns
     - 12,023 and 12,278
     - 14,392 and 14,651

The last endpoints after repair::

   u_core/u_pass/u_sequencer/pass_req[8]$_DFF_PN0_/D     6.59    6.66   -0.07 (VIOLATED)
   u_core/u_pass/u_sequencer/pass_addr[16]$_DFF_P_/D     6.75    6.79   -0.05 (VIOLATED)
   u_core/u_integrator/read_word[11]$_DFFE_PP_/D         6.83    6.85   -0.02 (VIOLATED)
   u_core/u_parser/pulse_open$_DFF_PN0_/D                6.83    6.85   -0.02 (VIOLATED)

The sequencer's request and address registers drive the ports of all four
antennas across the die, which makes them the last paths to close. At
7.143 ns in func mode, with the same placement and ideal clocks::

   ok   SRAM inputs          worst slack   4.878 ns at u_core/u_pass/u_cube/u_sram_a2_s0/u_macro/A_ADDR[2]
   ok   SRAM read data       worst slack   0.620 ns at u_core/u_pass/u_cube/u_port_a2_s2/rdata[5]$_DFF_P_/D
   ok   clock-gate enables   worst slack   2.036 ns at u_core/u_phase/u_queue_gate/u_cell/GATE
   ok   input ports          worst slack   5.724 ns at u_core/u_io_reset/_6_/A
   ok   output ports         worst slack  14.454 ns at res_data[12]

The mutation check on the two-lane RTL caught 26 of 30 over all modules and
18 of 20 in control logic.

A first try of the repair stage failed with DPL-0036: repair buffers landed
in the exclusive channel regions and could not be legalized, and the stage had
timed the flow's mode, in which the free scan enable fails by 5.5 ns on every
scan flip-flop. The stage now repairs func mode and lets the buffers join
their channel before legalization.

What was not checked
--------------------

As for three lanes, every figure uses ideal clocks, hold is not repaired and
nothing was routed.
