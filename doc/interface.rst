Bubaque-IRX interface
=====================

Bubaque-IRX takes baseband I/Q samples of four antennas on the sample bus,
compresses the pulses of a 16-chip complementary code pair, integrates them
into a range-Doppler cube, and at the end of each dwell sends a report with
the amplitude of every range gate and a list of echoes with their arrival
direction on the result bus. This document gives everything that you can see
at the pins. Every number that a test needs is stated here once.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Edge
     - Function
   * - ``io_clk``
     - in
     - 1
     - west
     - 20 MHz bus clock, forwarded by the front end with the sample bus
   * - ``smp_data``
     - in
     - 16
     - west
     - sample or control word, sampled on the rising edge of ``io_clk``
   * - ``smp_tag``
     - in
     - 1
     - west
     - high for a control word
   * - ``res_data``
     - out
     - 16
     - east
     - report word, launched on the rising edge of ``io_clk``
   * - ``res_valid``
     - out
     - 1
     - east
     - high for each cycle that carries a report word
   * - ``res_frame``
     - out
     - 1
     - east
     - high with the first word of each report
   * - ``core_clk``
     - in
     - 1
     - south
     - 135 MHz processing clock (140 MHz in the second revision); apart from a
       stop as ``rst_n`` rises, it must run without pause while ``rst_n`` is
       high
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous reset, active low
   * - ``test_mode``
     - in
     - 1
     - south
     - 0 in operation, 1 for the whole of a scan test
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 6
     - south
     - scan chain inputs, ignored in operation
   * - ``scan_out``
     - out
     - 6
     - south
     - scan chain outputs, undefined in operation

``core_clk`` and ``io_clk`` are asynchronous to each other. In operation
``test_mode`` and ``scan_en`` must be held at 0.

Bus timing
----------

Both buses are timed at the pins against the rising edge of ``io_clk`` at its
pin.

.. list-table::
   :header-rows: 1

   * - Bus
     - Requirement
   * - ``smp_data``, ``smp_tag``
     - valid from 20 ns after a rising edge of ``io_clk`` (input delay 20 ns
       maximum) until 2 ns after the next rising edge (input delay 2 ns
       minimum)
   * - ``res_data``, ``res_valid``, ``res_frame``
     - valid at the pin within 25 ns of the launching edge of ``io_clk`` into
       a 10 pF load, so that you can sample them on the next rising edge

One word moves on each bus in every ``io_clk`` cycle at most. ``io_clk`` may
run slower than 20 MHz, with no cycle or half cycle shorter than at 20 MHz,
and may stop in any cycle, which only delays the words on both buses.

Sample bus
----------

Every cycle of ``io_clk`` carries one word. A word with ``smp_tag`` low is a
sample word and a word with ``smp_tag`` high is a control word.

A sample word holds one complex sample of one antenna.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:8
     - Q, two's complement
   * - 7:0
     - I, two's complement

A chip is four consecutive sample words, for antennas 0, 1, 2 and 3 in that
order. The value -128 is read as -127 in both I and Q, so that every sample
lies in -127 to 127.

Control words form packets. A packet starts with a control word that follows
a sample word, or with the control word after a complete packet. The first
word gives the packet type in bits 15:12, and the payload words follow as
control words. A packet is complete when its last payload word arrives.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Payload words
   * - 1
     - pulse header
     - 0
   * - 2
     - code pair
     - 2
   * - 3
     - gate window and integration count
     - 2
   * - 4
     - detection threshold
     - 2
   * - 5
     - antenna positions
     - 6
   * - 6
     - direction fit matrix
     - 12
   * - 7
     - echo limit
     - 1

A packet that a sample word cuts short is a truncated packet and is
discarded. A packet with type 0 or 8 to 15 is discarded together with the
control words that follow it up to the next sample word. Either case sets the
packet error flag of the next report. Control words after a complete packet
start the next packet.

Pulse header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - 1
   * - 11
     - pulse code: 0 for A, 1 for B
   * - 10
     - dwell start, set on the first A pulse of a dwell
   * - 9:8
     - 0
   * - 7:0
     - pair index within the dwell, 0 to 255

The sample words that follow a pulse header are the pulse's chips, chip 0
first. A pulse needs ``gate_offset + 143`` chips. Sample words after those
are ignored up to the next control word. An accepted pulse whose chips are
cut short by a control word is a short pulse.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

The lower 12 bits of a configuration packet's first word are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Payload word
     - Field
     - Reset value
   * - 2
     - 1
     - code A, bit i is chip i: 1 for +1, 0 for -1
     - ``16'h47B7``
   * - 2
     - 2
     - code B, same format
     - ``16'hB8B7``
   * - 3
     - 1
     - bits 9:0, ``gate_offset``, chips before gate 0
     - 0
   * - 3
     - 2
     - bits 3:0, ``repeats`` minus 1 (1 to 16 repeats)
     - 0
   * - 4
     - 1
     - threshold ``T`` bits 31:16
     - ``16'hFFFF``
   * - 4
     - 2
     - threshold ``T`` bits 15:0
     - ``16'hFFFF``
   * - 5
     - 1 to 6
     - positions ``x1``, ``y1``, ``x2``, ``y2``, ``x3``, ``y3`` of antennas
       1 to 3, two's complement, in units of 1/1024 wavelength (antenna 0 is
       at the origin)
     - 0
   * - 6
     - 1 to 6
     - ``Gl[0]`` to ``Gl[5]``, two's complement
     - 0
   * - 6
     - 7 to 12
     - ``Gm[0]`` to ``Gm[5]``, two's complement
     - 0
   * - 7
     - 1
     - bits 7:0, ``echo_limit``, 0 to 255
     - 0

Unused payload bits are ignored. The reset codes are the 16-chip Golay pair.

A complete packet updates the pending settings. The pending settings become
the active settings at an accepted dwell start (see Dwells), and a dwell and
its report use only its active settings. A packet that arrives during a dwell
or during a pass therefore acts from the next accepted dwell start. If two
packets of one type arrive before a dwell start, the later one stands.

Dwells
------

A dwell is ``repeats`` repeats of 16 pulse pairs, so its pair index runs from
0 to ``16 * repeats - 1``. Each pair is an A pulse followed by a B pulse with
the same pair index. Pair p is integrated into slot ``p mod 16``.

The receiver accepts a pulse header when it is the one that it expects:

* With no dwell in progress and no pass running, it expects a dwell start: an
  A header with the dwell start bit set. Its pair index is taken as 0. Any
  other header is dropped.
* Within a dwell, after pulse A of pair p it expects B of pair p, and after B
  of pair p it expects A of pair p + 1 without the dwell start bit. The dwell
  start bit of a B header is ignored.

A dwell start header is accepted at any time except during a pass. Within a
dwell it abandons the dwell in progress and starts a new one. Any other
unexpected header, and a short pulse, abandons the dwell in progress. The
receiver then waits for the next dwell start. Each abandoned dwell counts in
the next report's header. A dwell start that cuts a pulse short abandons that
dwell once and sets the short pulse flag. Sample words outside an accepted
pulse are ignored.

The dwell is complete after the B pulse of its last pair. The Doppler pass
then starts. A pass ends when its report's last word has entered the output
buffer. A pulse header sampled within the 16 ``io_clk`` cycles before the
edge that launches the report's last word is either dropped, with the
overrun flag, or taken; one sampled earlier in the pass is dropped. A pulse
header that arrives during a pass is dropped, dwell start or
not, and sets the overrun flag of that pass's report (of the next report if
the report's word T0 has already been sent). The receiver then waits for a
dwell start that arrives after the pass has ended.

Processing
----------

Correlation
~~~~~~~~~~~

For each antenna, pulse and range gate g (0 to 127), with chips s[n] of the
pulse and code chips c[i] of the pulse's code (A or B):

``y[g] = sum over i = 0..15 of c[i] * s[gate_offset + g + i]``

computed separately on I and on Q. Every ``y`` lies within -2032 to 2032.

Integration and block exponent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each antenna has a block exponent ``e`` and a flag, both cleared at each
dwell start. The
rounding shift is ``rnd(v, k) = floor((v + 2^(k-1)) / 2^k)`` for k > 0 and
``v`` for k = 0. For pair p in repeat ``r = p div 16``, slot ``s = p mod 16``,
gate g and antenna a, on I and Q alike:

* A pulse, repeat 0: ``x = rnd(yA, e)``.
* A pulse, later repeats: ``x = rnd(x, d) + rnd(yA, e)``, where ``d`` is 1
  if ``e`` rose at the end of the previous repeat, else 0.
* B pulse: ``x = x + rnd(yB, e)``.

The antenna's flag is set when any value that it writes has an I or Q of
magnitude 2^13 or more. At the end of each repeat except the last, the
exponent of each antenna whose flag is set rises by 1, and the flags are
cleared. The exponent does not change after the last repeat, because no later
A pulse could rescale the slots. This keeps every I and
Q below 2^14 in magnitude at all times. The accumulated value of a cell is
``x * 2^e`` in units of the correlator output.

Doppler transform
~~~~~~~~~~~~~~~~~

After the dwell each gate and antenna gets a 16-point radix-2 transform over
its slots, decimation in frequency, with every stage halved:

* stages m = 0 to 3, span ``h = 8 >> m``; for each block start i0 (a multiple
  of 2h) and j = 0 to h - 1, with ``a = x[i0 + j]``, ``b = x[i0 + j + h]``
  and ``t = j << m``:
* ``x[i0 + j] = rnd(a + b, 1)`` on I and Q;
* ``d = a - b``, then ``x[i0 + j + h].I = floor((d.I * C[t] + d.Q * S[t] +
  2^14) / 2^15)`` and ``x[i0 + j + h].Q = floor((d.Q * C[t] - d.I * S[t] +
  2^14) / 2^15)``.

.. list-table:: Twiddle factors, ``W^t = (C[t] - j S[t]) / 16384``
   :header-rows: 1

   * - t
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - C[t]
     - 16384
     - 15137
     - 11585
     - 6270
     - 0
     - -6270
     - -11585
     - -15137
   * - S[t]
     - 0
     - 6270
     - 11585
     - 15137
     - 16384
     - 15137
     - 11585
     - 6270

Doppler bin k (0 to 15) is then found at slot ``bitrev4(k)``. Bins 8 to 15
are the negative Doppler frequencies. The spectrum of antenna a is
``X * 2^(e_a + 4)`` in units of the correlator output, and every I and Q of
``X`` fits in 16 bits.

Detection
~~~~~~~~~

For each gate g and bin k, let ``E = max(e_0, e_1, e_2, e_3)``,
``m_a = |X_a.I| + |X_a.Q|`` and

``S = sum over a of floor(m_a / 2^(E - e_a))``.

The cell is above threshold when ``S * 2^E >= T``. The threshold is thus on a
fixed scale, independent of the exponents. The gate amplitude is the largest
``S`` of the gate's 16 bins.

Cells above threshold are taken in gate order and, within a gate, in bin
order. The first ``echo_limit`` of them are echoes. The others are counted and
not sent.

Direction
~~~~~~~~~

For each echo the receiver forms the cross-spectra of the six antenna pairs
k = 0 to 5, which are (0,1), (0,2), (0,3), (1,2), (1,3) and (2,3):

``C_k = X_a * conj(X_b)``, so ``C.re = a.I b.I + a.Q b.Q`` and
``C.im = a.Q b.I - a.I b.Q`` (33-bit two's complement).

The phase ``phi_k`` of ``C_k`` is a 16-bit binary angle (65,536 is a full
turn), computed exactly as follows from ``x = C.re`` and ``y = C.im``:

#. Let ``v = max(|x|, |y|)`` and ``n = max(0, bitlength(v) - 16)``. Shift
   ``x`` and ``y`` right arithmetically by n.
#. If ``x < 0``, negate ``x`` and ``y`` and set ``z = 32768``; otherwise
   ``z = 0``.
#. For i = 0 to 13: if ``y >= 0``, then ``x, y, z = x + (y >> i), y - (x >>
   i), z + A[i]``; else ``x, y, z = x - (y >> i), y + (x >> i), z - A[i]``,
   with arithmetic shifts and the old x and y on the right.
#. ``phi = z mod 65536``, read as two's complement (-32768 to 32767).

``A[0..13]`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

For a plane wave from direction cosines (l, m), antenna a at position
``P_a`` (in wavelengths) sees ``phi_k = (P_a - P_b) . (l, m)`` turns, modulo
a turn. The receiver unwraps the phases against the configured positions and
fits l and m by the configured matrix:

#. Coarse fit: ``l0 = sat16(floor((sum_k Gl[k] * phi_k + 2^12) / 2^13))``,
   and ``m0`` with ``Gm``.
#. For each pair, ``Bx = x_a - x_b`` and ``By = y_a - y_b`` (``x_0 = y_0 =
   0``), the predicted phase ``p = floor((Bx * l0 + By * m0 + 2^8) / 2^9)``
   and ``n = floor((p - phi_k + 2^15) / 2^16)``. The unwrapped phase is
   ``U_k = phi_k + 65536 * n``.
#. Fine fit: ``l = sat16(floor((sum_k Gl[k] * U_k + 2^12) / 2^13))``, and
   ``m`` with ``Gm``.

``sat16`` limits to -32768 to 32767. l and m are in units of 2^-15. For a
fit matrix P (direction cosines per turn of phase), the host sends
``G = round(P * 4096)``, rounding halves up.

Two limits of this method are worth knowing. The coarse fit uses the wrapped
phases, so it corrects a wrapped pair only when that pair's weight in the fit
is small. Arrays whose baselines stay under half a wavelength never wrap.
Small cross-spectra are not scaled up before the phase steps, so the phase
error grows from about 4 units at ``|C|`` of 2^14 to about 145 units at 2^8.

Report
------

Each pass sends one report. ``res_frame`` is high with its first word. The
words are, in order:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - H0
     - 15:8
     - report sequence number, 0 for the first report after reset, modulo
       256
   * - H0
     - 7:0
     - dwells abandoned since the previous report, up to 255
   * - H1
     - 15:0
     - exponents ``e_3``, ``e_2``, ``e_1``, ``e_0``, four bits each, ``e_0``
       in bits 3:0
   * - G
     - 15:0
     - gate amplitude ``floor(S / 4)``; one for each gate 0 to 127, each
       followed by the gate's echoes
   * - E0
     - 14:8, 3:0
     - gate, bin; other bits 0
   * - E1
     - 15:0
     - ``floor(S / 4)`` of the cell
   * - E2
     - 15:0
     - l, two's complement
   * - E3
     - 15:0
     - m, two's complement
   * - T0
     - 15:8
     - number of echoes sent
   * - T0
     - 2:0
     - flags: bit 0 overrun during this pass, bit 1 packet error since the
       previous report, bit 2 short pulse since the previous report; other
       bits 0
   * - T1
     - 15:0
     - cells above threshold that were not sent, up to 65,535

The flags are sampled as T0 enters the output buffer: an event sampled
within the 16 ``io_clk`` cycles before the edge that launches T0 is flagged
in this report or in the next, exactly once. Earlier events are flagged in
this report, later ones in the next.

A report has ``132 + 4 * echoes`` words. The amplitude and echo magnitude
words count ``2^(E + 6)`` units of the correlator output.

Between reports ``res_valid`` may be low in any cycle, and within a report it
is low when the next word is not ready yet. While ``res_valid`` is low,
``res_data`` and ``res_frame`` are 0.

Pass time and stalls
--------------------

The pass time is measured at the pins, from the rising edge of ``io_clk``
that samples the last chip needed by the dwell's last pulse (antenna 3 of
chip ``gate_offset + 142``) to the edge that launches the report's last word.
It is at most 16,000 ``core_clk`` cycles for any input, at both revisions'
clock periods, while the result bus is read without pause. The next dwell
start may follow after that time.

The transforms never wait. The rest of the pass stalls in two places only:

* the cross-spectrum step, while the direction unit's queue of two echoes is
  full;
* the report, while the output buffer is full, which happens only when the
  result bus is slower than the pass.

A stopped ``io_clk`` therefore holds a pass until the clock runs again.

Reset
-----

``rst_n`` low resets both clock domains at once, asynchronously. It must stay
low for at least 200 ns with both clocks running. Each domain leaves reset on
the second rising edge of its own clock after ``rst_n`` rises.

After reset:

* every setting has its reset value, the report sequence number is 0, and no
  dwell, pass or report is in progress;
* the sample bus is ignored until ``smp_tag`` has been low and then rises.
  That control word starts the first packet, so you can send configuration
  packets before the first dwell start;
* the words of the first 8 ``io_clk`` cycles after ``rst_n`` rises may be
  lost, so ``smp_tag`` must not rise within those cycles. A tag that is low in
  the last of the cycles that may be lost counts as having been low, so a
  control word in the next cycle starts the first packet;
* ``res_valid``, ``res_data`` and ``res_frame`` are 0 from the start of reset
  until the first word of the next report.

A reset during a report cuts it short, and the next report starts with
``res_frame``. A reset during a dwell or pass loses that dwell.

While only one domain is in reset, which happens when one clock is stopped as
``rst_n`` rises, the other domain runs normally but nothing crosses between
them: no sample word is taken from the bus and a pass holds at its first
report word. Transfers start once both domains are out of reset, and the
words of the first 8 ``io_clk`` cycles after the later domain leaves reset
may be lost, so ``smp_tag`` must not rise within them. No port
accepts or sends a word while the logic behind it is in reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two packets of one type before a dwell start
     - the later one stands
   * - packet during a dwell or pass
     - pending until the next accepted dwell start
   * - pulse header during a pass
     - dropped, overrun flag set, next dwell must start after the pass
   * - dwell start within a dwell
     - the dwell in progress is abandoned and counted, the new one starts
   * - detection and transforms on one cube memory
     - the transform has the memory first; detection waits, and no output
       depends on the order
   * - cross-spectra and transforms on the lanes
     - the transform has the lanes first; cross-spectra wait, and no output
       depends on the order
