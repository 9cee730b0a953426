024: SRAM access check outside the sign-off bench
=================================================

The RTL is that of commit ccfe382. This run adds tests/sram_access/, tests/cases/line3_store_enable.sh and two Makefile targets, and changes nothing else.

Mutant survivor 24 (``pulse_store.sv:59``, ``bus_write || bus_delay`` stuck at 1 in ``g_line[3].bus_access``) enables line 3's store macros for every line 3 bus item. The extra cycles are reads whose data no output uses, so no port shows them (run 017), but they cost read power and take port cycles from line 3's window fetches. Only the macro pins show them, and the sign-off bench may not look there. ``signoff help function`` says of the bench:

   The bench has twelve runs at most, and doesn't override parameters, reach inside dut, use DPI or write files.

Sign-off's ``design`` check holds the bench to this in its item ``bench/inside``, which reported "0 places where the bench reaches inside the design" in this run. The mutant tool also runs the bench on a flattened netlist (mutants/mutated.v), where the macro hierarchy does not exist. ``verilator --lint-only`` of the checker against that netlist stops with 51 errors, the first being "Can't find definition of 'LAG_COUNT' in dotted variable/method: 'wagtail_tb.dut.LAG_COUNT'". The check is therefore a project check with make targets of its own, and survivor 24 remains a survivor in sign-off's figures.

The check
---------

tests/sram_access/sram_access.sv is bound into ``wagtail_tb`` and reads the enables, write enables, addresses and write data of all ten macros at every ``clk`` edge. From the accepted west samples, the pulse kinds and the north results it works out which accesses the memory schedule asks for. These are the store writes of first-pulse pairs, the delay-copy read of each second-pulse even depth, window reads inside the live window, the previous window or the next segment's shadow, the preload of segments 0 and 1, and the writes and reads of both two-port buffers. No macro may be enabled while ``rst_n`` holds the core. tests/sram_access/run.sh builds design.json's RTL and bench with Verilator 5.046, the checker, the kit's SRAM models from ``$PDK_ROOT`` and zero-delay models of the three kit cells in the RTL (tests/sram_access/cells.sv). It then runs design.json's twelve plusargs. tests/sram_access/README.rst gives the rules, their sources in plan.rst and interface.rst, and what the check leaves out.

``make check-sram-access`` runs it on the RTL. ``make check-sram-access-fails`` writes the survivor 24 copy of rtl/pulse_store.sv into the work folder with tests/cases/line3_store_enable.sh, runs the check on it, and passes only when every run fails on a line 3 read that no schedule asks for while the bench itself still passes. A missing tool or kit model, a failed build, and a run that ends without a verdict all fail the check. These three were tried with ``PDK_ROOT`` unset, a pulse store that does not compile, and an export of the tree whose bench stops the ``lags`` run with ``$fatal`` and spins forever in ``counters``. The last gave "no verdict (exit status 1)" and "no verdict (exit status 124)", the second after the 30 s time-out.

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - RTL (ccfe382)
     - Survivor 24 (tests/cases/line3_store_enable.sh)
   * - Bench verdict
     - BENCH PASS in 12 of 12 runs
     - BENCH PASS in 12 of 12 runs
   * - SRAM access check
     - PASS in 12 of 12 runs
     - FAIL in 12 of 12 runs, 2,049 to 5,251 errors each
   * - Make target
     - ``check-sram-access``, 42 and 43 s (build 39 s, runs 3 to 4 s)
     - ``check-sram-access-fails``, 45 and 53 s

.. code-block:: none

   PASS sram_access test=workload: store 12288 writes, 41392 reads (12288 delay copy, 28924 window, 0 after a short pulse, 180 preload, 4090 judged once their centre came, up to 6 edges later); second-pulse buffer 12288 writes, 14554 reads; delay copy 12288 writes, 24576 reads, 12288 pairs read twice; 3 pulses closed
   CHECK SRAM ACCESS PASS: 12 runs

   FAIL sram_access test=workload: 4241 errors, first at edge 21: store line 3 even macro read at address 0 (word 0, depths 0 and 1), which no schedule asks for (first pulse, 6 samples in)
   CHECK SRAM ACCESS FAIL: 12 of 12 runs failed
   check_sram_access fails all 12 runs on line 3's extra reads, as it must

In the workload run with survivor 24, 3,073 of the errors came during first pulses and 1,168 during combined pulses. The mutant's other combined-pulse reads fall inside line 3's window span and pass, since the check holds window reads to their span and does not count them. The two targets together took 96 s and 86 s in two passes on 4 cores, so they join the ``make ci`` step list, which now has 15 steps. ``make ci`` as a whole was not run.

Where the RTL differs from the plan
-----------------------------------

The check follows the RTL in three places where it does not match the plan's memory table.

- The plan gives ``u_align_first`` one write and one read per 2 cycles. The RTL reads each pair twice, once for each of its two combined samples. In the workload run all 12,288 pairs were read twice (24,576 reads). The check allows one or two reads for each pair of a sent row.
- After a short second pulse each line goes on reading the store up to the end of its segment, and no output uses these reads. The framing, framing_enable and saturation runs made 93, 68 and 32 of them. The check allows them for 512 edges after the pulse ends.
- The shadow reload starts before ``dp_valid`` shows the result that its centre comes from, by up to 6 edges in six of the runs and up to 7 in the other six. The check holds such a read for up to 32 edges and judges it when the result arrives.

Mutants
-------

The mutant figures do not change, because the check runs outside sign-off.

.. list-table::
   :header-rows: 1

   * - Mutants
     - Run 017
     - This run
   * - All modules
     - 26 of 30 caught (86.7%), bar 85%
     - 26 of 30 caught (86.7%), bar 85%; 14 and 15 set aside and redrawn
   * - Control
     - 18 of 20 caught (90%), bar 70%
     - 18 of 20 caught (90%), bar 70%
   * - Survivors, all modules
     - 4, 19, 24, 30
     - 4, 19, 24, 30
   * - Survivors, control
     - 110, 111
     - 110, 111

The figures came from this command on the working tree at ccfe382, with its output in a scratch folder (bench 58 s, coverage 59 s, mutants 264 s)::

   signoff run signoff/wagtail.toml --only lock,design,bench,coverage,mutants -j 4 --out SCRATCH/function

and the check's from::

   make check-sram-access SRAM_ACCESS_DIR=SCRATCH
   make check-sram-access-fails SRAM_ACCESS_DIR=SCRATCH

Not checked
-----------

The check does not count window reads, so a repeated or missing read inside a window's span passes. It does not time the buffer reads, does not look at read data, idle pins or store port arbitration, and covers neither gate-level netlists nor any ``LAG_COUNT`` but 7. Its latency bounds (12 and 16 edges with ``bf_ready`` high) are the bench's, since no latency is specified for these accesses.
