Wagtail-PIC interface
=====================

Wagtail-PIC combines the two echoes of a pulse-inversion transmit. Each transmit is fired twice, the second time inverted, and each firing returns four receive lines. The block stores the first pulse, measures how far the tissue moved between the firings by cross-correlating the two pulses in 32-sample depth segments, shifts the second pulse back by that lag to 1/16 sample and adds the pair. The linear echo cancels and the harmonic echo stays.

This document gives everything that can be seen at the ports and registers. The floorplan, clocking and internal structure are in the plan (plan.rst).

Ports
-----

Every port is synchronous to ``clk`` unless the table says otherwise. The AXI4-Lite port is synchronous to ``clk_axi``, which is ``clk`` gated by the chip's divider phase ``clk_axi_en``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 120 MHz (8.333 ns). Scan shift clock (25 MHz) in test mode.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin.
   * - ``rst_axi_n``
     - in
     - 1
     - AXI bus reset, active low, asynchronous at the pin. Shared with the AXI master.
   * - ``clk_axi_en``
     - in
     - 1
     - Divider phase: high in each ``clk`` cycle that ends on a ``clk_axi`` rising edge.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Test controls. Both are 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chain inputs and outputs.
   * - ``bf_data``
     - in
     - 16
     - Beamformer RF sample, two's complement.
   * - ``bf_valid``, ``bf_ready``
     - in, out
     - 1 each
     - West handshake. A sample is accepted at a ``clk`` edge where both are high. While ``bf_valid`` stays high, ``bf_data``, ``bf_start`` and ``bf_second`` hold until the sample is accepted.
   * - ``bf_start``
     - in
     - 1
     - First sample of a pulse.
   * - ``bf_second``
     - in
     - 1
     - The pulse that starts with this sample is the second (inverted) pulse. Read only with ``bf_start``.
   * - ``hf_data``
     - out
     - 17
     - Combined sample to the harmonic filter, two's complement.
   * - ``hf_valid``, ``hf_ready``
     - out, in
     - 1 each
     - East handshake.
   * - ``hf_start``
     - out
     - 1
     - First sample of a combined pulse.
   * - ``dp_valid``
     - out
     - 1
     - One-cycle strobe: a segment result for the Doppler processor.
   * - ``dp_line``, ``dp_segment``
     - out
     - 2, 6
     - Line and segment of the result.
   * - ``dp_lag``
     - out
     - 9
     - Measured lag in 1/16 sample, two's complement, within -192 to +192.
   * - ``dp_quality``
     - out
     - 8
     - Normalized correlation peak squared, 8 fractional bits, saturated at 255.
   * - ``dp_weak``
     - out
     - 1
     - The segment failed the threshold test.
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4-Lite slave with an 8-bit byte address and 32-bit data, no PROT signals: ``axi_awaddr[7:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[7:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``, ``axi_rready``.

``dp_line``, ``dp_segment``, ``dp_lag``, ``dp_quality`` and ``dp_weak`` hold the last result until the next one, and are zero after a core reset. ``hf_data`` and ``hf_start`` are zero while ``hf_valid`` is low, and ``axi_rdata`` is zero while ``axi_rvalid`` is low. ``axi_bresp`` and ``axi_rresp`` are always OKAY.

Stream format
-------------

A pulse is 8,192 samples: 2,048 depths of four lines, depth-major and line-interleaved (depth 0 of lines 0 to 3, then depth 1, and so on). The sample at position *p* of a pulse (0 to 8191) therefore belongs to line ``p mod 4`` and depth ``p div 4``. A transmit is a first pulse followed by a second pulse. ``bf_start`` marks the first sample of each pulse, and ``bf_second`` on that sample tells which pulse it is. Gaps (``bf_valid`` low) may appear anywhere.

A segment is 32 depths of one line: segment *s* of line *l* holds depths 32s to 32s+31, so a line has 64 segments. At full rate a segment row (the same segment of all four lines) takes 128 cycles.

The east stream has the same order. A combined pulse normally has 8,192 samples with ``hf_start`` on its first. The north port sends one result for each segment of each line of a combined pulse, in the order in which the segments end: segment 0 of lines 0 to 3, then segment 1, and so on. It has no ready and sends at most four results in any 128 cycles.

Pulses and framing
------------------

A pulse is in progress from its ``bf_start`` sample to its 8,192nd sample. At each accepted ``bf_start`` the block decides what the new pulse is:

.. list-table::
   :header-rows: 1

   * - ``bf_second``
     - Condition at the ``bf_start`` sample
     - The new pulse
   * - 0
     - enable is 1
     - A first pulse. It is written to the pulse store, and it becomes the stored first pulse when its 8,192nd sample is accepted.
   * - 1
     - enable is 1 and a first pulse is stored
     - A second pulse. It is combined with the stored first pulse, which it consumes. TRANSMITS counts it.
   * - 1
     - enable is 1 and no first pulse is stored
     - An orphan. Its samples are accepted and discarded. ORPHANS counts it.
   * - any
     - enable is 0
     - Its samples are accepted and discarded. Neither TRANSMITS nor ORPHANS counts it.

Every accepted ``bf_start`` clears the stored first pulse, so a first pulse serves exactly one second pulse, and a second first pulse replaces an earlier one that was never used. A core reset clears it too.

Framing errors have these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``bf_start`` while a pulse is in progress (early start), whatever the kind of either pulse
     - FRAMING counts one error. The pulse in progress ends where it is, and the new pulse starts as in the table above. A first pulse that ends early is never stored. A second pulse that ends early is a short second pulse.
   * - Short second pulse, after *p* of its samples (1 to 8,191)
     - The north port sends a result for every segment whose 32 samples were received (line *l*, segment *s* with p >= 128s + 125 + l). The east stream carries the S = floor(p / 128) complete segment rows, depths 0 to 32S - 1 of the four lines (128S samples, with ``hf_start`` on the first if S > 0). Samples that were not received read as zero. The block is then ready for the next transmit.
   * - A sample without ``bf_start`` while no pulse is in progress (stray sample)
     - Accepted and discarded. Not counted.
   * - ``bf_second`` on a sample without ``bf_start``
     - Ignored.

The settings (SETTINGS register) are loaded at each first pulse's ``bf_start`` and used by the second pulse that follows it. A register write therefore never changes a transmit in progress, and the last segments of a transmit, which are judged while the next transmit's first pulse arrives, keep their own threshold and shift. A write whose update falls on the edge that accepts the ``bf_start`` sample is not seen by that pulse. The enable that decides a second pulse's fate is the register's value at its own ``bf_start``.

Flow control
------------

``bf_ready`` comes straight from a flip-flop. With ``hf_ready`` held high the block accepts one sample in every cycle, for any number of back-to-back transmits, and ``bf_ready`` stays high outside resets.

When the east edge is held off, a combined second pulse fills the second-pulse buffer and ``bf_ready`` falls. It falls only while that pulse continues at the west pins, and only once at least 128 R + 454 of its samples have been accepted, where R is the number of its segment rows that the east edge has completely accepted. It rises again as the east edge drains the buffer. Every sample accepted up to then goes into the buffer, so nothing of the pulse stays in the way of the next one. A ``bf_start`` offered while ``bf_ready`` is low for a full buffer is accepted at the next edge, and its pulse streams on.

A second pulse that will be combined also waits (``bf_ready`` falls after its ``bf_start`` sample) while the previous combined pulse has not completely left the east edge. Its next sample can be accepted from edge max(L + 4, X + 3), where L accepts the previous pulse's last east sample and X the waiting ``bf_start``. First pulses and discarded pulses never wait for the east edge, except a pulse whose ``bf_start`` directly follows such a waiting ``bf_start``, which waits with it.

``hf_valid``, ``hf_data`` and ``hf_start`` come straight from flip-flops and hold each sample until it is accepted. Once a combined pulse has started on the east edge, and while the west edge delivers at full rate, the east edge offers one sample every cycle until the pulse ends. After the last second-pulse sample the rest of the pulse drains without waiting for further input. It can pause only while the last segment row's lags are computed, and every sample still meets the combine latency below. The issue rule gives the exact cycle at any rate.

Issue timing
~~~~~~~~~~~~

Every combined sample after the first of its pulse is offered exactly at edge max(E + 1, R). E is the ``clk`` edge that accepted the sample before it, and R is the edge from which the sample is issuable. A sample is offered at the first edge where ``hf_valid`` is high with it. ``hf_ready`` enters the rule only through E, because the east buffer is deep enough that its credits never hold back an issuable sample.

For the sample of line *l* at depth *d* in segment *s*, with I = floor(A / 16) for its segment's combining lag A (see Combined sample), R is the latest edge in the last column of the rows that apply:

.. list-table::
   :header-rows: 1

   * - Input
     - Edge of the input
     - Issuable from
   * - Results of its segment row
     - N3, where ``dp_valid`` is high with the result of line 3, segment *s*
     - N3 + 7
   * - First taps of its line's segment, only when d = 32s
     - N, where ``dp_valid`` is high with the result of line *l*, segment *s*
     - N + 14 when I is even, N + 15 when I is odd
   * - Last second-pulse pair, only when d + I + 3 >= 0
     - W, which accepts the second-pulse sample of line *l* at depth min(2047, q), with q = d + I + 3 when that is odd and d + I + 4 when it is even
     - W + 13

The second pulse is buffered in pairs of depths 2m and 2m + 1, so a sample waits for the whole pair that holds its tap at depth d + I + 3. It does so at phase 0 too, where that tap's weight is zero. Its first-pulse sample and its other taps are always in by then.

The first sample of a combined pulse is offered at edge max(W + 225, R), where W accepts the pulse's second-pulse sample of line 0 at depth 1, and R is the latest edge that the table gives for the first sample of each of the four lines. A sample of a short second pulse whose last pair did not arrive complete is issued once the pulse has ended, at edge max(E + 1, R, X + 17) at the latest, where X accepts the ``bf_start`` that ends the pulse and R comes from the table's first two rows. Such a sample becomes issuable between X + 14 and X + 17, later the more lines hold a sample when the pulse ends.

Latency
-------

These figures are measured by the workload run of the testbench at full rate with ``hf_ready`` high:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``input_rate_permille``
     - floor(1000 x west acceptances / cycles from the first to the last acceptance, inclusive)
     - at least 1000
   * - ``output_rate_permille``
     - over the transmits, the smallest floor(1000 x 8192 / cycles from the transmit's first to its last east acceptance, inclusive)
     - at least 1000
   * - ``combine_latency_cycles``
     - the largest number of cycles from the west acceptance of the second-pulse sample of line *l*, depth *n* to the east acceptance of the combined sample of line *l*, depth min(n + 14, 2047)
     - at most 320
   * - ``lag_latency_cycles``
     - the largest number of cycles from the west acceptance of a segment's last second-pulse sample to ``dp_valid`` for that segment
     - at most 128

A combined sample at depth *d* uses second-pulse depths d - 14 to d + 15, so the combined sample of depth n + 14 is the last one that can use the second-pulse sample of depth *n*. The combine latency above is therefore never shorter than the time to the last output that uses a sample.

Processing
----------

This section defines every result bit for bit. In it, x1[l][d] and x2[l][d] are the first and second pulse's 16-bit samples of line *l* at depth *d*. Both read as zero for a depth outside 0 to 2047, and x2 reads as zero for a sample of a short second pulse that was not received. Division results are rounded as stated, and ``rha(a / b)`` means a / b rounded to the nearest integer with halves away from zero. Intermediate values are exact integers.

Reduction
~~~~~~~~~

Both pulses are reduced to 8 bits for the correlation by the same rounding shift *k* (SETTINGS.shift, 0 to 15):

.. code-block:: none

   m    = |x|                       when k = 0
   m    = (|x| + 2^(k-1)) >> k      when k > 0
   r(x) = sign(x) * min(m, 127)

The reduction is symmetric, so an exactly inverted sample reduces to the exact negative. A full-scale sample at the default shift of 8 gives 127 or -127.

Correlation
~~~~~~~~~~~

The search of segment *s* of line *l* is centred on an integer lag c (defined below) and covers the ``LAG_COUNT`` lags c + j, where j runs from -H to +H and H = (LAG_COUNT - 1) / 2. ``LAG_COUNT`` is a parameter of the block, odd, from 7 to 13. For each lag the block accumulates, over the 32 depths n of the segment:

.. code-block:: none

   C[j]  = sum of r(x1[l][n - c - j]) * -r(x2[l][n])
   E1[j] = sum of r(x1[l][n - c - j])^2
   E2    = sum of r(x2[l][n])^2

A lag k pairs second-pulse depth n with first-pulse depth n - k, so a positive lag means that the second echo arrived later. The correlation is taken against the negated second pulse, so an inverted echo gives a positive peak. E1 is taken at each lag over the same 32 first-pulse samples as C, so C[j]^2 <= E1[j] x E2 and the normalized peak never exceeds 1.

Lag estimate
~~~~~~~~~~~~

The peak j* is the j with the largest C[j]. Of several equal values the one nearest the centre wins, and of two at equal distance the lower lag. With C = C[j*], E1 = E1[j*] and the threshold T (SETTINGS.threshold, an unsigned fraction of 256):

.. code-block:: none

   weak    = (C <= 0) or (65536 * C^2 < T^2 * E1 * E2)
   quality = 0                                    when C <= 0
           = min(255, floor(256 * C^2 / (E1 * E2)))   otherwise

The fraction comes from a parabola through the peak and its two neighbours, Cm = C[j* - 1] and Cp = C[j* + 1]:

.. code-block:: none

   den      = 2 * C - Cm - Cp
   fraction = 0                           when j* = -H or j* = +H, or den = 0
            = rha(8 * (Cp - Cm) / den)     otherwise, within -8 to +8

Note that den can't be negative, because C is the largest value. The measured lag, in 1/16 sample, is

.. code-block:: none

   lag = clamp(16 * (c + j*) + fraction, -192, +192)

and it goes to ``dp_lag`` with ``dp_weak`` and ``dp_quality``, whether or not the segment is weak. A silent segment (all values zero) gives j* = 0, fraction 0, quality 0 and weak 1.

Search centre
~~~~~~~~~~~~~

Segments 0 and 1 of every line are centred on 0. Segment s >= 2 is centred on ``rha(lag / 16)`` of segment s - 2 of the same line, which lies within -12 to +12. The lag of every segment sets the centre, weak or not. A silent segment keeps the centre where it was, because its lag is its own centre.

For example, with nine lags a line whose segment 10 peaks strongly at +4 and whose true lag is -1 from segment 12 on finds in segment 12 (centre +4, lags 0 to +8) its best value at lag 0, which may be weak. Segment 14 is then centred on 0, searches -4 to +4 and finds -1.

Combined sample
~~~~~~~~~~~~~~~

Each segment is combined with one lag in 1/16 sample: its measured lag when it is strong, and 16 times its centre when it is weak. With that lag A = 16 I + F (I = floor(A / 16), F from 0 to 15), the second pulse is interpolated at depth d + A / 16 by a six-tap filter of phase F and added to the first pulse:

.. code-block:: none

   acc     = sum over j = 0..5 of h[F][j] * x2[l][d + I + j - 2]
   v       = clamp(floor((acc + 8192) / 16384), -32768, 32767)
   hf_data = x1[l][d] + v

h[F][j] is the Lanczos kernel with a = 3, sampled at F / 16 - (j - 2), normalized to a sum of 1 and rounded to Q2.14, with the rounding error put on the largest tap so that every phase sums to exactly 16384. Phase 0 is the unit impulse, so an integer lag moves the second pulse exactly. The output of the filter is saturated to 16 bits, because the taps' absolute values sum to up to 1.54 at half phase. The sum needs 17 bits and is never saturated.

.. include:: coefficients.inc

Registers
---------

The registers sit on ``clk_axi``. Addresses are byte addresses of 32-bit words, and bits 1:0 of an address are ignored. Every access gets an OKAY response. A read of an unmapped address returns zero, and a write to it or to a read-only register is ignored. Write strobes select the bytes that a write changes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ID
     - RO
     - [31:16] 0x5750, [15:8] ``LAG_COUNT``, [7:0] revision 0x03
     - 
   * - 0x04
     - SETTINGS
     - RW
     - [0] enable, [11:8] shift, [23:16] threshold; other bits read 0
     - 0x0066_0801 (enable 1, shift 8, threshold 102, about 0.40)
   * - 0x08
     - STATUS
     - RO
     - [0] a first pulse is stored, [1] a combined pulse is active (from its ``bf_start`` until it has ended and every sample that it sends east has been accepted)
     - 0
   * - 0x0C
     - COUNTER_CLEAR
     - WO, reads 0
     - Writing 1 to bit 0, 1, 2 or 3 (with ``axi_wstrb[0]`` set) clears TRANSMITS, WEAK, FRAMING or ORPHANS
     - 
   * - 0x10
     - TRANSMITS
     - RO
     - [15:0] second pulses combined, wrapping
     - 0
   * - 0x14
     - WEAK
     - RO
     - [15:0] weak segment results sent north, wrapping
     - 0
   * - 0x18
     - FRAMING
     - RO
     - [15:0] early starts, saturating at 0xFFFF
     - 0
   * - 0x1C
     - ORPHANS
     - RO
     - [15:0] orphan second pulses, saturating at 0xFFFF
     - 0

The revision in ID tells software which release it runs on. Releases 1.0 and 1.1 read 0x01 and wrap all four counters, release 1.2 reads 0x02, and release 1.3 reads 0x03. The field can be changed in the metal layers alone.

An event of TRANSMITS, FRAMING or ORPHANS belongs to the ``clk`` edge E that accepts its ``bf_start`` sample, and a WEAK event to the edge E after which ``dp_valid`` is high for a weak result. It is counted at the first ``clk_axi`` edge at or after edge E + 2. Two events of one counter can fall within one ``clk_axi`` cycle (two early starts on consecutive samples, for example), and both are counted at that edge unless the counter saturates. A read at a ``clk_axi`` edge sees the events counted at earlier edges.

TRANSMITS and WEAK wrap from 0xFFFF to 0, and software takes their differences modulo 2^16. FRAMING and ORPHANS saturate. Once one of them reads 0xFFFF it stays there until it is cleared by COUNTER_CLEAR or ``rst_axi_n``, and the events that reach it meanwhile are lost. An event that would take it past 0xFFFF is lost as well. Two events counted at one edge at 0xFFFE therefore give 0xFFFF, and two at 0xFFFD give 0xFFFF exactly.

A core reset loses no TRANSMITS, FRAMING or ORPHANS event at or before its edge A + 1, and no WEAK event at or before its edge A. A weak result whose ``dp_valid`` would rise at edge A + 1 is neither sent nor counted. The core reset clears no counter, and a saturated counter stays at 0xFFFF through it. While ``rst_axi_n`` is in effect inside the block (edges A + 2 to R + 1 of that reset), no event is counted, and the reset clears all four counters whether or not they are saturated. It loses every TRANSMITS, FRAMING and ORPHANS event at or before its edge R + 1 and every WEAK event at or before R, and a WEAK event at R + 1 is counted.

STATUS is meant for polling. Bit 0 follows the accepted samples within two ``clk`` cycles. Bit 1 follows the start of a combined pulse and the acceptance of its last east sample within four, and an end with nothing (more) to send east within eight, because the block first writes out up to four held second-pulse samples. A change that STATUS follows within n cycles is seen by every read accepted n + 1 or more edges after the event's edge. The exact edges are these:

.. list-table::
   :header-rows: 1

   * - Change
     - Event at edge
     - Seen by reads accepted from
   * - Bit 0 set or cleared
     - the edge that accepts the sample that changes it
     - two edges later
   * - Bit 1 set by a combined ``bf_start`` that does not wait
     - X, which accepts the ``bf_start``
     - X + 3
   * - Bit 1 set by a combined ``bf_start`` that waits for the previous pulse
     - X
     - X + 1
   * - Bit 1 cleared after the last east sample
     - L, which accepts that sample
     - L + 2
   * - Bit 1 cleared by an early start when nothing (more) is sent east
     - X, which accepts the ending ``bf_start``
     - X + 5 to X + 9 (one more edge for each line with a held sample)

AXI channels
~~~~~~~~~~~~

``clk_axi_en`` is high in every second ``clk`` cycle, so ``clk_axi`` runs at 60 MHz. The slave handles one write and one read at a time, and the two are independent. ``axi_awready`` is high from the end of reset until a write address is accepted, and again after the write's response handshake. ``axi_wready`` behaves the same for the write data. The address and data may come in either order. A write updates its register at the ``clk_axi`` edge that accepts the later of its address and data, and ``axi_bvalid`` rises after that edge and stays high until ``axi_bready``. ``axi_arready`` is high while no read response is pending. A read takes the register's value at the edge that accepts its address, and ``axi_rvalid`` rises after that edge.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A read and a write of one register accepted at one edge
     - The read returns the value from before the write.
   * - A counter clear at the ``clk_axi`` edge at which events are counted
     - The clear acts first and the events are then counted, also when the counter was at 0xFFFF. The counter then reads 1 or 2.
   * - A read of FRAMING or ORPHANS at the ``clk_axi`` edge at which the counter reaches 0xFFFF
     - The read returns the value from before that edge (0xFFFE or 0xFFFD). Later reads return 0xFFFF until the counter is cleared.
   * - A SETTINGS write at the edge that accepts a ``bf_start``
     - The pulse keeps the old settings, and a second pulse's fate is decided by the old enable.
   * - The second-pulse buffer's write and read ports
     - They never address one word in one cycle, because a word is read only after it has been written and is rewritten only after its last read. The macros define no outcome for such a collision, and the buffer's wrapper carries an assertion against it.
   * - The pulse store's single port
     - Each line has its own pair of macros, and a request that finds the port busy waits. The order between the reads of one line is free, because none of them changes the store.

Resets
------

Both resets are synchronized to ``clk`` inside the block, so each is asserted and released on a ``clk`` edge. Clocks must run during a reset. Let edge A be the first rising ``clk`` edge at which a reset pin is sampled low, and edge R the first at which it is sampled high again. The reset takes effect inside the block right after edge A + 1 and ends right after edge R + 1. Transfers on either side of the block complete normally up to and including edge A + 1, and the reset then clears what they delivered.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - The west, correlation, estimation, buffer and east logic, the stored first pulse, the search centres, the pulse in progress and every sample, result and combined sample not yet sent. ``bf_ready``, ``hf_valid`` and ``dp_valid`` are low and the north fields are zero.
     - The registers and counters. The pulse store's contents, which can no longer be used.
   * - ``rst_axi_n`` alone
     - The registers, which return to their reset values, the counters, events not yet counted, and the AXI channels. ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low.
     - The datapath, including the settings that the transmit in progress loaded at its start.
   * - Both
     - Everything above.
     - 

Minimum length: each reset pin must be low for at least 4 rising edges of ``clk``. The synchronizer then sees it on at least two edges, the internal reset lasts at least two ``clk`` cycles, and every ``clk_axi`` register and handshake is cleared across at least one ``clk_axi`` edge. The internal reset clears every valid flag, count, pointer, pulse state and handshake of the block directly, so no pipeline needs clocks to drain. The data registers behind them (held second-pulse samples, SRAM address and data registers, lag queue entries, tap window words, the interpolator's pipeline and east buffer entries) and the two stages of each reset synchronizer have no reset. Each data register is written before it is read.

First transfer after a reset:

.. list-table::
   :header-rows: 1

   * - Port
     - First acceptance
   * - West
     - ``bf_ready`` rises after edge R + 2, so the first sample is accepted at edge R + 3. Samples are discarded until the next ``bf_start``.
   * - AXI
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` rise at the first ``clk_axi`` edge at or after ``clk`` edge R + 2. The first address can be accepted at the next ``clk_axi`` edge.
   * - East and north
     - They send nothing until a new second pulse is combined.

A combined pulse cut by ``rst_n`` simply stops on the east edge. STATUS bit 1 is then 0.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed, so the reset pins act directly, and the ``clk_axi`` gate is held open. ``scan_en`` shifts the eight scan chains, and it also holds every functional clock gate open. Capture runs at the shift rate. Both resets must be applied after ``test_mode`` falls, because the synchronizers and gates hold scanned values. The SRAM macros are not in the chains.
