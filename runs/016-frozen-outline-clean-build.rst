016: The base on the frozen outline, built by one make signoff from a clean clone
================================================================================

The first build of the base revision on the frozen outline (core 2,045.28 x 1,345.68 um, die 2,105.76 x 1,406.16 um). A fresh clone of commit 09c839d with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``, so every stage from synthesis to GDS, the three ECO rounds included, ran under make with 8 threads and no hand step. The bench and mutants were those of that commit (mutants 25 of 30, still listed in signoff/pending then).

Flow changes that this run was the first to carry:

- ``legalize`` in place of ``detailed_placement`` in every stage. After each legalization, a register pushed out of its macro channel goes back a margin inside it and is legalized again among locked neighbours. Every stage printed ``legalize: all 636 registers at the macros' pins lie in their channels``, and the floorplan check on the routed database passed ``channels/registers`` without the pending row that run 015 needed.
- flow/stage.sh runs each stage, removes its outputs first and fails the stage when the tool fails or leaves an output unwritten. Each log now ends with the exit status, run time and peak memory. The ECO rounds peaked at 5.0 to 5.3 GB on this 48 GB machine.
- The insertion check reads the ECO stage's own SPEF of each corner and its recorded database hash.

Stage times: synthesis 42 s, floorplan 37 s, placement 169 s, scan 113 s, tree 178 s, global route with repair 98 s, detailed route 1,130 s, ECO rounds 600, 566 and 310 s with four extractions of about 60 s each.

Global route after repair read -0.020 ns of setup and +0.042 ns of hold, with no overflow (the worst paths were the correlator's operand fan-out into ``snapshot_correlation``). The ECO's own extraction read:

.. code-block:: none

   6_eco_1_extract  setup: worst slack -0.968 ns, total negative slack -30.033 ns
   6_eco_2_extract  setup: worst slack  0.080 ns   hold: worst slack 0.049 ns
   6_eco_3_extract  setup: worst slack  0.154 ns   hold: worst slack 0.056 ns

Round 1 split one clock driver (``clkbuf_0_clk_axi_regs``, 32 loads over 4 buffers) and rerouted 467 nets. Round 2 added port buffers on ``scan_in[6]`` and ``scan_in[7]`` and eight driver buffers and rerouted 195 nets. Round 3 changed nothing.

The project's checks in the same run all passed: shift through all eight chains and the reset check on the final netlist, insertion delay (1.936 ns at most, slow corner, ``clk``, on final_slow.spef), the floorplan check on the routed database (utilization 47.8% against 48 +/- 0.5%) and the GDS check, with their negative cases, the stale and missing SPEF among them.

Sign-off gave SIGNOFF FAIL:

.. code-block:: none

   FAIL  clocks       11 of 13 items passed, 162 s
   OPEN  mutants      1 of 2 items passed, 386 s
   PASS  drc          3 of 3 items passed, 1575 s
   SIGNOFF FAIL wagtail (not signed off): 27 passed; failed: clocks; open: mutants

   slew/func/typ_1p20V_25C   185.61 ps (at most 150), first_read_address[7]$_DFF_P_/CLK; 1 of 6922 pins over

The register ``first_read_address[7]`` hangs straight on the level-7 net ``clknet_7_80_0_clk_regs``, whose driver stands at (1,819, 512) um above ``u_align_first`` while the register sits at (1,670, 289) um below it, so the wire runs round the macro. At the slow corner its clock pin read 231 ps, the next two 137 and 122 ps, and every other clock pin 82 ps or less. The fix is in the ECO stage (commit c50e344): each round puts an ``sg13g2_buf_8`` beside every clock pin over 100 ps at the slow corner, before its repairs.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 015 (trial outline)
     - Run 016 (frozen outline)
   * - Die
     - 2,148.96 x 1,436.40 um
     - 2,105.76 x 1,406.16 um (2,961,035 um2, goal at most 2,961,036)
   * - Utilization (plan's definition)
     - 45.0%
     - 47.8%
   * - Setup, func, slow / typical / fast
     - +0.039 / +1.289 / +1.769 ns
     - +0.154 / +1.271 / +1.760 ns
   * - Hold, worst (fast)
     - +0.047 ns
     - +0.048 ns
   * - Clock-pin slew at typical
     - passed
     - 185.6 ps on one pin (fail)
   * - Standard-cell area
     - 918,890 um2
     - 918,467 um2
   * - Power (workload) and IR drop
     - 69.6 mW, 0.086%
     - 69.1 mW, 0.104% (1.25 mV)
   * - Insertion delay, latest
     - 1.906 ns
     - 1.936 ns

Two faults of the flow showed up while this run went on, and neither changed its sign-off figures. The extraction script scaled the typical and fast SPEFs from the slow one instead of from nominal, because ``adjust_rc`` applies the new factor over the last (typical 0.893 and fast 0.786 of nominal instead of 1.0 and 0.88). The ECO's hold repair and the insertion check at those corners therefore read slightly short parasitics. Sign-off extracts its own and is not affected. The fix (commit 41b2ac5) resets the factor after each corner.

Run 015's silent exit of ECO round 2 did not recur. The kernel log since the machine's boot shows no out-of-memory kill and no segmentation fault, and that attempt's log had been overwritten by its rerun, so its cause is still unknown. A stage that ends so now fails with "wrote no ..." (``make check-stage-fails``).
