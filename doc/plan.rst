Wagtail-PIC plan
================

Wagtail-PIC sits between the beamformer and the harmonic filter of the contrast-imaging processor. Every transmit is fired twice, the second time inverted. We keep the first pulse's four receive lines in SRAM, measure the tissue motion between the two firings by cross-correlation, shift the second pulse back by the measured lag to 1/16 sample, and add the two. The linear echo cancels, and the harmonic echo, which does not invert, is what the harmonic filter gets. The block also sends each segment's lag and quality north to the Doppler processor.

The block is one flat level, ``wagtail``, in IHP SG13G2 at 120 MHz. What the ports and registers do is specified bit for bit in interface.rst. This document gives the structure behind it, the clocking, the floorplan and the budgets, and derives the main sizes.

Data flow
---------

The beamformer delivers one 16-bit sample per cycle, four lines interleaved, 2,048 depths per line, 8,192 samples per pulse. A line therefore sees a new sample every fourth cycle (30 MS/s), and a 32-depth segment of one line spans 128 cycles.

.. code-block:: none

   bf_* --> stream_in --+--> pulse_store (8 x SP 512x32) --+--> correlator --> lag_estimator --> dp_*
                        |     first pulse written,          |     window reads     |
                        |     second pulse reads it         |                      | combined lag
                        |                                   +--> delay copy ---+   v
                        +--> align_buffer: u_align_second (TP 256x32) ----> interpolator --> combiner_out --> hf_*
                                           u_align_first  (TP 256x32) ---------------------------^

During the first pulse, ``stream_in`` writes each line's samples into that line's two single-port macros. During the second pulse every accepted sample does three things at once. It is reduced and correlated against a window of first-pulse samples read back from the store, it is written into the second-pulse buffer, and it triggers the read of the matching first-pulse word into the first-pulse delay buffer. The estimator turns each finished segment into a lag, which sets both the combination of that segment and the search centre of the segment two places later on the same line. The combiner releases a segment once its lag is known, interpolates the second pulse and adds the delayed first pulse.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - What sizes it
   * - ``stream_in``
     - West capture into flops and a two-entry skid buffer, so ``bf_ready`` comes from a flop. Pulse position counter, pulse kind, framing outcomes, the stored-first-pulse flag, the settings snapshot and the events for the counters. The west stop holds a combined second pulse to what the second-pulse buffer can take.
     - 
   * - ``pulse_store``
     - Eight ``sram_sp_512x32`` wrappers, ``u_store_l{0..3}_{even,odd}``. A word holds two consecutive depths of one line (depth 2m in bits 15:0, 2m+1 in bits 31:16). Word m lives in the even macro when m is even and in the odd one otherwise, at address m >> 1. A per-macro arbiter serves the window advance first, then the delay copy, then the shadow reload.
     - 2,048 depths x 4 lines x 16 bits = 256 kbit
   * - ``correlator``
     - Rounding shift to 8 bits. Per line a live window of ``LAG_COUNT`` reduced first-pulse samples and a shadow window for the next segment. ``LAG_COUNT`` products, ``LAG_COUNT`` first-pulse squares and one second-pulse square per accepted sample. ``4 x (2 x LAG_COUNT + 1)`` accumulators in four-deep banks that rotate on accepted samples, and a snapshot per line at segment end.
     - 20-bit correlation and 19-bit energy accumulators, exact for 32 products of 127 x 127
   * - ``lag_estimator``
     - A two-stage pipelined peak tree, then the four snapshots in turn at 17 cycles each: weak test, quality division, parabolic fraction, clamp, north port. The centre history sits in the correlator and travels with each snapshot.
     - Sequential arithmetic on one shared multiplier
   * - ``align_buffer``
     - ``u_align_second`` holds the second pulse in a circle of 512 samples, a word for two depths of one line at address {line, pair mod 64}. ``u_align_first`` holds the first-pulse delay copy the same way. Per line a table of four combined lags by segment.
     - 128 depths per line in each buffer
   * - ``interpolator``
     - Direct-form 6-tap, 16-phase fractional delay, one line's window and phase per cycle, registers inside the multipliers and the adder tree, output saturated to 16 bits.
     - Six 16 x 16 multipliers, one output per cycle
   * - ``combiner_out``
     - Issue rule, the per-line tap windows, the summer and the east output buffer with credits. It contains the ``interpolator`` (``u_combiner_out/u_interpolator``).
     - Two banks of four words per line for the tap windows, nine output credits
   * - ``axi_regs``
     - AXI4-Lite slave, the settings register, status and four counters on ``clk_axi``, fed by a two-bit event tally per counter on ``clk``.
     - 
   * - wrappers
     - ``sram_sp_512x32``, ``sram_tp_256x32``, ``clock_gate``, ``clock_divider``, ``reset_sync``
     - One kit cell or macro each

Correlation
~~~~~~~~~~~

The correlation pairs second-pulse depth n with first-pulse depth n - k. For the sample at depth n of line l, the live window (``lag_window``, one per line) holds the reduced first-pulse samples at depths n - c - H to n - c + H (H = (``LAG_COUNT`` - 1) / 2, c the segment's centre), and after the products it shifts by one. The next first-pulse sample has to be in hand before the same line's next sample, which comes at least four accepted samples later, so each window keeps a two-entry read-ahead queue. We read one word per depth rather than one per two depths, which keeps the window logic simple and still leaves the macros idle most of the time.

The windows of segments 0 and 1 are centred on zero and can be loaded before the second pulse starts, so they are loaded during the first pulse, once it has passed depth 64, with the first pulse's own shift. A second pulse can then follow its first pulse without a gap.

We keep E1 at every lag, over the same 32 first-pulse samples as the correlation at that lag. The first plan took E1 over the whole search span, which flags perfectly matched segments as weak as soon as a bright reflector sits just outside the segment, and it could not be formed from two squares per sample either. With E1 per lag, C^2 <= E1 x E2 holds exactly, so the normalized peak never exceeds 1, and an exact inversion gives quality 255. The price is ``LAG_COUNT`` more accumulators per line.

The accumulators are shared by the four lines. Because the lines arrive in strict rotation among accepted samples, the accumulator banks form a four-deep ring that advances only on an accepted second-pulse sample, and the adder array always sees the bank of the line it is working on. An input bubble stops the ring, so lines never slip. The banks' clock is gated off when no sample arrives.

Search centre loop
~~~~~~~~~~~~~~~~~~

Segment s + 2 is centred on the lag of segment s of the same line. At full rate the last sample of segment s of line l is accepted in cycle 128s + 124 + l, and the first sample of segment s + 2 in cycle 128(s + 2) + l, so the loop has 132 cycles and no slack to pipeline away. We split it as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Accumulate and snapshot the last sample
     - 4
   * - Estimator, four lines in turn at up to 20 cycles each (line 3 waits for lines 0 to 2)
     - up to 80
   * - Centre, shadow window reload (H + 2 words from the line's two macros) and reduction
     - up to 40
   * - Margin
     - 8

The north result and its tags come from the snapshot, never from the live counters, because segment 63's result appears while the next transmit's first pulse is already arriving.

Combination and latency
~~~~~~~~~~~~~~~~~~~~~~~

A combined sample at depth d of line l needs its segment's lag, the delayed first-pulse sample, and second-pulse depths d + I - 2 to d + I + 3, where I is the integer part of the lag. The lag is clamped to 12 samples, so at most depth d + 15. The combiner issues a sample once all three are there (or the pulse has ended) and the output buffer has room.

The start of a pulse is held until line 3's segment 0 lag is known. That lag is ready about 127 + 80 = 207 cycles after the pulse's first sample, and with the tap window loads the first combined sample leaves about 230 cycles after the first second-pulse sample. Every later segment's lag arrives 128 cycles later than the previous row's, exactly as fast as the output consumes a row, so once started the pulse leaves without gaps. After the last second-pulse sample the rest drains at one sample per cycle.

The longest time from a second-pulse sample to the last output that can use it is then about 230 + 4 x 14 = 286 cycles, inside the 320-cycle requirement. The second-pulse buffer holds about 290 samples at that point, which leaves about 220 of its 512 for east backpressure before ``bf_ready`` falls. ``second_sample_ready`` only lets a second-pulse pair in while it lies below 16 x r + 57, where r is line 3's issue segment, so a buffer word is never overwritten while it may still be read, and the input leads the output by at most three segments. The lag table therefore keeps four entries per line. The start floor of 221 cycles after the pulse's first sample keeps later rows free of gaps for any lag that arrives within 85 cycles of its segment's end.

A short second pulse is drained by the same rule: the samples that never came read as zero, only complete segment rows are sent east, and the block is idle again long before the next second pulse, which needs a complete first pulse first.

Interpolation
~~~~~~~~~~~~~

The interpolator is the direct form of "VHDL Coding, Exercise 4: FIR Filter", Architecture (2), with the cutset pipelining of Architecture (5) and registers inside each multiplier. The transposed form would be shorter, but its adder chain holds partial sums of earlier outputs, and here the window and the phase change from one cycle to the next (one line per cycle, a new phase at every segment boundary). Each cycle takes one line's six taps and phase, and the result leaves a fixed number of cycles later.

Each line keeps two banks of four words of second-pulse samples read from ``u_align_second``, used as a circle. One bank serves the current segment, and the other is filled for the next segment once its lag is known. A segment takes 19 word reads per line, about 0.6 reads per cycle on port B in all. Words outside depths 0 to 2047, or beyond what a short pulse delivered, are filled with zeros without a read.

The coefficients are looked up as the taps enter, at the width each tap needs over all phases (11, 13, 16, 16, 13 and 11 bits). Each product is split at bit 8 of its coefficient and registered, the pairs are summed, and rounding and saturation finish the result four cycles after entry.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
     - Traffic per line
   * - ``u_store_l{0..3}_{even,odd}``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - First pulse, line l, even or odd words
     - Pulse 1: one write per 8 cycles. Pulse 2: one window read and one delay-copy read per 8 cycles, and H + 2 words per segment for the shadow window
   * - ``u_align_second``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Second pulse, circular
     - About 0.6 reads per cycle in all
   * - ``u_align_first``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - First pulse delayed to the summer
     - One write per 2 cycles. Each pair is read once for each of its two combined samples, so up to one read per cycle (runs/024)

The single-port read is the tightest path of the block. Clock to ``A_DOUT`` is 6.38 to 6.69 ns at the slow corner (6.7 to 7.0 ns with the 5% derate), which leaves about 1 ns of the 8.333 ns period after uncertainty and setup. Read data therefore goes straight into a register bank placed along the macro's pin edge, and the macro clock must not arrive later than that bank. The two-port macros give about 5.3 ns and follow the same rule. Clocking the SRAMs early also helps their input hold, which is 0.85 to 0.92 ns at the slow corner and needs one or two delay cells on each of about 460 macro inputs, placed in the pin channels.

The two-port macros define no outcome for a read and a write of one word in one cycle, so the design never does it: a buffer word is read only after it has been written and rewritten only after its last read. The wrapper asserts it. ``A_DLY`` and ``B_DLY`` are tied high and the BIST pins inactive inside the wrappers. The memories are not in the scan chains.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Source
     - Period
   * - ``clk``
     - ``func``
     - port ``clk``
     - 8.333 ns
   * - ``clk_axi``
     - ``func``
     - gate in ``clock_divider`` (kit cell sg13g2_slgcp_1), edges 1, 2 and 5 of ``clk``
     - 16.667 ns
   * - ``clk_shift``
     - ``shift``
     - port ``clk``, gate held open
     - 40 ns

The chip's clock controller divides the core clock for its AXI master and gives us the phase on ``clk_axi_en``, high in each ``clk`` cycle that ends on a ``clk_axi`` edge. The enable drives the integrated clock gate in ``clock_divider``, so our ``clk_axi`` rises on exactly the edges of the master's clock and no reset of ours can move that phase. The two domains are timed together, with no synchronizers. Events cross from ``clk`` to ``clk_axi`` as a two-bit tally per counter, kept on ``clk``. At the ``clk`` edge that is also a ``clk_axi`` edge the counter adds the tally, and the tally starts again from that edge's own event, so two events within one ``clk_axi`` cycle (two early starts on consecutive samples) both count. Settings cross the other way as register outputs sampled at a pulse start.

Both resets pass through a ``reset_sync`` of two flops on ``clk``, so each is asserted and released on a ``clk`` edge and every change it causes in the other domain lands on a timed edge. The synchronized resets drive the flops' asynchronous clears, timed as recovery and removal. ``rst_n`` clears the datapath and buffers and leaves the registers and counters. ``rst_axi_n`` returns the registers and counters to their reset values, and the datapath keeps the settings that it loaded at the start of the current transmit. The minimum reset length of 4 ``clk`` cycles and the first accepting cycle after each reset are given in interface.rst.

Full scan uses 8 chains balanced by length and stitched by placement, with lockup latches where a chain crosses clock-gate branches, and no chain ends on a synchronizer's first stage. The scan stage (flow/lib/scan.tcl) sorts the flops by clock branch (``clk``, the correlator and interpolator gates, ``clk_axi`` and the settings gate), orders each branch along a Hilbert curve over the placement, joins the branches and cuts the list into eight chains, putting a lockup latch (sg13g2_dllrq_1) wherever a chain passes from one branch to the next. The reset synchronizers stay in the chains, each first stage directly ahead of its own second stage, so it feeds that flop alone. Each ``scan_out`` is gated by ``scan_en``, so it reads low in functional mode, where a chain may end on a register that the reset does not clear. The functional clock gates (``clock_gate``, test enable on ``scan_en``) gate the correlator banks, the interpolator and the register file. In test mode the reset synchronizers are bypassed and the ``clk_axi`` gate is held open. Capture runs at the shift rate, because a capture at speed with the gate open would run 16.667 ns paths at 8.333 ns. Both resets must be applied after ``test_mode`` falls.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Budget outside
     - Left inside (8.333 ns less budget and 0.25 ns uncertainty)
     - How we meet it
   * - West, ``bf_*`` in and ``bf_ready`` out
     - 5.4 ns each way
     - 2.68 ns
     - Capture flops on the inputs. ``bf_ready``'s next state takes this cycle's ``bf_valid``, ``bf_start`` and ``bf_second``, which decide whether a combined ``bf_start`` must wait and whether a ``bf_start`` lifts the west stop, so the path from those pins through a few gates to the ``bf_ready`` flop is the tightest of the block
   * - East, ``hf_*``
     - 3.75 ns each way
     - 4.33 ns
     - Output flops in the east buffer, ``hf_ready`` drives only the buffer's pop
   * - North, ``dp_*``
     - 3.3 ns out
     - 4.78 ns
     - Output flops in the estimator
   * - South, ``axi_*`` on ``clk_axi``
     - 7.5 ns each way
     - 8.92 ns of 16.667
     - 
   * - South, ``clk_axi_en``
     - 3.75 ns in
     - 4.33 ns
     - The gate's enable and the event tallies' restart

Port budgets count from the mean clock arrival at the registers, and the requirements set the insertion delay to at most 3.0 ns, which is the chip's balance point. Uncertainty is 0.25 ns for setup and 0.05 ns for hold, with a 5% derate on cells and nets, early and late. Timing holds at the slow corner (1.08 V, 125 C) and hold is also checked at the fast corner. The SRAMs' fast view is ``fast_1p32V_m55C`` and is paired with the cells' ``fast_1p32V_m40C``.

Size
----

``LAG_COUNT`` is odd, 7 to 13, and sets the size of the correlator (products, accumulators, windows and snapshots all grow with it). We count cells at the first synthesis, buffers and ties aside, and then set ``LAG_COUNT`` to come nearest 32,000 cells. The first synthesis gave 48,578 cells at 9 lags and 45,215 at 7, so ``LAG_COUNT`` is 7 (runs/). Each lag costs about 1,000 cells, so no setting reaches the plan's 32,000. By unit synthesis the correlator is about 10,900 cells at 7 lags, the estimator about 7,200 (a fixed cost), ``combiner_out`` about 8,400 without the interpolator, the interpolator about 9,700 and ``align_buffer`` about 2,500. The tap windows (about 5,000 cells) and the per-lag E1 (about a third of the correlator) are the main growth over the plan's estimate.

Floorplan
---------

Utilization is the routed standard-cell area (no fill or decap) over the placeable area, which is the core minus the macro footprints. Sign-off's own ``utilisation_pct`` counts the macros, so a project script measures ours. The macros cover 8 x 416.64 x 191.34 + 2 x 702.83 x 136.97 = 830,300 um2. The diodes at the macros' pins (Routing and ECO below) count as standard cells: their 784 ``sg13g2_antennanp`` take 4,267 um2 in each revision, and in release 1.4 (run 036) the base reads 48.57% and the shrunk revision 55.66%, above the bands of 48 +/- 0.5 and 55 +/- 0.5% that the floorplan check holds. The outlines are the specification's and stay as they are, so the check fails and the miss is listed (design_review.rst, R9-1).

Outline
~~~~~~~

The die is 3:2 with a 30 um core margin for the ring. With A the routed standard-cell area, the core must hold A / 0.48 of placeable area plus the macros, so with core width W and height H::

   W x H = A / 0.48 + 830,300
   W + 60 = 1.5 x (H + 60)

At the planned A of about 690,000 um2 this gives a core of about 1,860 x 1,220 um (die 1,920 x 1,280 um). The flow derives the core from one setting, ``routed_cell_area`` in flow/wagtail/setup.tcl, rounding the margin up to 30.24 um, the width to a multiple of 0.48 um and the height to a multiple of 3.78 um. Before RTL freeze a trial outline took A = 977,000 um2, the placed cell area at seven lags plus 15% for the clock tree, hold buffers and routing repair (core 2,088.48 x 1,375.92 um, runs/004).

The RTL is frozen at commit 41f39a2 (see RTL freeze below). Its routed standard-cell area is about 920,000 um2 (918,890 um2 in run 015 and 919,992 um2 in run 013, fill aside), which gives the outline of the base revision::

   core  2,045.28 x 1,345.68 um    placeable 1,921,992 um2, 47.9% at A = 920,000 um2
   die   2,105.76 x 1,406.16 um    1.498 to 1, margin 30.24 um, 2,961,036 um2

The die area is a limit of the specification from RTL freeze on. The core is 2,045 um wide, above the 1,747 um that a macro strip needs, so both revisions keep every macro in R0 or MX (Macro strips below). The shrunk revision lowers the north edge by 120.96 um, to 54.9% (Shrunk revision below).

Macro strips
~~~~~~~~~~~~

.. code-block:: none

   +--------------------------------------------------------------+
   |   [ l0 even | l0 odd ]  dp_ pins  [ l1 even | l1 odd ]   R0   |   north strip, pins face down
   |   ...... 80 um channel: capture and address registers ......  |
   |                                                  +----------+|
   | bf_   stream_in   correlator        interpolator |  second  ||
   | pins              estimator          combiner    +----------+|  hf_ pins
   |                   axi_regs                       |  first   ||
   |                                                  +----------+|
   |   ...... 80 um channel: capture and address registers ......  |
   |   [ l2 even | l2 odd ]  south pins [ l3 even | l3 odd ]   MX   |   south strip, pins face up
   +--------------------------------------------------------------+

The eight single-port macros form two strips flush with the north and south core edges: lines 0 and 1 in the north strip in orientation R0, lines 2 and 3 in the south strip in MX, so every pin edge faces the middle band. Each line's even and odd macros abut (833.28 um a pair), and the two pairs of a strip are split by one centre channel, 40 um in the north strip for the ``dp_`` pins and 80 um in the south strip for the 119 AXI, clock, reset, phase and scan pins. A strip is then 1,706.56 or 1,746.56 um wide. The south channel needs 80 um, because 119 pins on Metal2 at its 0.48 um pitch need about 60 um of tracks before the router's adjustments.

An 80 um channel is kept under each SP pin edge for the capture and address registers, which must sit close to the macro pins. The macros block Metal1 to Metal4 and Metal5 runs east-west, so no signal crosses a strip north-south. Only the centre channels and the ends of the strips connect the pins on the north and south edges to the middle band.

During global placement the interpolator and combiner are held by a fence in the east band (x from 1,170.24 um to the core's east edge, y from 449.82 to 956.34 um on the base outline), sized for a density of 0.6, which stops them from spreading into the south register channel and detouring around ``u_align_first``. The fence is dissolved before legalization. After global placement every register on an SRAM pin is moved at least 30 um and eight rows into the channel of the macro it serves. Each later legalization puts back a register that it pushed out, and where the channel's rows are full for tens of microns it sets the register on a free site inside the channel and moves the ordinary cells around it (runs/032). The placer's routability mode is off, because it inflated the band's cells by 28 to 39% (runs/005 to 008).

The middle band holds, west to east, the input stage against the ``bf_`` pins, the correlator at the centre, the estimator below the ``dp_`` channel, the register file above the south channel, and in the east the two two-port macros against the east core edge: the second-pulse store above (R0, pins down) and the first-pulse delay below (MX, pins up). The interpolator and combiner sit between them and against the ``hf_`` pins. The interpolator is the largest unit (about 12,000 cells by the plan's estimate), so it also spreads west of the two-port macros, as it must in the shrunk revision, where the gap between their pin edges is 398 um.

A strip fits a 3:2 core down to a core width of 1,747 um, which is reached at about 560,000 um2 of routed cells. Both revisions have a core 2,045.28 um wide, so both hold both strips in R0 and MX with 149 um to spare on each side of the south strip and 169 um beside the north one. The shrunk middle band is 682 um high between the register channels and still holds the two two-port macros (137 um each). Below that width, the first plan turned each strip's west pair to the west edge. That does not fit: four rotated macros need 1,667 um of west edge, stacked two deep their pins face the backs of the inner ones, and the rotation turns the macros' upright Metal4 supply pins parallel to the Metal5 straps that must cross them. So every macro stays in R0 or MX. If a core were narrower than 1,747 um, one macro of each strip would move to a second row, in a different column from the others, behind its own 80 um pin channel. The check is the core width, so it holds for the shrunk die, which is not 3:2.

Pins
~~~~

The ``bf_`` pins are on the west edge and the ``hf_`` pins on the east edge, both within the height range that the shrunk revision keeps, so that no west or east pin ends up beside the moved north strip. The ``dp_`` pins are on the north edge in the north strip's centre channel, in the order of the port list, and every south pin lies in the south strip's centre channel.

Power grid
~~~~~~~~~~

The grid uses Metal1 rails, vertical TopMetal1 straps (2.2 um every 75.6 um) with via stacks down to the rails, horizontal Metal5 straps (2.2 um every 40 um) over the macros, a ring on Metal5 and TopMetal1, and block supply pins on every TopMetal1 strap over the core. Over the standard cells Metal5 straps would run parallel to the rails and join nothing, so they are kept to the macros. The chip's TopMetal2 then feeds the grid across its whole area and not only at the ring. With pins on the ring's sides only, the north and south sides would carry the whole current, about 1.2 ohm for a 10 um ring at 37 to 46 mA, or 3.7 to 4.6% of drop against the 3% limit. Metal5 straps cross the SRAMs' upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and they are kept sparse enough to leave signal tracks over the strips. TopMetal2 belongs to the chip, and nothing of ours is drawn on it. Signals route on Metal1 to Metal5.

The static IR drop limit is 3% per rail. In the chip our drop adds to the chip grid's own, so the chip integration shares out its budget with this figure in mind.

Shrunk revision
---------------

The Doppler processor to our north takes a strip of our outline once the base closes, and we deliver both revisions. The shrunk revision ``wagtail_shrink`` is the same frozen netlist on a lower outline. Placement, scan stitching, clock tree, routing and ECO are redone, and the pins stay where the base has them.

Outline
~~~~~~~

The north edge moves south until the placeable area (core less macros) shrinks by one eighth of the base's. On the frozen outline that is::

   base placeable   2,045.28 x 1,345.68 - 830,300   = 1,921,992 um2
   one eighth                                      =   240,249 um2
   depth            240,249 / 2,045.28             =    117.46 um

The outline stays on the row and track grid, whose common step is 3.78 um (one row, nine Metal3 tracks), so the depth rounds up to 32 rows, 120.96 um, and the neighbour gets slightly more than its eighth. The flow derives the figure in one place, ``shrink_step`` in flow/lib/common.tcl, which the floorplan and the checks call.

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - Shrunk
   * - Core
     - 2,045.28 x 1,345.68 um
     - 2,045.28 x 1,224.72 um
   * - Die
     - 2,105.76 x 1,406.16 um
     - 2,105.76 x 1,285.20 um
   * - Die area
     - 2,961,036 um2
     - 2,706,324 um2
   * - Placeable area
     - 1,921,992 um2
     - 1,674,595 um2
   * - Utilization at 920,000 um2
     - 47.9%
     - 54.9%

The core margin, the width and the south edge do not change, so the die is no longer 3:2 (1.64 to 1). The requirements hold the base to 3:2 and only move the north edge of the shrunk one.

North strip and pins
~~~~~~~~~~~~~~~~~~~~

The north strip stays flush with the north core edge, so it moves 120.96 um south with it (its macros now lie between y 1,063.62 and 1,254.96 um), keeps its x positions and R0, and its 80 um register channel moves with it. The ``dp_`` pins stay in the strip's 40 um centre gap on the north edge, at the base's x, in the base's order, on the same layer, 120.96 um lower.

Every west, east and south pin keeps the base's coordinates exactly. The base floorplan places the west and east pins between y 453.57 and 831.68 um, which ends 10 um below the position of ``u_align_second`` in the shrunk revision, so that no pin stands beside a macro in either outline. The shrunk floorplan does not run the pin placer. It places every pin from the base floorplan's pin list (flow/lib/write_pins.tcl) with ``place_pin``, each ``dp_`` pin lowered by the depth. A script compares the two revisions' final databases and fails on any other difference. On the first trial floorplan all 187 signal pins matched.

Middle band and two-port macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The middle band, between the two register channels, loses the same 120.96 um, from 803.0 to 682.0 um. ``u_align_first`` stays where it is (y 306.60 to 443.57 um, MX), and ``u_align_second`` moves down with the north channel (y 841.68 to 978.65 um, R0), so the gap between their pin edges closes from 519.1 to 398.1 um. The band fence for the interpolator and combiner then spans y 449.82 to 835.38 um. At the base's density of 0.6 it would reach x 886.56 um, past the core's centre and into the room of the correlator and estimator, which take the whole loss of area. So the shrunk revision sizes it at 0.69, the base's density scaled by the utilization, and it reaches x 1,041.60 um instead of 1,170.24 um (1,034 um wide instead of 905).

The shrunk revision also fences the align buffer's logic into the band. The fence is exclusive, so in the base the global placer keeps the align buffer's cells out of it and puts the write registers of ``u_align_second``, with the pairing registers (``held_sample``) and gates that feed them, in the north register channel, above the macro, on the far side from its pins. After global placement the registers move into the channel below the macro, but their input gates stay above. In the base that net still met timing (run 019). In the shrunk revision of run 019 the router took those gates' outputs round the 703 um wide macro, 0.39 pF on an ``sg13g2_o21ai_1``, and the first ECO round left -1.773 ns on them. With the align buffer inside the fence (its registers, and the gates that only they use), those cells lie on the pin side of both macros, and the fence, at the same density of 0.69, reaches x 846.72 um. A global route of the revision (runs/020) read -0.086 ns after repair, on one endpoint in the correlator, where run 019 read -1.753 ns on the align buffer's write data. The base keeps its two-unit fence, with which it is signed off. With the release 1.1 netlist the shrunk revision's global placement stalled at an overflow of 0.3 after the placer's second timing-driven step, which every earlier run had only survived because its divergence guard went back to a snapshot. The shrunk revision takes that step at an overflow of 0.30 instead of about 0.19, and placed at -0.12 ns with 868,493 um2 (runs/025).

So the band's longest nets grow by about 130 um in x while the north SRAMs come 121 um closer to the south ones. The centre loop (132 cycles) and the SRAM read paths are register to register within one cycle, so the distances change only wire delay. The north strip's read data reach the correlator over 121 um less wire, and the interpolator's west end is about 130 um further from the align buffers' pins. A trial global route of the revision judged those paths before detailed routing (runs/018).

Grid and routing
~~~~~~~~~~~~~~~~

The power grid is built by the same script on the lower core. The TopMetal1 straps keep their x positions (every 75.6 um from the core's west edge) and lose 120.96 um of length, the ring follows the core, and the Metal5 straps over the SRAMs move with the north strip. The static drop should stay near the base's, because the straps are fed along their length by the chip's TopMetal2. At 54.9% the routing demand per unit area rises by about a seventh for the same nets. Every north-south net must go round the two-port macros, in 121 um less height than in the base, and with the base's router adjustments the global router needed 60 rounds and detoured a clock net 3.6 mm round ``u_align_second`` (runs/018). The shrunk revision therefore routes with lighter adjustments (Metal2 0.5, Metal3 0.35, Metal4 and Metal5 0.1), with which the router converged in 19 rounds and kept launch and capture clocks within 0.2 ns.

Budgets and checks
~~~~~~~~~~~~~~~~~~

Port budgets, clocks, corners, insertion delay and every limit are the base's, since signoff/wagtail_shrink.toml includes the same limits file. The revision adds its own goal on the die area (2,706,324 um2), and the project's floorplan check holds it to 55% utilization by the definition above, with the base's keep-outs, channels, macro orientations and layers.

The configuration's ``[frozen]`` table starts from the base's final database and keeps the ports and the pins (shapes, edge and order), the ``dp_`` pins excepted from the shapes because they move with the edge. Its other items do not apply between revisions: ``netlist``, ``logic`` and ``clock_tree`` differ because scan stitching, the clock tree and timing repair are redone on the new placement, ``placement`` and ``base_layers`` because every cell moves, and ``outline`` because the outline is what changes. Equivalence covers the function instead: sign-off proves the shrunk revision's final netlist against the base's synthesized netlist, the same file, in functional mode with ``scan_en`` and ``test_mode`` held at 0, because restitched scan chains differ by design.

Routing and ECO
---------------

Global routing and its repair form one stage (5_1_grt.odb), and detailed routing with antenna repair and fill another (5_route.odb). Port nets keep the default routing rule, because the tree builder's double spacing on the ``clk`` root cannot leave a pin that stands one track from its neighbours.

The macros' LEFs give each pin's gate area and partial metal area on Metal2 alone, so the router's antenna check (``check_antennas``) and sign-off's ``antenna`` count neither the SRAM's own wire behind an input pin, up to 41% of the ratio limit of 200, nor a Metal3 or Metal4 run that reaches the pin before its driver joins the net from a higher layer. Between its repairs and its legalization, the global-route stage therefore puts an ``sg13g2_antennanp`` outside the halo under every macro input that a logic cell or the clock tree drives (468 pins) and beside every gate that a macro output drives (the 320 capture flops), whether or not the present route needs it, since a new route moves such a fault to another net. The 1,396 inputs that are tied off have no diode: tie repair gives each its own tie cell, whose output diffusion joins the net from Metal1, and every tie cell more than 10 um from its pin moves beside it in the same step. Each ECO round gives a diode to a macro pin that its buffers moved onto a new net (flow/lib/routing.tcl, ``macro_diodes``). ``make signoff`` runs the kit's antenna deck, made strict at run time, on each revision's GDS with the macros' layouts in it: a driver or diode counts only from the metal that joins it, an Ant.b ratio of at most 220 may stand, and any other marker fails (``check-antenna-strict``, with a failing case). The 784 diodes of each revision count in its utilization (Floorplan above).

The last repairs run as an ECO stage on the routed database (flow/lib/eco.tcl), in four rounds, and a limits round ends it. Each round's parasitics are extracted the way sign-off extracts them: the kit's OpenRCX rules, the technology LEF's cut resistances, and the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. The platform's own rules read 0.36 ns more setup slack than sign-off did in run 012, while this extraction gives sign-off's figure.

The first round splits every clock driver with more than 8 loads and runs the resizer's design, setup and hold repairs. A net that the resizer adds has no parasitics until it is routed, because the SPEF cannot be mixed with the router's estimates, so the first round's new buffers can end up on long wires that it never saw. The second round, on a fresh extraction, therefore resizes cells for setup and buffers only what still breaks a slew or capacitance limit, with ``sg13g2_buf_4`` as the smallest buffer. The resizer takes delay cells for buffers too, so the second round bars them as well: in run 026 it split the shrunk revision's reset fan-out with an ``sg13g2_dlygate4sd3_1``, which drove 0.255 pF of routed wire and left recovery at -1.080 ns (runs/027). Sizing cannot mend a gate that has no larger size and drives a long wire, so before it the second round puts an ``sg13g2_buf_4`` beside the driver of every combinational stage slower than 0.5 ns on the worst path to each endpoint that fails setup. The buffer then drives the whole wire, and the next extraction times it. A driver that still breaks one then gets an ``sg13g2_buf_8`` beside it (the flow finds a register's pin under its escaped bus brackets, and stops on a reported pin that it cannot find; before run 027 such pins were passed over, which left a capture register at 368 fF against 300), and an input port net that drives a hold delay cell more than 100 um from its pin gets a port buffer in front of that cell. The south pins sit at the end of a 190 um gap without rows, and a delay cell's small input gate at the end of that much Metal2 breaks the antenna ratio. The third round buffers the drivers of what the second round's reroute put over a limit, as the second does, and otherwise repairs only hold, which the second round's driver buffers can take from a path into an SRAM input. A fourth round repairs hold alone on the third round's extracted layout, because a driver buffer of the third round has no parasitics on its new net until that is routed, and so the third round's own hold repair cannot judge its path (run 033). A fifth round, the limits round (flow/lib/eco_limits.tcl), buffers on round 4's extracted layout every driver whose net still breaks a slew or capacitance limit, with an ``sg13g2_buf_8`` beside the driver, because round 3's reroute can put a net over a limit that round 4 does not buffer (run 035: the shrunk revision's ``u_store_l3_even`` ``A_DOUT[13]`` at 66.65 fF against the SRAM's 64 fF). It repairs no hold, and where no net breaks a limit it changes nothing. It writes the final database and views. Each round reroutes every net whose pins changed or moved. Before its repairs, each round also puts a buffer beside every clock pin whose slew at the slow corner is over 100 ps. Legalization after the tree can leave a register on the far side of a macro from its clock buffer, and in run 016 one such pin read 186 ps at the typical corner against sign-off's 150 ps.

Every stage runs through flow/stage.sh, which removes the stage's outputs first and fails the stage when the tool fails or leaves an output unwritten, so a tool that exits early cannot pass on an older database. The insertion check and the timing models read the ECO stage's own SPEF, whose recorded database hash must match.

Spare cells and metal-only changes
----------------------------------

A fault found after the chip's base layers are fixed should cost metal masks, not a new set of base masks. So both revisions carry islands of unused gates and flops over the standard-cell area, and the revision field of the ID register is built from tie cells that the metal layers alone can rewire.

What a metal-only change may touch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change may redraw the signal wiring on Metal1 to Metal5 and the vias between them (Via1 to Via4). It must not touch any layer below Metal1 (Activ, GatPoly, the implants and Cont), the cells and their places, or the filler cells, and it leaves the power grid as it is: the Metal1 rails, the Metal5 ring and straps, TopVia1 and TopMetal1. TopMetal2 is the chip's.

The change is a script on the released database 6_final.odb, rebuilt by make from the release's commit (eco/metal.tcl). The script first checks the database's final DEF against the digest recorded at the release and its placement (every instance's master, place and orientation, fill included) against the placement digest in views/, and stops on any difference, so that it cannot start from a database that only resembles the masks. Then it opens an incremental global route (``global_route -start_incremental``), disconnects and reconnects instance pins of cells that are already placed (the spares, the revision field's ties and the logic being mended), destroys the wiring of every touched net and closes the incremental route (``-end_incremental``). The detailed router then routes those nets in the routed database. It also moves some neighbouring wires to clear its own spacing violations, so the changed revision's sign-off bounds the count of rerouted nets with a goal. The script creates no instance and runs no placement, repair or filler step. An antenna that the new wiring breaks is mended with the island's diode, or with the gate area of one input of an unused XOR or buffer in the same island, and the net is routed again.

Sign-off proves the result with a configuration of its own for each revision, with ``[frozen]`` starting from the released database and keeping ``base_layers`` (the same cells in the same places, fill included), ``ports``, ``pins``, ``pin_order`` and ``outline``, and with ``layers = ["TopVia1", "TopMetal1"]``. Nothing in the frozen check holds the grid's shapes on Metal1 and Metal5, so the script's own last step compares the special nets' shapes with the start, and a layer-by-layer comparison of the two GDS files (flow/compare_layers.py) lists the mask layers that changed and fails on any other. ``logic`` and ``netlist`` cannot be kept by a functional change, and none of the kept items needs an except list, although every spare can be named by ``spare_*``. For ``equiv`` the same edit is applied as a patch in eco/ to a copy of the released synthesized netlist, which then stands as files.synth, because a fresh synthesis of the changed RTL would remap the whole netlist (see Count and sites below) and leave undecided points. ``rtl`` proves the layout against the changed RTL.

Spare mix
~~~~~~~~~

A fix made in metal is typically a few tens of gates and a few flops: a counter that should wrap instead of saturating, a register bit that was left out, a comparison against the wrong value, or an enable of the wrong polarity or without a gate. One island holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - For
   * - ``sg13g2_inv_1``
     - 2
     - inverting an enable or a compare result, and making AND and OR from NAND and NOR
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - gating an enable, combining two conditions
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a condition with an override in one stage, such as a counter's clear on wrap or reset
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 1 each
     - wide decodes, such as a compare against a new constant
   * - ``sg13g2_xor2_1``
     - 1
     - a compare of two signals bit by bit, or a toggle
   * - ``sg13g2_mux2_1``
     - 1
     - the hold path of a new register bit, or a choice between an old and a new value
   * - ``sg13g2_buf_4``
     - 1
     - driving a mended net that got longer, a moved reset branch, or a hold delay
   * - ``sg13g2_dfrbpq_1``
     - 1
     - a new register bit with its asynchronous reset, like every flop of the design
   * - ``sg13g2_tiehi``
     - 1
     - a constant 1, for an unused NAND input or a new constant
   * - ``sg13g2_antennanp``
     - 1
     - a diode for a rerouted net that breaks the antenna ratio
   * - ``sg13g2_tielo``
     - 5
     - the inputs' ties, at most eight loads each (the kit's fanout limit)

That is 21 cells, 224.99 um2, in two rows about 30 um long. A compare of an eight-bit value against a constant takes two four-input gates, an inverter for each bit that must read 0 at a NAND or 1 at a NOR, and a two-input gate, so it spans two or three islands. Two or three neighbouring islands cover a fix of about twenty gates and two or three flops, and a larger fix takes the next islands along its path. The design's own tie cells are not used, because tie repair gives each of them one load.

Count and sites
~~~~~~~~~~~~~~~

The spares are counted in the utilization (Floorplan above), so their area comes out of each revision's band, 48 +/- 0.5% and 55 +/- 0.5%. The revision field also grows the netlist. Its tie cells are opaque to synthesis, so the ID word's low byte becomes eight real read-multiplexer inputs, and ABC's mapping of the whole netlist changed with it: 45,763 logic cells and 699,579 um2 against 45,178 and 696,336 um2 (+3,244 um2), and 825,548 um2 after the floorplan stage against 822,350 um2 (+3,199 um2, the 16 ties included). After placement the new netlist took about 4,250 um2 more than release 1.0's without its spares. The sums, from release 1.0's routed areas and that placed growth::

                          base                   shrunk
   release 1.0 routed     918,564 um2            919,360 um2
   netlist growth          +4,250                 +4,250
   spare islands          24 x 224.99 = +5,400   18 x 224.99 = +4,050
   total                  928,214 um2            927,660 um2
   placeable            1,921,992 um2          1,674,595 um2
   utilization              48.29%                 55.40%
   room to the band's top   3,952 um2              1,740 um2

The shrunk revision has six islands fewer because its band leaves the least room: 1,740 um2 is only a little more than the 1,428 um2 spread of routed area among three runs of release 1.0's base. If a routed shrunk revision still comes out above 55.5%, it drops the second inverter and the buffer from its islands (441 um2) before anything else changes. Run 026 routed the base at 928,742 um2 (48.3%) and the shrunk revision at 926,157 um2 (55.3%), both inside their bands, and release 1.1's release run, run 028, at 928,742 um2 and 926,402 um2 (48.3% and 55.3%).

The islands are placed after global placement, when the placer has shown where the logic lies. The core is cut into bins of 130 um from its lower left corner, and a bin can take an island when the island lies out of every macro (with a 10 um clearance) and out of every register channel under a macro's pin edge, when the bin's cells fill at least 35% of it, and when no cell of the 100 worst setup paths at the placement estimate lies within 20 um of the island. The last rule keeps the spares off the paths that set the margin (``u_combiner_out.bank_fetch`` to ``u_align_buffer.second_read_address_q`` in release 1.0, +0.132 ns), where an island would push their cells apart. One island goes into the densest eligible bin of each block of 2 x 2 bins, a pitch of about 260 um over the standard-cell area. A dense unit (correlator, estimator, interpolator, combiner, register file or input stage) that leads in none of those bins gets one island more, in the eligible bin without an island that holds the most of its cells. If that is more than the revision's count, the pitch islands in the sparsest bins are left out, and if it is less, the rest go to the densest bins left, which lie in the dense units. The flow stops if the dense units alone need more than the count. Each revision's islands, their cells and the distances from the registers to them are listed in integration.rst, from the final database. In run 026 half of the registers had an island within about 145 um and 95% within about 335 um (Manhattan), in both revisions. The farthest, up to 617 um away, are SRAM capture and address registers in the channels, where no island may stand.

An island is about 260 um from its neighbours, so a mended net can run up to about 300 um each way. At the slow corner that is about 0.5 ns for a ``_1`` cell, or 0.3 ns through the ``buf_4``, which fits a path with a nanosecond to spare but not the paths that set the margin. A fix on those paths costs a new set of base masks.

Ties, clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low through the island's own ``sg13g2_tielo`` cells, and every output is open, as are the tie-high's output and the diode's pin. A spare flop then sits in reset with its clock and data low. The spares are named ``spare_NN_KIND_N`` and their tie nets ``spare_NN_low_N``, so that ``spare_*`` names all of them. They are fixed where they are placed, before the clock tree, and the gates, ties and tie nets are dont_touch, so repair, resizing and every ECO round pass them by. The flops are left without dont_touch, because the tree builder stops on a dont_touch flop, but their pins are tied and nothing times or reaches them. The scan stage skips them, so they are in no chain, and the tree builder never sees their clock pins, which are not on a clock net. The floorplan check holds every island's mix, ties, places and dont_touch flags, and fails on a broken copy.

A change that uses a spare flop connects its clock pin to a leaf net of the right branch near it: ``clk`` for the datapath, the ``clk_axi`` gate's tree for the register file and counters, or a unit's gated branch where the register belongs to it. That net must have fewer than eight sinks for the fanout limit, and at most six, so that its slew stays within the limits with one more load (250 of the base's 988 leaf nets had fewer than eight sinks in release 1.0). Its reset pin goes to the reset of its domain (``rst_n``'s synchronized reset for the datapath, ``rst_axi_n``'s for the registers and counters) on a reset buffer with room. If no reset buffer nearby has room, one of that buffer's existing loads moves to the output of a spare ``sg13g2_buf_4`` that the buffer then drives in its place, so the buffer's load count does not grow, and that flop's recovery and removal are timed again. A flop that must reset to 1 takes an inverter on each side. The change's sign-off then times the new flop at that leaf's arrival, including hold at the fast corner, where a ``buf_4`` in the data path is the only delay available. A used spare flop stays out of the scan chains, so it is an unknown source in scan test, and its fan-out cone must be masked there. This is the price of a change in metal, and the change's record lists the flops it adds.

Revision field
~~~~~~~~~~~~~~

Bits 7:0 of the ID register come from ``revision_field`` (rtl/revision_field.sv), which gives each bit its own ``sg13g2_tiehi`` and ``sg13g2_tielo`` and wires the bit to the one that its ``REVISION`` parameter selects. Any of the 256 values can then be set by moving bits' wires from one cell of their pair to the other. Release 1.1 kept revision 0x01, since its function did not change. Release 1.2 set 0x02 in the metal layers, and release 1.3, which rebuilds the base layers, sets 0x03 in the RTL. The floorplan check reads the expected revision from rtl/axi_regs.sv. Synthesis keeps both cells of every bit (``keep``), the floorplan stage makes all sixteen dont_touch before tie repair, which would otherwise give each load a tie of its own and drop the unused cells, and after global placement they are fixed in one row at the centre of the cells that read them, each bit's pair side by side. The floorplan check fails if any of the sixteen is missing, loose, apart from its partner or wired against the expected revision.

Release 1.2 in metal
--------------------

From release 1.2, FRAMING and ORPHANS saturate at 0xFFFF until they are cleared, and the ID register reads revision 0x02 (interface.rst, Registers). The base layers of release 1.1 are fixed for both revisions, so the change is made in the metal layers alone, with the spare islands. It is the first use of the section above.

Logic
~~~~~

The counter adders stay as they are. What changes is the amount that a saturating counter adds at a bus edge, which is the pending tally, 0 to 2 events. From 0xFFFE up, after the clear, the amount is cut to one event if bit 0 is low and to none if it is high. Two events at 0xFFFE then give 0xFFFF, an event at 0xFFFF is lost, and a clear with events at the same edge still counts them from zero, because the cut looks at the counter after the clear. The cut is exact for up to two events a bus edge, which is all that arrives while ``clk_axi_en`` is high in every second ``clk`` cycle. The RTL (rtl/axi_regs.sv as eco/release_1.2.patch changes it) states the same cut rather than a clamp of the sum, so the RTL and the layout agree in every state, three events included. With three events at 0xFFFD both wrap to 0x0000. The specification excludes that case, and an assertion in the RTL flags any bus edge that brings three events, which would need ``clk_axi_en`` low for two ``clk`` cycles in a row.

Each saturating counter takes 14 spare cells from two islands. The far island ANDs bits 9 to 1 of the counter. The near island ANDs bits 15 to 10 with that result and with the inverted clear, which gives the near-full flag, and then forms the amount. The near island takes the clear, the tally and the adder pins, because the clear arrives late. It comes from an AXI write with a 7.5 ns input budget in the 16.67 ns ``clk_axi`` period, and the amount must then ripple through the 16-bit adder. The far island only sees counter registers, which launch early in the period. The tally is a two-bit binary count on ``clk``, read at the adder's side of its hold delay cells, so the path from the tally to the counters keeps release 1.1's hold delay and gains the islands' wires.

.. list-table:: Cells of one saturating counter (c is the counter, p the pending tally, clear the existing clear of this counter)
   :header-rows: 1

   * - Island
     - Cell
     - Pins
     - Output
   * - far
     - ``sg13g2_nand4_1``
     - A c[7], B c[6], C c[5], D c[4]
     - low_nand4
   * - far
     - 2 x ``sg13g2_nand2_1``
     - A c[3], B c[2]; A c[9], B c[8]
     - low_nand2, middle_nand2
   * - far
     - ``sg13g2_inv_1``
     - A c[1]
     - bit1_n
   * - far
     - ``sg13g2_nor4_1``
     - A low_nand4, B low_nand2, C middle_nand2, D bit1_n
     - low_all = &c[9:1]
   * - far
     - ``sg13g2_inv_1``
     - A low_all
     - low_all_n
   * - near
     - ``sg13g2_nand4_1``, ``sg13g2_nand2_1``
     - A c[15], B c[14], C c[13], D c[12]; A c[11], B c[10]
     - high_nand4, high_nand2
   * - near
     - ``sg13g2_nor4_1``
     - A clear, B high_nand4, C high_nand2, D low_all_n
     - near_full = &c[15:1] & ~clear
   * - near
     - 2 x ``sg13g2_inv_1``
     - A p[0]; A p[1]
     - pending0_n, pending1_n
   * - near
     - ``sg13g2_a21oi_1``
     - A1 pending0_n, A2 pending1_n, B1 c[0]
     - room = (p != 0) & ~c[0]
   * - near
     - ``sg13g2_mux2_1``
     - A0 p[0], A1 room, S near_full
     - counted0, to the adder's two pins that read p[0]
   * - near
     - ``sg13g2_nor2_1``
     - A pending1_n, B near_full
     - counted1 = p[1] & ~near_full, to the adder's pin that reads p[1]

The edit is written once, in release 1.1's names, in eco/edit.json: the counter registers, the adder pins that read the tally (found in release 1.1's synthesized netlist, and in both final databases behind the tally's hold delay cells), the existing inverter of each clear, and the gate list above. eco/metal.tcl applies it to each revision's database and eco/patch_netlist.py to a copy of release 1.1's synthesized netlist, which stands as files.synth for ``equiv``. The script checks that each tally pin's net comes from its tally register through buffers and delay cells alone, and stops on any name that it cannot find. eco/edit.json's gate list was evaluated against the specification's rule for every counter value, clear and tally of 0 to 3, with no mismatch, and sign-off's ``rtl`` check proves the layout against the changed RTL. The revision field's bits 0 and 1 keep their loads, and each load net takes the other tie cell of its pair as driver. No spare flop is used.

Islands and reach
~~~~~~~~~~~~~~~~~

The near islands are chosen first, nearest to the registers and pins that they read, and then the far islands. Distances are Manhattan, from the island's centre to the driving cells of its inputs (antenna mends included), in the run 030 trial on release 1.1's databases (runs/030-metal-trial.rst).

.. list-table::
   :header-rows: 1

   * - Revision
     - FRAMING near, far
     - ORPHANS near, far
     - Distance to the near islands' inputs (um)
     - Distance to the far islands' inputs (um)
   * - base
     - ``spare_11``, ``spare_12``
     - ``spare_13``, ``spare_14``
     - 70 to 225 and 228 to 350
     - 334 to 497 and 432 to 575
   * - shrunk
     - ``spare_12``, ``spare_10``
     - ``spare_13``, ``spare_07``
     - 135 to 274 and 238 to 377
     - 376 to 572 and 525 to 701

In release 1.1's layouts the register file lies next to one island in the base (``spare_11``) and to none in the shrunk revision (doc/spares_*.rst at commit 4bf30d7), so three of the four islands in each revision are 230 to 700 um from what they read, against the 300 um that the island pitch was meant to give. Each rewired net's routed length and its slow-corner delay are listed in doc/metal_nets_wagtail.rst and doc/metal_nets_wagtail_shrink.rst at commit 4bf30d7 (generated by eco/net_table.tcl). The longest are the ORPHANS counter bits to ``spare_07`` in the shrunk revision, up to about 700 um. They are timed inside ``clk_axi``, where they have several nanoseconds to spare. The clear is the one input with little time, and in a first trial, which took the clear to the far island, the AXI write to ``counter[15]`` missed setup by 0.380 ns in the base and 0.415 ns in the shrunk revision (runs/030). With the clear at the near island the same path has +0.381 ns in the base and +0.612 ns in the shrunk revision, and the worst path from the tally to a counter +1.215 ns in the base (run 030, slow corner). The two revisions' worst paths elsewhere are release 1.1's: +0.172 ns in the base and +0.013 ns in the shrunk revision, whose ``bf_valid`` to ``bf_ready`` path lost 0.7 ps to the moved neighbours.

The siting rule should give the register file islands of its own: at least two within 150 um of the counters, so that a fix of this size reaches both of them with short wires. Release 1.3 rebuilt the base layers without that change, since it adds nothing beyond its repairs, so the rule waits for the next release that rebuilds them.

Routing, antennas and reroutes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script rewires 82 nets in each revision: 32 counter bits, the two clears, the four tally nets, 28 new nets, the two revision nets (each with the tie net of its other cell) and 12 spare tie nets that lose loads. It destroys their wiring and routes them in the routed database. Long new wires that end at a small spare gate can break the antenna ratio, so after detailed routing the script mends each reported net with the island's diode, or with the gate area of one input of an unused XOR or buffer of that island, and routes it again. One input keeps each net within the fanout limit of 8. The global router's jumper repair was tried first, and it left the detailed router with 4,878 violations and a pin without access (DRT-1231) in the base (runs/030).

The detailed router also moves some neighbouring wires to clear its own spacing violations. In the trial two moved neighbours came to run beside a long net in each revision and added 40 to 48 fF of coupling, which put the reset fan-out buffer ``fanout21584`` of the base at 308.5 fF and ``_150280_`` of the shrunk revision at 314.2 fF against 300 fF. So a second round (eco/metal_drive.tcl) extracts the first round's layout as sign-off does, reads its SPEF before the SDC, and routes every net over a capacitance or slew limit again with the clock tree's double spacing (``CTS_NDR_0``). In run 030, sign-off's ``frozen`` check counted 94 rerouted nets in the base and 95 in the shrunk revision after both rounds: the 82 rewired nets and a dozen neighbours. The change may reroute at most 100 nets in each revision, and each changed revision's configuration holds it to that with a goal, beside goals of no cell added, removed, resized or moved.

Build from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 builds at commit 4bf30d7. There the RTL, constraints, design.json and every flow script that a stage reads are release 1.1's, as at commit 38cd4e0, so make rebuilds release 1.1's databases in build/wagtail and build/wagtail_shrink. The changed RTL, model and testbench are eco/release_1.2.patch, which ``make eco-sources`` applies to copies in build/eco_sources, and eco/design.json names those copies. ``make signoff`` builds release 1.1's layouts, runs the metal stage on each (``METAL=1`` with ``BUILD_DIR=build/REVISION_eco``), and signs off the changed revisions with signoff/wagtail_eco.toml and signoff/wagtail_shrink_eco.toml. The metal stage refuses to start unless release 1.1's final DEF matches the digest of run 028 (eco/release_1.1.sha256) and its placement matches the committed placement digest. The scripts, the patch and the two configurations stay in eco/ and signoff/, outside the build and CI of later releases.

Release 1.3
-----------

Release 1.3 keeps release 1.2's function and mends two faults at the ports (interface.rst, Flow control and Registers).

- A combined second pulse whose east edge was held off could leave up to three accepted samples on the accepted-sample bus, waiting for room in the second-pulse buffer. A pulse that followed them, even a first pulse, then waited for the east edge too. ``stream_in`` now stops the west before a sample that the buffer could not take. The buffer takes the sample of index n (from 0) while n / 8 < 16 r + 57, r being the segment row being issued, and r only grows within a pulse. The flop ``second_room`` is set at each edge from the pulse's count of captured samples plus two, which is the index of the sample that the edge after next may accept, so the stop is exact at one sample per cycle and at most two samples early with gaps. It applies only while the pulse continues at the pins, so a ``bf_start`` always lifts it.
- STATUS bit 1 read 0 for two reads while a combined ``bf_start`` waited for the previous pulse to leave. Bit 1 now also counts the start that ``stream_in`` holds (``start_waiting``).

Both changes sit in the west edge's ``bf_ready`` logic, where the shrunk revision had +0.013 ns, and no spare island lies near it, so release 1.3 rebuilds the base layers of both revisions from the RTL rather than changing the metal. The ECO stage has a fourth round, which repairs hold on the third round's extracted layout (Routing and ECO). Release 1.3 uses the floorplans, spare siting and placement settings of release 1.1, so the register file still has no islands of its own and global placement still ends through the placer's divergence guard (design_review.rst, R6-4 and R6-5). The flow now reads the SDC after the parasitics wherever it times port budgets (the ECO rounds, their extraction reports, the repair after the tree and after global route, the insertion check, the timing models and the hand-off SDCs), because the SDC picks each budget's reference register from the clock arrivals when it is read. ``make check-sdc-reference`` holds each register that a hand-off SDC names to within 10 ps of each corner's mean arrival.

Release 1.4
-----------

Release 1.4 keeps release 1.3's RTL, function, outlines, pins and floorplans, and ID still reads revision 0x03. It mends antenna faults that release 1.3's GDS holds at SRAM inputs, which the macros' LEFs hide from the router's check and from sign-off's (design_review.rst, R9-1). The global-route stage now sets a diode beside each macro pin that can gather such a wire, and moves the tie cells of tied-off macro inputs beside their pins, and ``make signoff`` judges each GDS with the kit's antenna deck made strict (Routing and ECO). Both revisions are built again from the RTL: every stage up to the clock tree takes the same inputs as release 1.3's, and global routing and every stage after it change.

RTL freeze
----------

The RTL was frozen at commit 41f39a2, with ``LAG_COUNT`` 7, and release 1.0 was built from it. On the frozen outline the base met setup and hold at every corner in both modes under sign-off (runs 019 and 023: setup +0.132 ns at the slow corner, hold +0.057 ns at the fast one), and so did the shrunk revision (run 023: setup +0.061 ns, hold +0.051 ns). The worst paths of the trial route, the issue bank's select in ``combiner_out`` and the correlator's operand fan-out, were repaired in the layout, and what remained at sign-off was wiring, not logic depth.

Release 1.1 makes one RTL change, for its metal-only changes: the revision field (rtl/revision_field.sv, commit ccfe382). The function does not change, and the ID register still reads revision 0x01. The change remaps the netlist (45,763 logic cells against 45,178, Count and sites above), so every figure of release 1.0 above is measured again on release 1.1's runs, and the shrunk revision's equivalence is proved against the new synthesized netlist. Any later RTL change needs a reason from a report, a review or a failing test, and is recorded with that reason. Coverage is part of CI from the freeze on.

Release 1.2 changes the register file for the saturating counters and revision 0x02, as its release asks (Release 1.2 in metal above), through eco/release_1.2.patch. Release 1.3 applies that patch to rtl/, model/ and tb/ and then makes two repairs, each with a testbench case that fails without it (Release 1.3 below).

Verification
------------

The reference model (model/wagtail_model_pkg.sv) is written from interface.rst and is bit-exact at the ports: combined samples, lags, quality, weak flags and counters. The self-checking top-level testbench (tb/) is written from the specification by an engineer who did not write the RTL, and it checks everything against the model. Its runs, and the finding each one covers, are listed in design_review.rst. The workload run sends three back-to-back transmits at full rate and prints the four figures that the locked goals read.

Main risks
----------

The single-port read path, the 2.68 ns left after the west budgets for input capture and ``bf_ready``, the correlator's fan-out of each reduced sample to ``LAG_COUNT`` products and the rotating banks, the 132-cycle centre loop, and routing over and between the macro strips, where only Metal5 crosses and it also carries the grid.
