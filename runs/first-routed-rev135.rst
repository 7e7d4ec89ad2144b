First routed layout, rev135
===========================

This run takes the two-lane RTL through the whole flow to GDS and signs it
off at 135 MHz, to give closure its starting figures. The layout was made by
``make -f flow/Makefile gds`` with eight threads from the flow of commit
``3026a93`` and the RTL of commit ``2200306`` (the frozen RTL). The whole
sign-off run, ``signoff run signoff/irx_top.toml``, was made on that layout
with the configuration of commit ``be42928``. The project's own checks ran on
the same layout.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min
     - 70,045 cells, 12,153 flip-flops
   * - floorplan, placement, setup repair
     - 8 min
     - func WNS -0.125 ns at slow_1p08V_125C, ideal clocks
   * - clock trees, setup and hold repair
     - 2 min
     - WNS 0.00 ns, hold +0.05 ns, 2,713 delay cells, 2,662 tree buffers
   * - global routing
     - 13 min
     - no overflow, 9.50 m of wire
   * - detailed routing, antenna repair, fill cells
     - 58 min
     - 0 router violations after 8 iterations, 0 antenna violations
   * - final netlist, GDS, seal ring, metal fill
     - 11 min
     - ``build/irx_top/final.gds``, 175 MB

The final layout holds 81,340 standard cells (1.496 mm2, fill cells aside),
of which 2,713 delay cells, 2,662 clock buffers, 2,208 antenna diodes and
2,125 tie cells, and the sixteen SRAMs (1.491 mm2). The core is
2,328.48 um square and the die 3,115 um. Utilization of cells and macros is
55.1%, inside the 53% +/- 3 band but above the target, because the trees,
hold repair and diodes added more than the outline script's growth factor
allowed (see the plan, section Floorplan, for the outline that the frozen
netlist needs).

Global routing
--------------

The first global route of this RTL overflowed in about 7,200 tiles and did
not converge in 30 extra iterations. Most overflow lay in tiles that a strip
covered almost wholly, where the strip's pins still had to be reached, and
at the mouths of the channels, through which every port's buses leave
sideways. The strips are now moved by whole rows until each pin edge lies in
a tile that the strip covers by at most a fifth (half for an abutting pair),
the channels are 120 um deep or more, Metal2 and Metal3 are derated by 0.45
and 0.25 instead of 0.65 and 0.5, and every four neighbouring SRAM tie pins
share one tie cell. A per-region derating of the channels was tried and left
out, because it raised the reported Metal2 resources forty-fold and the
overflow with them.

Sign-off
--------

The run took 57 minutes with eight cores and ended SIGNOFF OPEN: 24 checks
passed, and its figures are in ``runs/signoff.csv`` (power 80.6 mW on the
workload) and its status lines in ``runs/first-routed-rev135-signoff.txt``.
The misses, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -3.210 ns (558 endpoints, port read data to the integrator);
       hold -0.233 ns at fast_1p32V_m40C (283 endpoints), -0.202 ns at slow on
       SRAM ``A_DIN``; recovery -0.351 ns on the core reset's fan-out
   * - electrical
     - 2,789 pins over their slew limit and 1,079 over capacitance at
       slow_1p08V_125C
   * - routing
     - the 52 port pins lie on the bond pads (TopMetal2)
   * - rtl
     - 1,755 of 12,197 registers' next states differ
   * - drc
     - fill density alone: Activ and poly below their global minimum, global
       Metal2 density below 35%, and Metal1 to Metal5 below 25% in 2 to 16
       windows of 800 um

The setup and slew misses have one cause: the port cells move into their
channels after the placement's repair, and nothing buffers their long nets
to the band again, since this run repairs only timing after the clock trees
and nothing after global routing. A trial of the next step (repair_design
after the trees, and the flow's repair after global routing) brought setup to
+0.011 ns at global route, but its repair_design took 25 minutes and the
trial was stopped before detailed routing.

The rtl check finds no partner for 158 RTL registers that synthesis merged
into identical copies (``load_active`` into the integrator's ``start_q``, the
parser's ``hdr_code_b`` into ``pulse_code_b``, duplicated decodes in
``phase_fit``, each FIFO's ``rd_bin[3]`` into ``rd_gray[3]``) and treats them
as free inputs, which accounts for 1,386 of the differing registers. The
other 369 come from the phase unit's step counters, which synthesis merged
into one shift register that is equal to the RTL in every reachable state but
not from the free start state that the check uses. The netlist cones that
were read and the gate-level bench (every run passes on the final netlist)
show no functional difference, but this is not a proof.

Clock trees
-----------

``make -f flow/Makefile check_clocks`` on the extracted layout, without
derates, the same in func and shift:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion
     - ``core_clk`` skew
     - ``io_clk`` insertion, skew
   * - slow_1p08V_125C
     - 3.280 ns
     - 0.829 ns
     - 1.622 ns, 0.310 ns
   * - typ_1p20V_25C
     - 2.315 ns
     - 0.711 ns
     - 1.063 ns, 0.221 ns
   * - fast_1p32V_m40C
     - 1.751 ns
     - 0.637 ns
     - 0.734 ns, 0.167 ns

Insertion is within 3.5 ns at every corner. Skew is over the 0.6 ns limit:
it was 0.54 ns with placement wires, and the extracted clock wires add the
rest (the earliest sinks are configuration registers, the latest the
sequencer's read gate and a port's read data). The stock tree builder gave
4.76 ns and 2.2 ns at placement.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - four-state run of the RTL (``make xcheck``)
     - pass: no unknown control output after reset, 21,360 checks
     - fails on ``result_regs`` without the ``valid_q`` reset
   * - scan shift of the final netlist (``make scan_shift``)
     - pass: 6 chains (5 x 2,389 and 208 flip-flops)
     - fails on chain 2 fed from chain 3
   * - clock insertion and skew (``check_clocks``)
     - open: skew as above
     - fails with eight delay cells before one register's clock
   * - square core, 53% utilization, pads against the outline, TopMetal2
       spacing (``check_final_floorplan``)
     - pass: 358 straps, 4 ring lines and 80 pad pins on TopMetal2
     - each fails on its own case in ``tests/cases``

What was not checked
--------------------

The kit's extra DRC rules ran in an earlier whole run on the same layout and
had not finished after 90 minutes, when that run was stopped; the recorded
run leaves them out, as a release run does. That earlier run's raw main-deck
report also held 5,162 M2.b markers where the strips of a back-to-back pair
abut and 1,032 NW.b1 markers inside those strips; the sign-off check counts
them as inside the SRAMs, which it takes as black boxes, so they were not
looked into further and remain a risk for the abutting pairs. The kit's Activ and poly fill is not in the GDS. The SRAM
antenna protection that the kit's stricter antenna deck would need was not
added or checked. Timing at 140 MHz was not measured on this layout.
