Bubaque-IRX integration
=======================

Bubaque-IRX is delivered as one flat chip, ``irx_top``, in IHP SG13G2. The
die carries its own pad ring of the kit's I/O cells, a bond pad of 70 um on
every pad, the kit's seal ring and its metal fill, so you bond it as it is.
The chip runs from a 1.2 V core supply and a 3.3 V I/O supply, takes two
asynchronous clocks and has 52 signal pads. What the chip does at its pins
is given in the interface specification. This guide gives what you need to
bond, supply, time and test it.

Hand-off views
--------------

The views of a revision are built from its routed database by

.. code-block:: sh

   make handoff REV=rev135

and are placed in ``build/handoff/rev135/`` (or ``rev140``). They are built,
never committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - layout database
     - ``irx_top.odb``
     - copy of the revision's final database
   * - GDS
     - ``irx_top.gds``
     - copy of the final GDS, with seal ring and metal fill
   * - abstract
     - ``irx_top.lef``
     - OpenROAD ``write_abstract_lef``
   * - netlist
     - ``irx_top.v``
     - OpenROAD ``write_verilog``, without fill, filler, corner, bond pad
       and antenna diode cells
   * - constraints
     - ``irx_top_func.sdc``, ``irx_top_shift.sdc``
     - the chip's constraints in each mode at the revision's period, with
       propagated clocks
   * - parasitics
     - ``spef/irx_top_<corner>.spef``
     - the sign-off run's extraction of each corner
   * - timing views
     - ``lib/irx_top_<corner>.lib``
     - OpenSTA ``write_timing_model`` in func mode, one corner per session
   * - pad list
     - ``pads.rst``
     - ``flow/handoff/pad_list.tcl``

These variables select the inputs:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``REV``
     - ``rev135``
     - ``rev135`` or ``rev140``
   * - ``HANDOFF_ODB``
     - ``build/irx_top/final.odb`` for rev135,
       ``build/irx_top_rev140/final.odb`` for rev140
     - routed database
   * - ``HANDOFF_GDS``
     - the database's path ending in ``.gds``
     - final GDS
   * - ``HANDOFF_SPEF``
     - ``build/signoff/irx_top-<rev>/parasitics``
     - folder with one ``<corner>.spef`` for each corner
   * - ``CORE_PERIOD``
     - 7.407 for rev135, 7.143 for rev140
     - ``core_clk`` period in ns
   * - ``NUM_CORES``
     - 1
     - OpenROAD threads

With ``HANDOFF_SPEF=`` (empty) the layout is extracted once with the kit's
OpenRCX rules and the kit's via resistances, and that one SPEF serves every
corner. It carries no corner scaling of the capacitance. On the first routed
layout (``make handoff REV=rev135``, once with each kind of SPEF) it gave
the same worst slacks as the sign-off parasitics at the typical corner, but
a setup slack 0.77 ns better at the slow corner (-2.617 ns against -3.388
ns) and a hold slack 0.03 ns worse at the fast corner. Deliver the sign-off
run's SPEF whenever there is one. The database and GDS are copied again only
when they change, and every view is then written again. On the first routed
layout the whole hand-off took 3 minutes on one thread, of which about 55 s
for each timing view.

Each timing view is written in an OpenROAD session that holds only its own
corner's libraries, because with several corners loaded the fast view gets
the slow corner's clock-to-output, which hides hold misses. Before a view is
written the SPEF is checked against the database. It may name no net that
the database lacks, and every driver must carry parasitics except on the 52
port nets, where the bond pad sits on the pad cell's own pin. A SPEF that
fails either rule stops the build, as ``make -f flow/Makefile
handoff_spef_bad`` shows on two spoilt copies of the typical SPEF. The views
are written from the func constraints without their ``set_driving_cell``,
because ``write_timing_model`` would add the driving cell's delay into every
arc. Apply your own input drive to them.

The views carry no on-chip variation. Read them with the 5% derate of the
mode SDCs on the ``irx_top`` cell, and the clock-to-output at the pins then
equals flat timing of the layout. Setup and hold at the inputs still read
somewhat better in the views than in flat timing. Each output has only one
clock-to-output arc, the latest, so hold at the outputs reads far better in
the views than it is. Judge hold at the result bus and the ``rst_n`` bound
from flat timing. ``make -f flow/Makefile handoff_compare`` times the ports
both ways and lists the slacks in ``compare.txt``. On the two final
layouts (rev135's seventh closure layout and rev140's round 8, sign-off
parasitics, views rebuilt on 2026-12-28 with the libraries below) the
views read better by at most:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - rev135
     - rev140
     - Corner
   * - ``smp_data``, ``smp_tag``
     - setup, hold
     - 0.106 ns, 0.055 ns
     - 0.105 ns, 0.055 ns
     - slow_1p08V_125C
   * - ``scan_in``
     - setup, hold
     - 0.204 ns, 0.143 ns
     - 0.205 ns, 0.143 ns
     - slow_1p08V_125C
   * - ``rst_n``
     - one core period
     - 1.424 ns
     - 1.422 ns
     - slow_1p08V_125C
   * - ``res_data``, ``res_valid``, ``res_frame``
     - setup
     - 0.000 ns
     - 0.000 ns
     - every corner
   * - ``res_data``, ``res_valid``, ``res_frame``
     - hold
     - 1.200 ns
     - 1.180 ns
     - slow_1p08V_125C

The views are written with the standard-cell and SRAM Liberty that the
layout was built and signed off with, the ORFS platform's copies
(standard cells at the library's revision 0.1.3); only the pad cells'
Liberty is read from the kit. The kit's own standard-cell Liberty is a
later revision (0.1.4), and with it the hand-off session's flat worst
setup slack at slow read -0.027 ns on rev140 against the sign-off's
+0.205 ns. With the platform's, the flat worst setup slack at slow and hold
slack at fast equal the sign-off's within 1 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - rev135 setup, hold
     - rev140 setup, hold
   * - slow_1p08V_125C
     - +0.293 ns, +0.171 ns
     - +0.205 ns, +0.162 ns
   * - typ_1p20V_25C
     - +3.044 ns, +0.088 ns
     - +2.882 ns, +0.083 ns
   * - fast_1p32V_m40C
     - +3.137 ns, +0.042 ns
     - +3.027 ns, +0.039 ns

(The sign-off runs of the two layouts gave setup +0.294 and +0.205 ns at
slow and hold +0.042 and +0.039 ns at fast.)

The abstract shows the die with every layer from Metal1 to TopMetal2
blocked and every pin on its TopMetal2 bond pads. The ``VDD`` and ``VSS``
pins also hold the shapes of the core ring and grid, which are not bonding
places.

Supplies
--------

The pad ring carries all four supplies round the die, and every pad cell
takes its rails from it. The core ring and the TopMetal1 and TopMetal2 grid
are joined to the ring beside each core supply pad.

.. list-table::
   :header-rows: 1

   * - Net
     - Use
     - Nominal
     - Sign-off corners
     - Pads
   * - ``VDD``
     - core logic, SRAMs, pad logic
     - 1.2 V
     - 1.08 V to 1.32 V
     - 7 (``sg13g2_IOPadVdd``)
   * - ``VSS``
     - core ground
     - 0 V
     -
     - 7 (``sg13g2_IOPadVss``)
   * - ``IOVDD``
     - pad drivers and receivers
     - 3.3 V
     - 3.0 V to 3.6 V
     - 7 (``sg13g2_IOPadIOVdd``)
   * - ``IOVSS``
     - pad ground
     - 0 V
     -
     - 7 (``sg13g2_IOPadIOVss``)

The core pads stand in pairs, two on the west edge, one on the south edge
and four on the north edge. The I/O pairs stand one on the west edge, three
on the east edge beside the output pads, one on the south edge and two on
the north edge. Connect every supply pad. The sign-off run of the first
routed layout (``runs/first-routed-rev135.rst``) gave 80.6 mW on the
testbench workload at 135 MHz and a static drop of 0.64% on ``VDD`` and
0.57% on ``VSS``, with the supply fed at the core supply pads.

Pads
----

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The
table is generated from a routed database by
``make -f flow/Makefile pad_list REV=<rev>``, and the positions are those of
the bond pad centres.

.. include:: pads.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - rev135
     - rev140
     - Scan shift
   * - ``core_clk``
     - south edge, at the southwest corner
     - 7.407 ns (135 MHz)
     - 7.143 ns (140 MHz)
     - 50 ns
   * - ``io_clk``
     - west edge
     - 50 ns (20 MHz)
     - 50 ns (20 MHz)
     - 50 ns

The two clocks are asynchronous to each other, and the chip needs no phase
relation between them. ``io_clk`` is the bus clock that the front end
forwards with the sample bus. The constraints give both clocks 0.2 ns of
setup and 0.05 ns of hold uncertainty. The clock trees are built inside the
chip, and their insertion from the pad is limited to 3.5 ns at every corner
(3.280 ns for ``core_clk`` at slow_1p08V_125C on the first routed layout,
``check_clocks``). The timing views hold the trees as clock-tree arcs of
``core_clk`` and ``io_clk``.

Bus timing at the pins
----------------------

Both buses are timed at the pins against the rising edge of ``io_clk`` at
its pin, and one word moves on each bus in every ``io_clk`` cycle at most.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Requirement
     - Constraint
   * - ``smp_data[15:0]``, ``smp_tag``
     - in
     - valid from 20 ns after a rising edge until 2 ns after the next one
     - input delay 20 ns maximum, 2 ns minimum
   * - ``res_data[15:0]``, ``res_valid``, ``res_frame``
     - out
     - valid within 25 ns of the launching edge into 10 pF, held until the
       next edge
     - output delay 25 ns maximum, 0 ns minimum, 10 pF load

The constraints drive every input from an ``sg13g2_buf_4``. The 10 pF board
load lies above the output pad's Liberty limit of 2.1 pF, but inside its
delay tables (up to 15 pF at the slow corner), and the timing views give the
output arcs over 1 pF to 15 pF.

Reset
-----

``rst_n`` is active low and resets both clock domains at once,
asynchronously. Hold it low for at least 200 ns with both clocks running.
Each domain leaves reset on the second rising edge of its own clock after
``rst_n`` rises, through a reset synchroniser. The words of the first 8
``io_clk`` cycles after ``rst_n`` rises may be lost, so ``smp_tag`` must not
rise within those cycles. ``res_valid``, ``res_data`` and ``res_frame`` are
0 from the start of reset until the first word of the next report.

Test mode and scan
------------------

In operation hold ``test_mode`` and ``scan_en`` at 0. ``scan_in`` is then
ignored and ``scan_out`` is undefined. For a scan test hold ``test_mode`` at
1 for the whole test. It bypasses the reset synchronisers, so that
``rst_n`` drives every reset directly. ``scan_en`` at 1 shifts the chains
and opens every clock gate, and at 0 the next clock edge captures.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flip-flops
   * - 0 to 4
     - ``scan_in[0]`` to ``scan_in[4]``
     - ``scan_out[0]`` to ``scan_out[4]``
     - ``core_clk``
     - 2,389 each
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``io_clk``
     - 208

The lengths were traced on the hand-off netlist of the first routed layout
by ``tests/scan/scan_netlist.py``. Shift both clocks at 50 ns. The tester
changes ``scan_in`` from 4 ns to 60% of the period after the chain's clock
edge at the pins (input delay 4 ns minimum, 30 ns maximum). ``scan_out`` is
valid from 60% of the period after the edge (output delay 20 ns maximum)
until the next edge. The chains are stitched by location in each layout, so
take their order from the revision's own netlist.

Revisions
---------

rev140 is the rev135 database after timing ECO rounds, so both revisions
have the same pads and the same function at the pins.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk``
     - Database
     - Hand-off
   * - rev135
     - 7.407 ns
     - ``build/irx_top/final.odb``
     - ``make handoff REV=rev135``
   * - rev140
     - 7.143 ns
     - ``build/irx_top_rev140/final.odb``
     - ``make handoff REV=rev140``

Each revision is signed off at its own ``core_clk`` period, with ``io_clk``
at 50 ns, in func mode (``test_mode`` and ``scan_en`` at 0) and in shift
mode (both at 1, every clock at 50 ns), at three corners, with a 5% derate
for on-chip variation. The timing views use these libraries of the kit at
each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - I/O pads
     - SRAMs
   * - slow_1p08V_125C
     - 1.08 V, 125 C
     - 1.08 V and 3.0 V, 125 C
     - 1.08 V, 125 C
   * - typ_1p20V_25C
     - 1.20 V, 25 C
     - 1.2 V and 3.3 V, 25 C
     - 1.20 V, 25 C
   * - fast_1p32V_m40C
     - 1.32 V, -40 C
     - 1.32 V and 3.6 V, -40 C
     - 1.32 V, -55 C

The kit has no fast SRAM view at -40 C, so the flow and the views take the
SRAMs' -55 C view at the fast corner.

Status and open items
---------------------

Both revisions were built and signed off from one clean checkout in one
build (run ``clean-build-1``). rev135 is signed off: SIGNOFF PASS, with no
open item. rev140 is not: its sign-off fails on one item, the antenna rule
on one net, ``u_core/u_pass/pass_addr[81]``, whose Metal3 wire reaches a
ratio of 469.65 against 200 at a nand2 input in one port; its antenna
diodes join the net above that wire. Until that is mended, release 1.0 is
not signed off, and rev140's database is not for manufacture.
rev135's utilization is 55.3%.

.. list-table::
   :header-rows: 1

   * - Item
     - rev135, at 7.407 ns
     - rev140, at 7.143 ns
   * - setup, every corner and mode
     - met (+0.415 ns at slow_1p08V_125C)
     - met (+0.083 ns at slow_1p08V_125C)
   * - hold, every corner
     - met (+0.044 ns at fast_1p32V_m40C)
     - met (+0.043 ns at fast_1p32V_m40C)
   * - recovery and removal on the core reset
     - met
     - met
   * - slew, capacitance and fanout, every corner and mode
     - met
     - met
   * - ``core_clk`` insertion and skew at slow_1p08V_125C
     - 3.111 ns and 0.445 ns (limits 3.5 ns and 0.6 ns); 0.401 ns at fast_1p32V_m40C
     - 3.114 ns and 0.449 ns; 0.400 ns at fast_1p32V_m40C
   * - clock pins slower than 150 ps at typ_1p20V_25C
     - none (worst 114.88 ps)
     - none (worst 138.24 ps)
   * - DRC, main rules
     - no marker
     - no marker
   * - routing layers
     - signals and ports on Metal1 to Metal5
     - the same
   * - antenna
     - no violation
     - one net over the rule (open)
   * - parasitics
     - every net extracted whole
     - every net extracted whole
   * - RTL comparison, equivalence, LVS
     - pass; LVS clean
     - pass; LVS clean
   * - static IR drop
     - 0.57% on VDD, 0.50% on VSS
     - 0.59% on VDD, 0.51% on VSS
   * - power on the workload at typ
     - 71.9 mW
     - 74.1 mW
   * - cells changed against rev135; SRAMs, pads, grid and clock tree
     - -
     - 0.44% of the cells (at most 4%); SRAMs, pads, grid, every clock
       cell and the clock nets' pins unchanged

These were not run or not checked:

* the kit's extra DRC rules and its stricter antenna deck on the clean
  build's rev140 layout. On its rev135 layout the extra rules pass, and the
  stricter deck finds two pairs of gates (one register input, one delay
  cell input) at cumulative ratios of 201.4 and 202.4 against 200, which
  are left as they are (run ``extra-rules-1``);
* ``make handoff`` and ``handoff_compare`` on the clean build's rev140
  layout. On its rev135 layout both ran (``make handoff REV=rev135``, each
  view in about 40 s, exit 0): the hand-off sessions' flat worst slack was
  +0.415 ns of setup at slow_1p08V_125C and +0.044 ns of hold at
  fast_1p32V_m40C, the sign-off's figures, and the pad list that it
  generated equals the committed one. The other hand-off figures in this
  guide come from the earlier layouts of both revisions (seventh closure
  layout and round 8). The views were not read by any tool other than
  OpenROAD and OpenSTA;
* timing of scan capture (``test_mode`` at 1 and ``scan_en`` at 0), which
  is not a mode of the constraints, and test patterns, of which none are
  delivered;
* the timing views beyond the comparison at the ports in func mode, and
  shift mode, which has no view;
* the abstract, which was read back only by OpenROAD's LEF reader and was
  not placed in a package or a higher level.
