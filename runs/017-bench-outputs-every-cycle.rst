017: Output levels in every cycle and the east issue rule
=========================================================

The RTL is the frozen commit 41f39a2, and the mutant draw and seed are those of the last full sign-off run (build/signoff/wagtail). Only the testbench, the reference model with its self-test, interface.rst and signoff/pending changed.

The testbench's edge monitor already compared ``hf_data``, ``hf_start``, the north fields, ``axi_rdata`` and both responses at every ``clk`` edge, but the AXI handshake outputs during ``rst_axi_n`` were checked only at ``clk_axi`` edges from edge A + 4. Every level that interface.rst fixes in every cycle is now checked in one monitor step at every edge, and the handshakes are held to low in every cycle from edge A + 2 of ``rst_axi_n`` up to the ``clk_axi`` edge at or after R + 2.

interface.rst gains the issue rule (Flow control, Issue timing). Every combined sample after the first of its pulse is offered exactly at edge max(E + 1, R), with E the edge that accepted the sample before it and R set by its row's line 3 result plus 7, its own segment's result plus 14 or 15 for the first sample of a segment, and the acceptance of its last second-pulse pair plus 13. The rule was read from ``combiner_out`` and ``align_buffer``. The model names these inputs for every east sample and gives ``issuable_edge()``, and the self-test has a new case for them (16 cases pass). The bench checks the first offer of every sample against the rule in all runs, 200,921 samples in the twelve runs, and the rule also held for 420,406 samples in twenty random runs outside design.json (seeds 1, 2, 4, 5 and 7 to 12, plain and stressed). The bubbles run gained a transmit with west gaps of 120 to 180 cycles just after every third segment row, so that rows wait for their second-pulse pairs and then for their lags. All runs take 2.5 s of simulation together (bubbles 62,580 edges, up from 42,912).

.. list-table::
   :header-rows: 1

   * - Mutants
     - Last full run (build/signoff/wagtail)
     - This run (build/bench_helper)
   * - All modules
     - 25 of 30 caught (83.3%), bar 85%
     - 26 of 30 caught (86.7%), bar 85%
   * - Control
     - 18 of 20 caught (90%), bar 70%
     - 18 of 20 caught (90%), bar 70%
   * - Survivors, all modules
     - 2, 4, 19, 24, 30
     - 4, 19, 24, 30
   * - Survivors, control
     - 110, 111
     - 110, 111
   * - Coverage, lines and branches
     - 100% and 99.73%
     - 100% and 99.73%

Survivor 2 (``combiner_out.sv:131``) takes line l's next-segment bank out of port B arbitration in every cycle in which line l + 1 issues. Once a west gap has let the east edge catch up with the lags, line 3's words for a new segment come just in time, and losing one grant delays its first sample by a cycle. The bench now fails it under the issue rule in the backpressure and bubbles runs.

The other four change no port, by the reasons below. They also gave the same outputs in every cycle as the frozen RTL, with none of its assertions firing, over the twelve runs and six more random runs, simulated as edited copies of the RTL (4 and 19 on all four lines). No formal proof was run.

- Survivor 4 (``align_buffer.sv:211``, the delay-copy count dropped from ``line_settled``). The last delay-copy word is counted a fixed four cycles after its even-depth sample passes the sample bus. Without the comparison, ``done`` can rise in that same cycle, one cycle early, and only for a short second pulse whose single unpaired line holds its last sample. ``pulse_clear`` then clears the counts a cycle later, after the word is in. The early clear shows at no port, because the counts it clears are idle by then and ``second_start_ready`` matters only for a combined ``bf_start``, which needs a complete first pulse first.
- Survivor 19 (``lag_window.sv:128``, line 3's swap waits for ``swap_pending``). The swap moves one edge later. Line 3's next sample is consumed at least four edges after its last one, no fetch is in flight or possible in that cycle, and no centre or preload can land there, so the window's state is the same from the next edge on.
- Survivor 24 (``pulse_store.sv:59``, line 3's macros enabled for every line 3 bus item). The extra accesses are reads, and a read's data is captured before a later access can change the macro output. They take port cycles from line 3's correlator fetches, at most one cycle in four, and no fetch waited more than one cycle. The live queue runs two samples ahead of a fetch's five edges, and line 3's shadow window was complete at least 47 cycles before its swap in every run (49 without the mutant). This margin is measured, not proved.
- Survivor 30 (``correlator.sv:79``, ``reduce_line`` without reset). It loads ``sample_line``, which ``rst_n`` clears, at every edge, so it is zero from the first edge of any reset. Before that edge every reader is itself held in reset.

The row ``wagtail:mutants:all`` is removed from signoff/pending. The figures came from::

   signoff run signoff/wagtail.toml --only lock,design,bench,coverage,mutants --out build/bench_helper -j 6 > build/bench_helper.txt 2>&1

and the self-test from::

   verilator --binary -j 4 --top-module wagtail_model_selftest --Mdir build/bench_helper_selftest rtl/interpolator_coefficients_pkg.sv model/wagtail_model_pkg.sv model/wagtail_model_selftest.sv && build/bench_helper_selftest/Vwagtail_model_selftest
