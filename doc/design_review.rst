Wagtail-PIC design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each working concrete cases through one kind of failure: ordinary operation, limits, errors and mode changes, and the budgets. A second review of the plan against the requirements added DR-28 to DR-32. A review of the first routed results against the requirements added R3-1 to R3-5, and a review of the shrunk revision's plan by concrete cases, by a reviewer who had only the requirements and the plan, added DR-33 to DR-40. A review of release 1.0 added R4-1 to R4-6, and a review of the plan for spare cells and metal-only changes by concrete cases, by a reviewer who had only the requirements, the specification and the plan, added R5-1 to R5-18. A review of release 1.1 added R6-1 to R6-5, and a review of release 1.2's plan by concrete cases, by a reviewer who had only the requirements, the specification and the plan, added R7-1 to R7-17. R8-1 to R8-10 are the faults that release 1.3 mends and what its work found. R9-1 is the antenna fault that release 1.4 mends, and R9-2 what its first build found. Every finding below was folded into the plan (plan.rst) and the specification (interface.rst). R6-4, R6-5, R8-5 and R8-9 stay open, as does the utilization that R9-1's diodes take above the plan's bands, and so does the logic depth that R6-3 names. The last column names the testbench run (``+test=NAME``), script or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The combiner started a fixed 270 cycles after the pulse and then ran while input kept coming. The last 270 samples of a pulse waited for the next transmit, and a 27-cycle input gap inside a segment made the output use a lag that did not exist yet.
     - A sample is issued when its segment's lag is known, its taps are stored (or the pulse has ended) and ``hf_ready`` allows. The start of a pulse waits for line 3's first lag, and the tail drains at one per cycle without input.
     - ``bubbles`` (200-cycle gap after the first second-pulse sample, idle after the last), ``workload`` latency figures
   * - DR-2
     - high
     - Nothing set or exported the phase of ``clk_axi``. An unreset toggle flop stays X in a four-state run, one reset by ``rst_axi_n`` on ``clk_axi`` never leaves reset, and one reset by ``rst_n`` moves the phase so that 0.58 ns of the 7.5 ns AXI budget is left.
     - The chip's divider phase comes in on ``clk_axi_en`` and drives the clock gate, so no reset of ours moves it. ``clk_axi`` is declared on edges 1, 2 and 5 of ``clk``.
     - four-state simulation script, ``resets`` (``rst_n`` alone in each cycle of an AXI read and write)
   * - DR-3
     - high
     - A silent segment gives C = E1 = E2 = 0, so the threshold test passed it as strong, its tie went to an edge lag, and the centre walked to -24 and stayed there. Squaring also passed negative peaks.
     - Weak when the peak is not positive or below the threshold. Ties go to the lag nearest the centre, the fraction is zero at a window edge or without negative curvature, and every rounding is stated. A silent segment's lag is its own centre, so the centre stays.
     - ``lags`` (silent stretch, non-inverted echo, ties, half-step rounding)
   * - DR-4
     - high
     - Both resets were asserted asynchronously. ``rst_axi_n`` alone changed the threshold while core flops captured it, and ``rst_n`` alone cleared a status counter while an AXI read captured it.
     - Both resets are asserted and released on ``clk`` edges through ``reset_sync``. Counters live in the register file and add a two-bit event tally kept on ``clk``. The datapath loads its settings at each transmit's start.
     - ``resets`` (each reset alone in each cycle of a setting and a status transfer, at 4 cycles)
   * - DR-5
     - high
     - After ``rst_n`` mid-pulse, or after power-up, a second pulse was combined against stale first-pulse words with no error shown. Early and late ``bf_start`` had no outcome.
     - A stored-first-pulse flag. Samples are dropped until the next ``bf_start``, a second pulse without a stored first pulse is dropped and counted, and every framing error has an outcome.
     - ``framing``, ``resets``
   * - DR-6
     - high
     - The cited reference sections included the transposed adder chain. With a phase and window that change per line and at segment boundaries, the residual echo after a 2.5 to 5.0 sample lag step was -4.5 dB instead of -88 dB.
     - Direct form, one line's window and phase per cycle, cutset pipelining and registers inside the multipliers ("VHDL Coding, Exercise 4: FIR Filter", Architecture (2) and (5)).
     - ``lags`` (integer and fractional steps, every output next to the boundary checked against the model)
   * - DR-7
     - medium
     - E1 at the centre lag only let C^2 / (E1 x E2) reach 1.75, and an exact inversion gave 256, which wraps to 0 in 8 bits.
     - Quality saturates at 255. E1 is now taken at each lag over the same samples as C (see DR-29), so the normalized peak is at most 1 by Cauchy-Schwarz.
     - ``lags`` (exact inversion gives 255, off-centre bright reflector)
   * - DR-8
     - medium
     - Windows past the line ends wrapped: segment 63 read the same line's near field, and the interpolator read the previous transmit's tail.
     - Depths outside 0 to 2047 read as zero, with no memory access.
     - ``lags`` (extreme lags on segments 0 and 63)
   * - DR-9
     - medium
     - The correlator window for segment s + 2 was reloaded while segment s + 1 still used it.
     - A shadow window per line, swapped at the segment boundary.
     - ``lags`` (a centre change at every segment)
   * - DR-10
     - medium
     - A 6-tap filter at half phase has a summed gain of up to 1.54, so a clipped full-scale burst wrapped in 16 bits.
     - The interpolator output saturates to 16 bits before the summer.
     - ``saturation``
   * - DR-11
     - medium
     - The reduction to 8 bits was unspecified: taking the top byte turns a 100-LSB echo into -1 and 0, floor rounding breaks the inversion symmetry, and rounding full scale up wraps to -128.
     - A programmable rounding shift, halves away from zero, saturated to plus or minus 127, the same for both pulses.
     - ``saturation`` (low-level and full-scale echoes at every shift)
   * - DR-12
     - medium
     - Under long east backpressure the input can lead the output by several segments, so a two-entry lag history applied the lag of segment s + 2 to segment s.
     - A lag table of 8 entries per line, and the first-pulse delay copy written as second-pulse samples arrive.
     - ``backpressure`` (``hf_ready`` low for 400 cycles mid-pulse and into the next first pulse)
   * - DR-13
     - medium
     - A threshold write between two steps of one evaluation mixed old and new values, clearing enable mid-pulse cut a pulse short, and same-address collisions had no outcome.
     - Settings are loaded at each transmit's start, and interface.rst gives the outcome of every collision.
     - ``registers`` (writes mid-segment and mid-pulse, collisions)
   * - DR-14
     - medium
     - 119 south pins did not fit a 40 um channel.
     - The south centre channel is 80 um.
     - floorplan check in CI, global-route overflow
   * - DR-15
     - medium
     - A strip of four macros with 40 um channels needs 1,787 um of core, which fits 48% only above about 606,000 um2 of routed cells.
     - Each line's macro pair abuts (strips of 1,707 and 1,747 um), with a fallback for a smaller core (DR-32).
     - outline at RTL freeze
   * - DR-16
     - medium
     - In the shrunk revision a west or east pin could end up beside the moved north strip, restitched scan chains break a naive equivalence proof, and its outline is not the base's.
     - West and east pins lie in the height range both revisions keep, equivalence is proved with ``scan_en`` and ``test_mode`` at 0, and the shrunk revision gets its own outline and utilization checks.
     - floorplan check for both outlines, equivalence run
   * - DR-17
     - low
     - Sign-off's ``utilisation_pct`` counts the macros, so 48% by the plan's definition reads about 67%.
     - A project script measures utilization by the plan's definition.
     - floorplan check script
   * - DR-18
     - low
     - The SRAMs' fast view is ``fast_1p32V_m55C`` and the cells' ``fast_1p32V_m40C``.
     - The pairing is stated in the flow and the documents.
     - fast-corner timing in the flow
   * - DR-19
     - low
     - Read as "the last output that uses a second-pulse sample", the first plan's lag range of 24 samples and 270-cycle start gave 378 cycles.
     - Lag clamped to 12 samples and start at about 230 cycles, so about 286. The testbench figure uses depth n + 14, the larger of both readings.
     - ``workload`` figure ``combine_latency_cycles``
   * - DR-20
     - low
     - The estimator schedule omitted the quality division, the four-deep snapshot and 13-lag searches.
     - 80 cycles from a row's first segment end, 20 per line, at the chosen ``LAG_COUNT``.
     - ``workload`` figure ``lag_latency_cycles``
   * - DR-21
     - low
     - Segment 63's lag lands early in the next first pulse, so clearing the centre history at ``bf_start`` would be refilled by it, and tags taken from live counters would be wrong.
     - Centre zero for segments 0 and 1 by segment index, and north tags from the snapshot.
     - ``workload`` (back-to-back transmits)
   * - DR-22
     - low
     - Accumulator banks that rotate every clock misassign lines after one bubble.
     - Banks rotate on accepted samples only.
     - ``bubbles`` (random input bubbles)
   * - DR-23
     - medium
     - The harmonic echo does not invert and lowers the correlation peak (median normalized peak 0.61 with the harmonic 10 dB below the linear echo in a model).
     - No fix: the requirements fix the correlation on reduced full-band samples. The default threshold (102/256, about 0.40) allows for it.
     - none
   * - DR-24
     - low
     - After scan the reset synchronizers and gates hold scanned values, and capture with the gate open runs 16.667 ns paths at 8.333 ns.
     - Both resets are applied after ``test_mode`` falls, and capture runs at the shift rate.
     - scan shift simulation
   * - DR-25
     - medium
     - With supply pins only on the ring's sides, the north and south ring sides carry the whole current, 3.7 to 4.6% drop against the 3% limit.
     - Block supply pins on every TopMetal1 strap over the core.
     - ``signoff`` ir, with sources where the chip's TopMetal2 crosses the straps
   * - DR-26
     - low
     - SRAM input hold is 0.85 to 0.92 ns at the slow corner, so about 460 macro inputs need delay cells that the plan did not count or place.
     - SRAMs clocked early, delay cells placed in the pin channels and counted.
     - hold at both corners in the full sign-off run
   * - DR-27
     - low
     - The interpolator (about 12,000 cells) does not fit the 302 um gap between the two-port macros in the shrunk revision.
     - The interpolator spreads west of the two-port macros in both revisions.
     - placement of the shrunk revision
   * - DR-28
     - high
     - A weak segment froze the search centre. With the centre at +4 and the true lag moving to -1, segment 12 searched 0 to +8, was weak, and so did every later even segment of the line, combined five samples off.
     - The lag of every segment, weak or not, sets the centre two segments later. A silent segment still keeps the centre, because its lag is its own centre.
     - ``lags`` (nine lags, strong +4 in segment 10, true lag -1 from segment 12)
   * - DR-29
     - high
     - E1 over the whole search span flagged perfectly matched segments as weak: with two bright first-pulse samples just outside the segment, an exact inversion read 0.37 instead of 1.0. The hardware could not form that E1 from two squares per sample either.
     - E1 is accumulated at every lag over the same 32 samples as C.
     - ``lags`` (exact inversion next to a bright reflector)
   * - DR-30
     - high
     - A second pulse cut short left its last segment without a lag, so the combiner waited forever and the next second pulse hung the stream. The plan named framing checks but no outcome.
     - interface.rst gives every framing outcome. A short second pulse sends its complete segments north and its complete rows east, samples never received read as zero, and the block is idle before the next second pulse.
     - ``framing`` (short second pulses of several lengths)
   * - DR-31
     - medium
     - The last segments of transmit A were judged with transmit B's threshold, because B's first sample loaded new settings while the estimator still worked on A.
     - The settings loaded at A's first pulse are copied at A's second pulse start and kept until the next combined second pulse, which comes at least 8,192 samples later. The estimator takes the threshold with each snapshot.
     - ``registers`` (threshold change during A, B back to back)
   * - DR-32
     - medium
     - The fallback for a small core turned the west pairs to the west edge. Four rotated macros need 1,667 um of edge, stacked pins face the backs of the inner macros, and rotation turns the upright Metal4 supply pins parallel to the Metal5 straps.
     - Every macro stays in R0 or MX. Below 560,000 um2 one macro of each strip moves to a second row behind its own pin channel.
     - outline check at RTL freeze, both revisions
   * - R3-1
     - high
     - The routed result could not be rebuilt by make. Run 015's ECO rounds ran by hand in another build folder and were copied in.
     - ``make eco`` runs all four rounds from 5_route.odb in the build folder, and ``make signoff`` builds both revisions from RTL to GDS in one command.
     - run 016 (one ``make signoff`` from a clean clone) and the release run
   * - R3-2
     - medium
     - A flow tool that exits without writing its output was not a failure of its stage. ECO round 2 of run 015 once ended so after ``check_power_grid``.
     - flow/stage.sh removes a stage's outputs before it runs and fails the stage when any is missing afterwards, with the exit status and peak memory in the log.
     - ``make check-stage-fails`` (a script that exits 0 and writes nothing), in CI
   * - R3-3
     - low
     - The bench checked several outputs only when valid, though the specification fixes them in every cycle: ``hf_data`` and ``hf_start`` zero while ``hf_valid`` is low, the ``dp_`` fields holding the last result, ``axi_rdata`` zero while ``axi_rvalid`` is low, both responses OKAY, and each reset holding its own handshakes low.
     - The testbench checks all of these levels at every ``clk`` edge in one monitor step from the first reset on, the AXI handshakes in every cycle from edge A + 2 of ``rst_axi_n``.
     - every run, since the monitor runs at every edge; ``resets`` for the reset levels; ``backpressure``, ``bubbles`` and ``random`` for the east fields between samples (runs/017)
   * - R3-4
     - medium
     - The insertion check fell back to the database's own extraction when the SPEF was older than the database, so run 015's ``make signoff`` judged insertion on other parasitics than the ECO's.
     - The check reads the ECO stage's SPEF of each corner and fails when it is missing or its recorded database hash differs.
     - ``make check-insertion-fails`` (stale and missing SPEF)
   * - R3-5
     - medium
     - Sign-off margins of +39 ps setup and +47 ps hold on a less dense outline than the specification's.
     - The base is rebuilt on the frozen outline (48%), with the ECO stage's fixes.
     - run 016: +0.154 ns setup and +0.048 ns hold at sign-off, and the release run
   * - DR-33
     - medium
     - The base placed its west and east pins up to y 952.81 um, beside the position of ``u_align_second`` in the shrunk revision, 121 um lower. Those pins would stand beside a macro there.
     - The pin window ends 10 um below the shrunk position of ``u_align_second`` (453.57 to 831.68 um), and the floorplan check holds the base's pins below it.
     - ``pins`` item of the floorplan check, ``make check-pins``
   * - DR-34
     - low
     - Floorplan and Macro strips still gave trial-outline figures (117.5 um, 54.7%, a fence from x 1,264.80 um, a 300 um gap between the two-port macros).
     - The figures of the frozen outline and the 120.96 um depth throughout the plan.
     - plan.rst
   * - DR-35
     - medium
     - The supply pins are the TopMetal1 straps, 120.96 um shorter in the shrunk revision, so a ``[frozen]`` table keeping pin shapes, and a pin comparison that fails on any difference, would fail on them.
     - ``VDD`` and ``VSS`` join the ``dp_`` pins under ``[frozen]`` except, and the comparison script takes signal pins only.
     - sign-off ``frozen`` on the shrunk revision, ``make check-pins``
   * - DR-36
     - low
     - The depth was computed in two places, which could drift apart.
     - One procedure (``shrink_step``) gives it to the floorplan and to the checks.
     - ``outline/shrink`` item of the floorplan check
   * - DR-37
     - medium
     - "55%" had no tolerance or direction, and 920,000 um2 at the shrunk outline is 54.9%. A check of at most 55% leaves 1,000 um2 for repair, one of at least 55% fails.
     - The routed utilization is held to the target within half a point either way in both revisions.
     - ``make check-final`` and ``check-utilization-fails``
   * - DR-38
     - medium
     - The floorplan check held every die to 3:2, which the shrunk die (1.64 to 1) cannot meet.
     - The shrunk die is held to the base's width and to the fewest 3.78 um steps that take one eighth of the placeable area.
     - ``make ci-shrink`` (passes on the shrunk floorplan, fails on the base's)
   * - DR-39
     - medium
     - At the base's density of 0.6 the band fence of the shrunk revision reaches x 886.56 um, past the core's centre, while the correlator and estimator take the whole loss of area.
     - The shrunk revision's fence is sized at 0.69, the base's density scaled by the utilization (x 1,041.60 um).
     - runs/018: the two trials at 0.6 routed worse than 0.69
   * - DR-40
     - high
     - The shrunk plan left the timing at the new distances to the first global route, and the frozen netlist allows no new pipeline stage.
     - A trial global route of the shrunk revision before detailed routing. It found the crossings of the two-port macros and a clock net detoured 3.6 mm, and the revision's router adjustments follow from it.
     - runs/018, and the shrunk revision's sign-off
   * - R4-1
     - medium
     - Release 1.0 rested on a clean build of one commit and an incremental make run at the release commit, and no single clean run at the release commit was on record. A clean clone of 501be2e later reproduced the sign-off figures to the last digit.
     - A release run is one ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` from a clean clone at the release commit, and the README names it.
     - run 028 at 38cd4e0 (runs/028-release-1.1.rst), release 1.1's release run; run 026 at a21fa02 before it, whose shrunk revision did not close
   * - R4-2
     - low
     - ``make check-insertion-fails`` overwrote reports/check_insertion.txt, so the positive figures were left only in the make log.
     - Each negative case writes a report of its own beside the positive one.
     - ``make check-insertion-fails``
   * - R4-3
     - medium
     - The hand-off views were built but not committed, so nothing showed that the files handed over were the signed-off ones.
     - Each revision's LEF and its three Liberty models are committed under views/, each with a ``[[rebuilt]]`` row in its sign-off configuration, once the revision's release build is signed off.
     - views/wagtail/ (run 026, equal to run 028's) and views/wagtail_shrink/ (run 028); the base's four rows passed in run 028's release run, and ``signoff --only rebuilt`` on run 028's shrunk build (runs/028-release-1.1.rst)
   * - R4-4
     - medium
     - Mutant survivor 24 (line 3's macros enabled for every line 3 bus item) makes SRAM reads that no schedule asks for, and no test saw them.
     - The sign-off bench may not reach inside the design, so a checker bound into the bench holds every enabled cycle of the ten macros to the memory schedule, as a project check of its own. Survivor 24 stays a survivor of sign-off's mutant run, since that run cannot use the checker.
     - ``make check-sram-access`` and ``check-sram-access-fails`` (runs/024)
   * - R4-5
     - medium
     - The setup margin at the slow corner was +0.132 ns (base) and +0.061 ns (shrunk), and spare islands could take it.
     - Islands keep 20 um from every cell of the 100 worst setup paths at the placement estimate, and the run records give the worst paths before and after.
     - runs/025 and runs/026
   * - R4-6
     - low
     - integration.rst gave insertion figures (0.614 to 1.224 ns) that were in no run record.
     - The insertion table is generated from the release run's check reports.
     - ``make insertion-table``, ``insertion-table-fails``
   * - R5-1
     - high
     - The review counted 34 blocks of 2 x 2 bins in the base and 28 in the shrunk revision, against counts of 24 and 22, so the site rule would stop the flow or break its own pitch.
     - The count comes from the room in each band, and where the pitch and the units need more islands, the pitch islands in the sparsest bins are left out. Blocks are anchored at the core's lower left corner.
     - the placement stage's spare report (runs/025)
   * - R5-2
     - medium
     - The shrunk revision's room of 1,793 um2 was only 1.26 times the spread of routed area among release 1.0's runs, and nothing said what happens above the band.
     - The shrunk revision carries 18 islands, and the plan names the first step if it still comes out above 55.5%.
     - ``make check-final`` in the release run
   * - R5-3
     - low
     - The island was described as 16 cells, and it had no room for further cells.
     - The text counts the cells, and the rows are 34 um long.
     - plan.rst, Spare mix
   * - R5-4
     - medium
     - A counter that must wrap instead of saturating needs constants of 1, which the islands lacked.
     - Each island has a tie-high.
     - check_floorplan ``spares/islands``
   * - R5-5
     - medium
     - A fix at the head of a long carry chain, such as the weak test's compare, may be 390 um from an island, and the plan gave no cost for distance.
     - The plan gives the cost of distance and says that a fix on the paths that set the margin costs base masks.
     - plan.rst, Count and sites
   * - R5-6
     - medium
     - A new register bit used by the datapath needs two flops in two domains, and the plan did not say which clock branch or reset a spare flop takes.
     - The plan names the branch and the reset by domain, and the inverters for a reset value of 1.
     - plan.rst, Ties, clock, reset and scan
   * - R5-7
     - high
     - Clocking a spare flop needs a leaf with room, and one more sink on a leaf of seven raises its slew and moves its other sinks' arrival.
     - A used spare flop goes on a leaf of its branch with at most six sinks, and its change's sign-off times the leaf again, hold at the fast corner included. The spare flops stay off the tree until then.
     - plan.rst, Ties, clock, reset and scan; the sign-off of the change that uses one
   * - R5-8
     - medium
     - A spare buffer on a reset net at its fanout limit is itself a ninth load.
     - One existing load moves to the buffer's output, and that flop's recovery and removal are timed again.
     - plan.rst, Ties, clock, reset and scan
   * - R5-9
     - medium
     - A used spare flop stays out of scan and is an unknown source in scan test.
     - Kept as the price of a metal-only change. Its cone is masked in test, and the change's record lists the flops.
     - plan.rst, Ties, clock, reset and scan
   * - R5-10
     - medium
     - A metal-only change can add no diode, and a rerouted spare net can break the antenna ratio.
     - Each island has an antenna diode, and the change takes a wire up a layer near the gate.
     - check_floorplan ``spares/islands``
   * - R5-11
     - medium
     - The detailed router moves neighbouring wires and clock trunks in an ECO, and the recipe gave the incremental route's steps out of order.
     - The changed nets are routed in a scratch session with every other net held as a special net, and the incremental route opens before the edits.
     - plan.rst, What a metal-only change may touch
   * - R5-12
     - medium
     - ``frozen`` compares with a rebuilt database, which could differ from the released masks.
     - make views writes a digest of the placement, committed at the release, which the change script compares its start with.
     - views/REVISION/REVISION.placement.sha256
   * - R5-13
     - low
     - The frozen set-up claimed that nothing on the grid's layers changes, though Metal1 and Metal5 are not held, and it named an except list that no kept item needs.
     - The text says what is held and what the change script must compare itself.
     - plan.rst, What a metal-only change may touch
   * - R5-14
     - medium
     - ``equiv`` after a functional change would compare with a fresh synthesis that remaps the netlist, and fail on undecided points.
     - The edit is applied as a patch in eco/ to a copy of the released synthesized netlist, which is then files.synth.
     - plan.rst, What a metal-only change may touch
   * - R5-15
     - low
     - The review took it that CI stops at global placement and never sees the islands.
     - CI runs the whole placement stage, in which the islands are placed, and the floorplan check on the stitched design holds them.
     - ``make ci`` (place, check-floorplan)
   * - R5-16
     - low
     - The revision field could lose a cell to a repair step, nothing checked all sixteen, and the revision does not tell release 1.0 from 1.1.
     - The floorplan check holds all sixteen cells and their wiring, and interface.rst says that the revision counts metal-only changes.
     - check_floorplan ``spares/revision``, ``check-floorplan-fails``
   * - R5-17
     - medium
     - The plan's RTL freeze section still described release 1.0 after the revision field changed the RTL.
     - The section records the change, its reason and the figures that are measured again.
     - plan.rst, RTL freeze
   * - R5-18
     - low
     - A compare against a constant was said to take one NAND4, one NOR4 and a NOR2, which fits only some constants and needs inverters and a constant 1.
     - The text gives the general cost.
     - plan.rst, Spare mix
   * - R6-1
     - note
     - Release 1.1 was built again from a clean clone of 61d2289 with ``make signoff SIGNOFF_FLAGS=--release``: both revisions passed, ``record`` matched runs/signoff.csv, and setup, hold and power agreed with run 028 (+0.171791 and +0.013777 ns, +0.050462 and +0.045588 ns, 69.09 and 69.00 mW).
     - Nothing to mend. Release 1.2's release run builds release 1.1's databases again, and its metal stage stops unless their final DEF equals run 028's.
     - eco/release_1.1.sha256, the metal stage in ``make signoff``
   * - R6-2
     - low
     - integration.rst, Figures, still gave release 1.0's run 023 after release 1.1.
     - The figures table is generated from the release run's record (runs/signoff.csv) and names the run and commit.
     - flow/figures_table.py (``make figures-table``), doc/figures.rst
   * - R6-3
     - medium, open
     - The shrunk revision's ``bf_valid`` to ``bf_ready`` path had +0.014 ns at sign-off and -0.128 ns in the flow's own timing. The flow reads the SDC before the parasitics, so the input budgets' reference register is picked on unloaded clock wires and lands 135 ps late. The path holds seven gates of this cycle's ``bf_valid``.
     - Release 1.3 reads the parasitics before the SDC in every timing session of the flow and of its views (R8-3). ``bf_ready`` still takes this cycle's west inputs, which release 1.3's west stop needs too, so the path stays the tightest of the block.
     - runs/029-port-reference.rst
   * - R6-4
     - medium
     - The register file, where a late fix is likeliest, is near one island in the base and none in the shrunk revision.
     - Release 1.2 measured the cost: three of each revision's four islands are 230 to 700 um from what they read, the clear had to move to the near island to meet setup, and long nets needed antenna mends. The plan asks the next base-layer release for two islands within 150 um of the counters.
     - plan.rst, Release 1.2 in metal; doc/metal_nets_*.rst at commit 4bf30d7; runs/030
   * - R6-5
     - medium, open
     - Every global placement ends through the placer's divergence guard, or by moving its second timing-driven step (runs/025, flow/wagtail_shrink/setup.tcl), which is fragile for the next base-layer release.
     - Open for the next base-layer release, whose placement settings must converge without the guard. Release 1.2 does not place.
     - runs/025
   * - R7-1
     - note
     - The gate list, worked through every counter value with the clear and up to two events, gave the specification's count in every case.
     - Nothing to mend.
     - eco/edit.json checked against the rule over every counter value, clear and tally of 0 to 3; sign-off ``rtl``
   * - R7-2
     - medium
     - The plan's gate table left the pins unstated. The NOR2 wired to p[1] rather than its inverse, or the mux's inputs swapped, fail most cases, and ``equiv`` would not see it, since both of its sides take the same edit.
     - The table gives every pin as eco/edit.json wires it. ``rtl``, against the changed RTL, and the testbench on the changed RTL catch such a wiring.
     - plan.rst, Release 1.2 in metal; sign-off ``rtl``, ``counters`` and ``resets``
   * - R7-3
     - low
     - Three events at one edge wrap 0xFFFD to 0x0000. The specification excludes them, and the plan credited the RTL's assertion with the agreement of RTL and layout, which comes from the RTL stating the same cut.
     - The plan says so, names the tally as a binary count and says what would bring three events. integration.rst asks for ``clk_axi_en`` from reset on.
     - the assertion in rtl/axi_regs.sv, in every bench run
   * - R7-4
     - medium
     - The path from the tally to the counters has 8.08 ns, less than the clear's, and the plan did not say where the islands read the tally.
     - The islands read it behind its hold delay cells, and sign-off times it in both revisions.
     - sign-off ``slack`` (runs/030)
   * - R7-5
     - medium
     - The clear now passes the adder's carry chain, and the first trial missed by 0.380 and 0.415 ns.
     - The clear enters the near island's NOR4 directly, and the far island takes bits 9 to 1, so no long wire lies between the clear and the adder but the near island's.
     - sign-off ``slack`` (runs/030)
   * - R7-6
     - medium
     - The reach from the counters to the islands is up to 700 um, the far-to-near wire was not listed, and the counter outputs gain load against the fanout limit of 8.
     - Every rewired net, the far-to-near wire included, is listed with length, sinks and slow-corner delay. A fanout of 9 in the first trials moved the clear off its inverter and the mends to one input each.
     - doc/metal_nets_*.rst at commit 4bf30d7; sign-off ``electrical``
   * - R7-7
     - medium
     - Each island has few mends, extra gate area may not be enough, and a mend in an island does not sit on an adder pin's segment.
     - The script mends each reported net from the island of its breaking pin or the nearest one, fails when none is free, checks antennas again after each reroute and gives up after three rounds.
     - eco/metal.tcl; sign-off ``antenna`` (runs/030)
   * - R7-8
     - medium
     - A mend gate could be left with a loose input, and using the buffer spends the island's strong driver.
     - Every input of a used spare must be on a driven net (a free input stays on its tie), which the floorplan check on the changed database holds. The buffer is the last mend.
     - check_floorplan ``spares/islands`` with USED_SPARES
   * - R7-9
     - medium
     - ``frozen`` does not hold the Metal1 rails, the Metal5 straps or the masks, ``equiv`` proves only that both sides took the same edit, and the plan did not say how ``rtl`` closes.
     - The script compares the grid's special shapes before and after each round, ``make check-masks`` lists the changed layers, and ``rtl`` passed against the changed RTL in the trial and in the release run.
     - eco/metal.tcl, ``check-masks``, sign-off ``rtl``
   * - R7-10
     - low
     - The base layers are compared with a rebuild of release 1.1, not with its taped-out masks, so a changed kit or tool would move both sides alike.
     - The rebuild must give run 028's final DEF byte for byte, and the stage inputs must be release 1.1's files. A GDS digest of run 028 was not recorded, since its stream carries a date.
     - eco/release_1.1.sha256, ``check-frozen-sources``
   * - R7-11
     - medium
     - Nothing checked before the build that the flow files are release 1.1's.
     - ``make check-frozen-sources`` compares every file that release 1.1's stages read with commit 38cd4e0, in CI and at the start of ``make signoff``, and fails on a changed copy.
     - ``check-frozen-sources``, ``check-frozen-sources-fails``
   * - R7-12
     - medium
     - Capture values change with the fix, so release 1.1's test patterns mis-compare, and the new gates' faults are untested.
     - integration.rst asks for patterns from release 1.2's netlist. The new gates' coverage was not measured.
     - integration.rst, Release 1.2
   * - R7-13
     - low
     - The plan did not list release 1.2's views.
     - The committed views are release 1.2's, held by ``[[rebuilt]]`` rows in each changed revision's configuration.
     - views/, ``signoff/*_eco.toml``
   * - R7-14
     - low
     - The count of rewired nets did not add up.
     - The net tables list every rewired net as the script reports it.
     - doc/metal_nets_*.rst at commit 4bf30d7
   * - R7-15
     - medium
     - The revision-field text still said revision 0x01, and the floorplan check fixed 0x01.
     - The text says each metal-only release takes the next value, and the check takes the revision as a parameter (0x02 for the changed databases).
     - check_floorplan ``spares/revision`` in ``check-final``
   * - R7-16
     - medium
     - CI ran only release 1.1's testbench, and the reset and read cases needed directed runs. The specification leaves open whether an event at a core reset's edge A + 1 is counted.
     - CI runs the function checks on release 1.2's RTL, model and testbench, whose ``counters`` and ``resets`` runs take both counters through 0xFFFD, 0xFFFE and 0xFFFF with clears, reads and both resets. The edge A + 1 question stays with the specification as it was.
     - ``ci-function``, ``counters``, ``resets``
   * - R7-17
     - low
     - Neighbouring wires that the router moves can take margin from tight paths.
     - Sign-off times every path of the changed layout, and a goal bounds the rerouted nets. In the trial two moved neighbours pushed one net in each revision over 300 fF, so a second round routes every net over a limit again with double spacing.
     - eco/metal_drive.tcl; sign-off ``electrical`` (runs/030)
   * - R8-1
     - high
     - A combined second pulse held off at the east edge accepted up to three samples past the second-pulse buffer's limit. They waited on the accepted-sample bus, and a first, orphan or discarded pulse that followed waited behind them for the east edge (cut after 1,481 or 1,482 of 1,483 samples).
     - ``stream_in`` stops the west before a sample that the buffer cannot take, only while the pulse continues at the pins, so a ``bf_start`` is accepted at the next edge. interface.rst gives the point in port terms (128 R + 454).
     - ``backpressure`` (cuts from three before to two after the stop point, with first, orphan and discarded pulses after them; fails on release 1.2's RTL)
   * - R8-2
     - medium
     - STATUS bit 1 read 0 at edges L + 2 and L + 3 while a combined ``bf_start`` waited for the previous pulse to leave the east edge.
     - Bit 1 also counts the start that ``stream_in`` holds.
     - ``registers`` (STATUS polled through four hand-overs, one edge apart; fails on release 1.2's RTL at L + 2 and L + 3)
   * - R8-3
     - high
     - The hand-off func.sdc counted its port budgets from a register 141.5 ps off the mean clock arrival (run 029), because flow/lib/mode_sdc.tcl read the SDC before any parasitics. The timing models, the ECO rounds and their extraction reports, the tree and global-route repairs and the insertion check read it the same way.
     - Each reads the SDC after its parasitics. ``make check-sdc-reference`` measures every reference register of both hand-off SDCs against each corner's mean arrival, in a session a corner as sign-off times them, and fails above 10 ps.
     - ``check-sdc-reference``, ``check-sdc-reference-fails`` (runs/033)
   * - R8-4
     - medium
     - README.rst named 3627b4b as release 1.2's build, but run 031 at that commit failed three own steps, which passed only on a second try at 2a10c37 on the same build.
     - The README says that release 1.2 has no clean release run in which every step passed, and names release 1.3 as signed off only once one clean ``make signoff`` at its release commit passes every step. Run 034 at 40f5e8a is that run.
     - README.rst, Building a release; runs/034
   * - R8-5
     - medium, open
     - A pulse whose ``bf_start`` directly follows a combined ``bf_start`` that waits for the previous pulse (a second pulse of one sample) waits with it for the east edge, because the held start stays on the accepted-sample bus. Found by reading the RTL while mending R8-1.
     - interface.rst, Flow control, states it. Mending it would take the held start off the bus, which is more than release 1.3's repairs.
     - not tested
   * - R8-6
     - low
     - With gaps in the input the west stop counts the next two samples as if they came, so it can stop up to two samples early.
     - interface.rst gives the bound in port terms, 128 R + 454, which the backpressure run checks at the stop. At one sample per cycle the stop is exact.
     - ``backpressure`` (stop point 1,480 with R = 8)
   * - R8-7
     - low
     - Sign-off's mutant run on release 1.3's RTL leaves survivors 4, 20, 25 and 31 (all modules) and 109 and 110 (control), in align_buffer, lag_window, pulse_store, correlator and combiner_out. None lies in the logic that release 1.3 changed.
     - None of the six can reach a port, so no test at the ports can catch them. Each was worked through by hand on sign-off's mutated netlist, and a copy of the bench ran each mutant in lockstep with the unmutated RTL on the same inputs, over the twelve runs and 44 more random and reset runs, with no output differing in any cycle (mutant 3, as a control, differed at once). Mutant 4 drops line 2's pair comparison from the end of the pulse, but line 2's first-pulse count always equals its second-pulse count once ``second_complete`` is set. Mutant 110 leaves ``bank_offset[3]`` toggled after a finish, while bank 3 is inactive, and the bank's next assignment reloads it before anything reads it. Mutant 31 loses ``reduce_line``'s reset, but the register loads from the reset ``sample_line`` two edges into the reset, while every reader is still held. Mutant 20 delays line 3's last-sample swap by one cycle through ``swap_pending``, in which no fetch, centre or sample can arrive. Mutant 25 (line 3 store enable) and mutant 109 (one bit of ``shadow_remaining``) add macro reads that change no stored word and no captured read, and leave the shadow window at least 47 cycles ahead of its deadline at full rate. Mutants 25 and 109 show only at the macro pins, which ``check-sram-access`` holds, and it catches mutant 25 (runs/024). It was not run on mutant 109. Sign-off's own proof did not settle any of the six, so they stay counted as survivors.
     - ``mutants`` (26 of 30 and 18 of 20 required, both passed); the hand analysis and the lockstep runs are not part of the repository
   * - R8-8
     - note
     - Release 1.3 rebuilds the base layers but keeps release 1.1's floorplans, spare siting and placement settings, since it adds no other work.
     - R6-4 (islands for the register file) and R6-5 (placement ends through the divergence guard) stay open.
     - plan.rst, Release 1.3
   * - R8-9
     - low, open
     - With the west stop no item reaches the skid buffer any more: a second-pulse sample never waits on the bus, and ``bf_ready`` falls at the edge that accepts a combined ``bf_start`` that must wait. Sign-off's coverage reports the two pushes of rtl/stream_in.sv as never reached (99.6% of lines, 99.2% of branches).
     - The buffer stays as it is in release 1.3, which changes the west logic no further than its repairs need. It can be removed when the west edge is next reworked.
     - ``coverage`` (rtl/stream_in.sv, the skid pushes)
   * - R8-10
     - high
     - Run 033's base missed hold by 0.139 ns at the slow corner on one SRAM input, from ``u_pulse_store.u_store_l3_even.write_data[4]`` to ``A_DIN[4]`` of ``u_store_l3_odd``. ECO round 3 put an ``sg13g2_buf_8`` beside the register for a limit that round 2's reroute had broken, and its hold repair then read the path at +0.055 ns, because the buffer's new net had no parasitics until it was routed.
     - A fourth ECO round repairs hold alone on round 3's extracted layout. In run 034 it inserted one hold buffer in the base and rerouted six nets, and changed nothing in the shrunk revision. Sign-off's ``slack`` then passed 39 of 39 in both, with hold +0.0548 ns and +0.0527 ns at worst.
     - runs/033, runs/034
   * - R9-1
     - high
     - Release 1.3's GDS breaks the antenna ratio of 200 where the kit's antenna deck is made strict, so that a driver or diode counts only from the metal that joins it, and the macros' own gates and wire count: ``A_ADDR[6]`` of ``u_store_l0_even`` and ``u_store_l1_odd`` in the base (251 and 236 on Metal4) and ``A_ADDR[5]`` of ``u_store_l0_even`` in the shrunk revision (242). The macros' LEFs give antenna values on Metal2 alone, so neither the router's check nor sign-off's ``antenna`` sees these nets. Release 1.3's layouts are not mended.
     - The global-route stage puts a diode beside every macro input that logic or the clock tree drives and beside every gate that a macro output drives, and moves each tie cell on a macro input beside its pin; the ECO rounds give a diode to a macro pin that a new buffer takes onto a new net (plan.rst, Routing and ECO). ``make signoff`` runs the strict deck on each GDS. In runs 035 and 036 it found no marker in either revision. The 784 diodes of each revision put the base at 48.57% and the shrunk revision at 55.66%, above the plan's bands of 48 +/- 0.5 and 55 +/- 0.5%, which ``check-final`` fails (open).
     - ``check-antenna-strict`` and its failing case; runs/035
   * - R9-2
     - high
     - Run 035's shrunk revision failed sign-off's ``electrical``: ``u_store_l3_even`` ``A_DOUT[13]`` drove 66.65 fF against the SRAM's 64 fF at the slow corner. ECO round 3's reroute had put the net over, and round 4 repairs hold alone. The net runs 211 um to its capture flop, whose diode adds a little more.
     - A limits round after round 4 buffers every driver whose net still breaks a slew or capacitance limit on round 4's extracted layout (plan.rst, Routing and ECO). In run 036 it buffered ``read_data[13]`` in the shrunk revision and changed nothing in the base.
     - runs/035, runs/036; sign-off ``electrical``
