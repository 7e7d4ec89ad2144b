Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row gives a case that failed on the
plan as first written, its severity, the fix now in the specification, and
the bench run or flow run that covers it. The bench runs are described in the
testbench guide. A row whose run has not passed yet is listed as open in the
README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every cell above threshold, echo limit 255, two lanes at 140 MHz: the
       first 255 echoes lie in gates 0 to 15, the pass stalls on the output
       buffer while about 1,040 report words drain, and the remaining gates
       still need 12,544 lane cycles, about 19,500 cycles in all.
     - high
     - Cross-spectra are formed only for echoes within the echo limit, the
       transforms never wait for the output, and detection and output trail
       behind through the cube.
     - bench run ``workload``, which times its worst-case dwell at 7.407 ns
       and at 7.143 ns (``FIGURE pass_cycles``, the longest pass: 14,651
       cycles at 7.143 ns, 14,392 at 7.407 ns, in the sign-off bench runs of
       commit ``6c865be``, run record pass-time-1)
   * - R2
     - One gate with all 16 bins above threshold and three lanes: 96
       cross-spectra in 32 cycles against 384 cycles of direction fitting,
       which needed a queue of about 90 cross-spectra.
     - medium
     - The direction unit takes echoes from a queue of two, and the
       cross-spectrum step stalls while it is full.
     - bench run ``queue_stall``
   * - R3
     - Slot 1 at 30,000 + j30,000 and slot 9 at -30,000 - j30,000 give
       39,197 + j16,236 after the first stage, and two equal echoes in bins 1
       and 3 give 35,460 in a middle stage: both wrap in 16 bits.
     - medium
     - Accumulation keeps every I and Q below 2^14, every transform stage
       halves with rounding, and the spectra's exponent is the accumulation
       exponent plus 4.
     - bench run ``full_scale``; model known-answer tests of the transform
   * - R4
     - Reset released 100 pulses into a 128-pulse dwell: counting pulses
       alone takes the next header as pair 0 and never regains step; a lost
       header or an overrun shifts the count the same way.
     - high
     - The pulse header carries the pulse code, the pair index and a dwell
       start bit. After a reset, an overrun or an unexpected header the
       receiver waits for a dwell start, and the first pulse of each slot
       writes instead of adding.
     - bench run ``dwell_sync``
   * - R5
     - The SRAM's slow-corner hold of 0.94 to 1.05 ns on ``A_DIN`` and 0.85
       to 0.94 ns on ``A_ADDR`` against a flip-flop's 0.38 ns clock to
       output: every input about 0.65 ns short.
     - medium
     - SRAM clocks stay balanced with the tree, ``A_BM`` is tied high, and
       hold is repaired with delay cells in the channels.
     - hold at the slow and fast corners in the sign-off timing of the first
       routed layout: the SRAM inputs still miss by up to 0.202 ns at the
       slow corner (open)
   * - R6
     - A grid at 2.45% drop at 135 MHz reads about 2.54% at 140 MHz, and the
       ECO may not change the grid.
     - medium
     - The grid is built for at most 2.3% per rail at 135 MHz.
     - the ir check: 0.64% on VDD and 0.57% on VSS at 135 MHz on the first
       routed layout, fed from the supply pads; the 140 MHz revision is not
       run yet
   * - R7
     - The unit estimates add to 32,000 cells with no room for clock and
       scan-enable buffers and SRAM hold cells, and the sizing rule then
       picks two lanes, the case of R1.
     - medium
     - The pass budget holds at every lane count it allows, and the lane
       count is set from synthesis and placement counts.
     - cell counts at synthesis and placement in the run records
   * - R8
     - The 135 MHz closure kept 0.25 ns for a 0.264 ns period step; the east
       edge needed 26 of 27 pad places; the SRAM's fast view is at -55 C.
     - low
     - 0.3 ns margin at 135 MHz; core supplies off the east edge (24 pads);
       the -55 C view is used as the fast view.
     - ECO timing, the pad list check, the sign-off corner check (not run
       yet)
   * - R9
     - Unequal block exponents: an echo of true size 6,400 on every antenna
       with antenna 0 at exponent 5 and the others at 2 is stored as 200,
       1,600, 1,600 and 1,600; summed unaligned against one threshold it
       changes with interference in other gates.
     - high
     - Magnitudes are aligned to the largest exponent before the sum, the
       threshold is on a fixed scale (``S * 2^E >= T``), and the report gives
       every exponent.
     - bench run ``full_scale`` (antenna exponents 0, 3, 1 and 2, the largest that 16 repeats reach, with the largest on antenna 1); model known-answer test
   * - R10
     - Echoes only in gates 112 to 127 with echo limit 255: the first echo
       can leave only after the transforms of 113 gates, then 1,036 words
       drain, about 14,500 cycles at two lanes before overhead.
     - high
     - The budget is recomputed for this case at every lane count, the
       transform's overhead is held to 12 cycles, and the lane count is set
       only where the measured pass keeps a margin (two lanes: 14,651 cycles
       at 7.143 ns, see the plan's sizing).
     - bench run ``workload``, whose dwells include this case
   * - R11
     - Configuration sent right after reset is discarded while the parser
       waits for the first pulse header, and a reset ending inside a packet
       can take a payload word for a header.
     - medium
     - After reset the parser waits until ``smp_tag`` has been low and then
       rises, and accepts a packet of any type from that word.
     - bench run ``packets``
   * - R12
     - A dwell start that arrives during a pass (an overrun) loaded the new
       settings, so the rest of the running pass used them.
     - medium
     - Pending settings become active only at an accepted dwell start, never
       during a pass.
     - bench run ``config_timing``
   * - R13
     - A sample of -128 against a code chip of -1 sixteen times gives 2,048,
       which does not fit the 12-bit correlator output.
     - low
     - The sample value -128 is read as -127.
     - bench run ``full_scale``
