Bubaque-IRX testbench
=====================

The top-level testbench ``irx_tb`` drives ``irx_top`` at its pins only. It
plays a prepared stimulus on the sample bus, collects every report word from
the result bus and compares it with the words that the reference model
expects. Each run of the testbench plays one case, named by ``+test=NAME``,
from two files in ``tests/cases``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.stim.hex``
     - one entry for each sample-bus word, run of equal words, reset pulse,
       clock stop or change of the ``core_clk`` period
   * - ``NAME.expect.hex``
     - every report word in order, with the first word of each report and the
       reports that a reset may cut marked, a mark at each reset, and a mark
       at the first change of the ``core_clk`` period

Both files are written by ``tb/gen_cases.py``, which builds the stimulus with
the model's stimulus helpers, feeds every word that the receiver takes to the
model and writes the reports that the model sends.

Clocks and bus timing
---------------------

``io_clk`` runs at 50 ns and ``core_clk`` at the period given by
``+period_ns`` (7.407 ns if none is given), until a case sets another
period: the workload does so to time its worst-case pass at both
revisions' periods. Either clock stops only where a case asks for it. ``test_mode``, ``scan_en`` and
``scan_in`` are held at 0. The testbench changes ``smp_data`` and
``smp_tag`` 25 ns after each rising edge of ``io_clk`` and samples
``res_data``, ``res_valid`` and ``res_frame`` 40 ns after it, so that both
buses are used within their specified timing.

Checks
------

Every run makes these checks:

* Each word sent with ``res_valid`` high equals the next expected word, and
  ``res_frame`` is high exactly on the first word of each report. The first
  mismatches are printed with their index, the word received and the word
  expected.
* While ``res_valid`` is low, ``res_data`` and ``res_frame`` are 0.
* From 1 ns after ``rst_n`` falls, and for as long as it is low, the three
  outputs are 0. After reset no word may appear before the next expected
  report.
* At each reset every report before it is complete, apart from the one
  report that the case marks as cut, which may stop after any number of
  words (including none).
* At the end every expected word has arrived, within 25,000 ``io_clk``
  cycles of the last stimulus entry.
* Each pass takes at most 16,000 ``core_clk`` cycles, measured as the
  interface specification defines the pass time and counted at the
  ``core_clk`` period at which the pass started. Passes during which
  ``io_clk`` was stopped are not timed, and a period change within a pass
  fails the run. ``+max_pass_cycles=N`` lowers the bound, and a value above
  16,000 fails the run.

A watchdog stops a run that exceeds its stimulus length by more than the
drain time. The last line is ``BENCH PASS`` when no check failed, else
``BENCH FAIL``. The workload run also prints ``FIGURE pass_cycles N``, the
longest of all its passes in ``core_clk`` cycles, and ``FIGURE
pass_cycles_135mhz`` and ``FIGURE pass_cycles_140mhz``, the longest of those
timed at 7.407 ns and at 7.143 ns; it fails when it has timed no pass at
either period. The sign-off holds ``bench_pass_cycles`` to 16,000 in both
revisions, and each revision's own figure as well. ``make pass_time_bad``
runs the workload with the bound at 14,500 cycles, between the worst-case
pass at 7.407 ns and at 7.143 ns, and passes only when the bench fails on
the pass timed at 7.143 ns and on nothing else; CI and the own checks run
it.

The testbench does not depend on the timing of the design. Report words may
come with any gaps, and the generator keeps every event whose outcome
depends on timing away from the moments where it could change the result:

* a dwell start follows a dwell end by at least 3,000 ``io_clk`` cycles,
  unless the case provokes an overrun;
* a pulse header or packet that sets a report flag during a pass comes
  within 300 ``io_clk`` cycles of the dwell end, well before the report's
  word T0 can be sent;
* the model is given only the words that the receiver surely takes after a
  reset, from the ninth rising edge of ``io_clk`` after ``rst_n`` rises, or
  when ``core_clk`` was stopped as ``rst_n`` rose, from the ninth edge after
  the core side has surely left reset;
* ``smp_tag`` never rises in the first eight ``io_clk`` cycles after
  ``rst_n`` rises, so those words are either samples or control words that
  began before the release, and the receiver ignores them whether it takes
  them or not;
* a control word never follows a sample that the receiver may or may not
  have taken as it leaves reset, so both agree on when the first packet
  starts.

``core_stop`` goes beyond the interface specification, which requires
``core_clk`` to run without pause while ``rst_n`` is high, apart from a stop
as ``rst_n`` rises. The run holds
``core_clk`` low for 200 ns at a time while samples keep arriving, and it
expects every word to be kept. On the RTL, holds of up to 250 ns keep every
word and holds of 300 ns lose some. These limits come from this run with the
hold swept from 50 to 450 ns in steps of 50 ns, at 7.407 ns and at 7.143 ns.
If the ingress buffer is ever made smaller, shorten the hold
(``CORE_HOLD_NS`` in ``tb/gen_cases.py``) rather than drop the run.

Note that the first word after each reset is a deliberate test of the
specification's reset timing. The word sampled on the ninth rising edge of
``io_clk`` after ``rst_n`` rises is an idle sample, and a packet starts on
the next edge. In ``reset_traffic`` the bus carries control words that look
like dwell starts from the fall of ``rst_n`` up to that sample, so the sample
alone arms the receiver for the packet. A receiver that loses that sample
ignores the packet, and one that is armed too early starts a false dwell.

Runs
----

The sign-off takes at most twelve runs, and the testbench has twelve, so a
new case must be added to an existing run.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Run
     - Stimulus
     - What it checks
   * - ``workload``
     - three dwells back to back: every cell above threshold with the echo
       limit at 255, then echoes only in gates 112 to 127 (pair 0 alone lit,
       so every bin of those gates is above threshold and every other cell is
       0), then every cell above threshold with gate offset 37 and two
       repeats, all at the run's period; then the late-echo dwell again with
       ``core_clk`` at 7.407 ns and at 7.143 ns. ``+period_passes=0`` ends
       the run at the first period change, as the power check of each
       revision runs it, so that its activity is that of the three dwells at
       the revision's period
     - reports under sustained load, and the longest pass (``FIGURE
       pass_cycles``), whose worst case is the late-echo dwell at 7.143 ns
   * - ``reset_traffic``
     - resets in a pulse, in a pass and in a long report on a code pair
       other than the reset one, the last two with control words held on the
       bus up to the first cycle that the receiver takes and a packet right
       after it, and settings left pending by the last reset
     - a cut report, report sequence back to 0, settings back to their reset
       values, no word lost from the ninth cycle after release
   * - ``reset_short``
     - 200 ns resets, the power-on reset included, with their start stepped
       across the ``io_clk`` period, landing in packets, pulses and idle time,
       then in a report and at the start of a pass
     - reset at the minimum length at every phase of a transfer between the
       clocks, and a correct dwell on the settings sent after the last reset
   * - ``reset_domain``
     - ``rst_n`` released while ``io_clk`` is stopped, then while
       ``core_clk`` is stopped with packets sent to the running side
     - each domain alone out of reset, no word taken while the core is in
       reset, normal dwells afterwards
   * - ``queue_stall``
     - four gates whose 16 bins are all above threshold (two of them
       adjacent) among a scene of steady echoes, then the same dwell with the
       echo limit inside the second flat gate
     - stalls at the direction unit's queue, with no echo lost or reordered
   * - ``full_scale``
     - one dwell of 16 repeats with -128 samples; interference sets the block
       exponents of antennas 0 to 3 to 0, 3, 1 and 2, an echo of accumulated
       size 6,400 on every antenna sits exactly at the threshold and a
       slightly weaker one below it; two equal echoes at bins 1 and 3 near
       full scale on antenna 1
     - the exponent rule at the largest integration count, detection on the
       fixed scale with unequal exponents whose largest is not on antenna 0,
       and the transform near full scale
   * - ``dwell_sync``
     - a reset released at pair 4 of a dwell, a dwell start and a B pulse
       during the next pass, a dwell with the A header of pair 6 missing, a
       dwell start within a dwell and a dwell start whose pair index is 42
     - pulses dropped until a dwell start, the overrun flag with no short
       pulse flag, the abandoned count, the pair index of a dwell start taken
       as 0
   * - ``config_timing``
     - new settings (codes, gate window, threshold, positions, fit, echo
       limit) between the pulses of a dwell, and an echo limit and an early
       dwell start during its pass
     - the running dwell and its report use the old settings, the later of two
       packets stands, the next dwell uses the new settings
   * - ``packets``
     - a reset that ends inside a fit-matrix packet whose later words look
       like dwell starts, settings sent before the first dwell start with
       unused bits set, a truncated packet, unknown packet types with
       packet-like words behind them, a pulse cut short by a packet, packets
       directly followed by a pulse header, then a pulse of 700 chips at gate
       offset 1023
     - no false pulse after reset, settings before the first dwell start
       used and the later of two packets standing, packet error and short
       pulse flags and their clearing, the full width of the gate offset
   * - ``scenes``
     - three seeded random scenes with arrival directions on two arrays, with
       varied code pairs, gate offsets (0, 60 and 1), repeats (3, 1 and 4),
       thresholds and echo limits, idle samples after each pulse of the
       second; a strong echo in the first crosses 2^13 only in the last
       repeat, and one in the third sits exactly at a threshold above 65,535.
       Then two dense scenes with an echo in every other gate (6 repeats, 206
       echoes) and in every gate (gate offset 23, 180 echoes and 121 cells
       not sent), from directions up to 0.9 off the axis on two arrays whose
       baselines reach 2.8 wavelengths, the second with a fit matrix whose
       entries are scaled and offset at random
     - amplitudes, echo list and direction fit on general data, the exponent
       rule at the last repeat, both words of the threshold, large Doppler
       tones through every lane and twiddle of the transform, pairs that the
       fine fit unwraps by whole turns, a fit matrix other than the array's
       own
   * - ``io_stop``
     - ``io_clk`` stopped for 3 cycles in a pulse, for 1, 900 and 7 cycles
       during a report of 1,152 words, and for 100 cycles between reports
     - no sample lost, the pass holds and the report resumes intact
   * - ``core_stop``
     - one dwell with ``core_clk`` held low for 200 ns once in every pulse,
       at a different phase of ``io_clk`` each time. Consecutive holds are
       577 words apart, so they meet every word count modulo 16 twice
     - no sample lost or repeated while the core side is held, with the
       ingress buffer filled close to its limit at every read position

Surviving mutants
-----------------

The sign-off's mutants check draws 30 mutants over all modules. Against the
first eleven runs, four of the default draw survived in the sign-off run of
the first routed layout, numbers 8, 12, 13 and 30 in its ``mutants.csv``.
``core_stop`` was added for number 13. The other three change no output in
operation, for the reasons below, so no run can catch them.

Each of the four was applied by hand to a scratch copy of the RTL, and all
twelve runs were played on each copy at 7.407 ns. Mutant 13 fails
``core_stop``, where no report arrives, and passes the other eleven runs.
Mutants 8, 12 and 30 pass all twelve. A sign-off run of the mutants check
alone, on the same draw with the twelve runs, catches 27 of 30 over all
modules (13 by ``core_stop``) and 20 of 20 in control logic, and leaves 8,
12 and 30 as survivors.

Mutant 13 holds bit 1 of the write side's copy of the read pointer at 0 in
the full compare of ``u_ingress_fifo``. With the specified clocks the core
side takes each word within a few core cycles, so the buffer never fills. The
mutated compare reports full with five words waiting at read pointer values 3
and 11, and with seven at 2 and 10. Only a held ``core_clk`` lets that many
words wait, and then the buffer refuses samples in the middle of a pulse,
which loses the dwell.

Mutant 8 removes the reset of ``stage2`` in
``u_ingress_fifo.g_ptr_sync[3].u_rd_to_wr``, the write side's copy of bit 3
of the Gray read pointer. Without its reset the flop takes the reset value of
``stage1`` on the first ``io_clk`` edge after ``rst_n`` falls. That edge
always lies within the write side's reset, which ends only on the second
edge after ``rst_n`` rises, even when ``io_clk`` is stopped for the whole
reset pulse. A stale value therefore exists only while the write side is in
reset and writes no word. A scratch case that pulsed ``rst_n`` 24 times
while ``io_clk`` was stopped, which the specification does not allow, left
the flop at 1 on 15 ``io_clk`` edges in reset, and the mutated copy passed
it.

Mutant 12 holds ``word == WORD_IDLE`` at 1 in the formatter's
``pass_start``. This shows only if ``dwell_done`` rises while the formatter
is in a report. The integrator raises ``dwell_done`` once for each dwell that
it completes, and it drops every pulse header from the last chip of a dwell
until ``pass_end``, which the formatter raises as it returns to
``WORD_IDLE``. No dwell can therefore complete during a report. At the pins
this is the rule that a pulse header during a pass is dropped (interface
specification, section Dwells), which ``dwell_sync`` and ``config_timing``
exercise. A finished report whose last words are still in the output buffer
does not count, because the formatter is idle by then. A scratch copy of the
RTL with a check on this condition saw 27 rises of ``dwell_done`` over the
twelve runs, none of them during a report.

Mutant 30 reads the constant 7 as 5 in ``fine_init_l_d`` of ``phase_fit``,
so the fine accumulator of l is loaded with the coarse l at frame 5 instead
of frame 7. The narrow multiplier has two register stages, so frames 5 and 6
add the products of frames 3 and 4, where no fit coefficient is selected and
the operand is 0 (``fine_gl`` covers frames 5 to 10 and ``fine_gm`` frames 11
to 16). The coarse l is stored only at frame 8, so frames 5 and 7 load the
same value, and from frame 7 on both versions hold the same sum. The frame
count and ``pipe_clk`` move only when the direction unit advances, so its
stalls do not change this. A scratch copy of the RTL with a second
accumulator started at frame 5 compared the two sums in frames 8 to 13,
13,194 times over the twelve runs, and found no difference. Started at frame
8 instead, the second accumulator differs in ``scenes``, so the comparison
does see a wrong start.

Building and running
--------------------

You build the testbench with Verilator on the RTL and the SRAM, standard
cell and pad models of the PDK. The pad models drive their pad pins, which
Verilator reports as an assignment to an input, so that check is turned
off::

    LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
    verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN --top-module irx_tb +define+FUNCTIONAL \
        $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
        $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $LIB/sg13g2_stdcell/verilog/sg13g2_udp.v \
        $LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
        $LIB/sg13g2_io/verilog/sg13g2_io.v \
        rtl/*.sv tb/irx_tb.sv -Mdir build/tb/obj

which ``make bench_build`` runs, and run each case from the project's root::

    build/tb/obj/Virx_tb +test=workload +period_ns=7.143

To follow a run, add ``+verbose=1``, which prints each dwell end, reset edge
and report start, or ``+verbose=2``, which also prints every word received
next to the word expected.

Regenerating the cases
----------------------

The cases are committed. After a change to the model, its stimulus helpers
or the generator, you write them again with::

    python3 tb/gen_cases.py            # every run
    python3 tb/gen_cases.py packets    # one run

The generator is seeded (``--seed``, with a fixed default), so the files
change only when their inputs do. It prints each run's length and the
reports that it expects. It stops with an error when a case would depend on
timing that the specification leaves free, for example a control word late
in a pass, ``smp_tag`` rising within eight cycles of a release or a reset
edge that meets an ``io_clk`` edge.
