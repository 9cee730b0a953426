Run 035: release 1.4's first release run, in which the shrunk revision broke an SRAM output's capacitance limit
================================================================================================================

Run 035 was ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` from a clean clone of commit e5bc327 with an empty build folder, 8 threads a revision, started at 05:09 on 2026-12-28. Commit e5bc327 adds the diodes at the macros' pins (flow/lib/routing.tcl, ``macro_diodes``) and ``check-antenna-strict`` to release 1.3's flow (doc/plan.rst, Routing and ECO). CI ran beside it at low priority from 05:10.

Diodes and the strict antenna deck
----------------------------------

The global-route stage put 784 diodes in each revision, for 788 macro pins, and moved 618 (base) and 489 (shrunk) tie cells beside their macro pins. Global route and its repair ended without overflow in both. The ECO rounds added 3 diodes in the base (round 2) and 13 in the shrunk revision (rounds 1 to 3), where their buffers took a macro pin onto a new net.

``check-antenna-strict`` ran the kit's antenna deck, made strict, on each final GDS with the SRAMs' layouts in it, about 15 minutes a revision::

   base     PASS antenna_strict: 0 items over the rule, 0 Ant.b items at most 220
   shrunk   PASS antenna_strict: 0 items over the rule, 0 Ant.b items at most 220

The same deck on a GDS of the shrunk revision's routed database (5_route.odb, before the ECO rounds, streamed by hand outside make) found one net over the rule: ``net20202`` into two ``sg13g2_buf_1`` inputs (``fanout20118/A`` among them), ratio 295.4 from Metal3 on. ``check_antennas`` reported that net too after the routing stage's antenna round, and the ECO rounds' antenna repair mended it. On the base's routed database the deck found nothing. Its failing case passed in both revisions (it fails on tests/cases/antenna_gate.py's layout).

Own steps
---------

Every own step passed in both revisions except ``check-final``, whose floorplan check failed the utilization band alone, with every other item passing (50 in each):

   base     FAIL utilization 48.6 % of 1922000 um2, wanted 48 +/- 0.5 %
   shrunk   FAIL utilization 55.7 % of 1674603 um2, wanted 55 +/- 0.5 %

The routed standard-cell areas are 933,570 um2 (48.573%) and 932,115 um2 (55.662%), against 929,241 and 927,021 um2 in run 034. The base has 787 macro diodes and 234 other diodes (the spare islands' and the antenna repairs'), the shrunk revision 797 and 176. ``check-final`` stops at the floorplan check, so its GDS check did not run in the make; ``klayout -zz -r flow/check_gds.py`` on each revision's GDS of this run then gave ``CHECK GDS PASS`` (no TopMetal2 shape).

Sign-off
--------

- Base, recording run: ``SIGNOFF PASS wagtail: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
- Base, ``--release``: ``SIGNOFF PASS wagtail: 30 passed; not applicable: frozen, rebuilt, levels, faults``.
- Shrunk revision, recording run: ``SIGNOFF FAIL wagtail_shrink (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record``. ``electrical`` passed 17 of 19 items: ``capacitance/func/slow_1p08V_125C`` and ``capacitance/shift/slow_1p08V_125C`` found ``u_pulse_store.u_store_l3_even.u_macro/A_DOUT[13]`` at 66.65 fF, at most 64.
- The shrunk revision's ``--release`` run was stopped at 08:17, after 23 minutes, since it would have judged the same layout.

The net ``read_data[13]`` runs 211 um from the SRAM pin to its capture flop. ECO round 3 buffered three other macro outputs over their limits and rerouted 68 nets, and round 4, which repairs hold alone, rerouted none. The commit that follows, 0062150, adds a limits round after round 4 (run 036).

.. list-table::
   :header-rows: 1

   * - Figure (recording runs)
     - Base
     - Shrunk
   * - Setup at slow, typical and fast (``func``); ``shift`` at slow
     - +0.109, +1.440, +1.896 ns; +3.715 ns
     - +0.136, +1.292, +1.803 ns; +2.941 ns
   * - Recovery at slow (``func``)
     - +2.863 ns
     - +2.426 ns
   * - Hold at worst
     - +0.0727 ns
     - +0.0525 ns
   * - Workload power, IR drop
     - 69.06 mW, 0.105% (1.26 mV)
     - 69.19 mW, 0.129% (1.55 mV)
   * - Insertion, latest at slow (``clk``)
     - 1.885 ns
     - 1.762 ns
   * - Hand-off SDC reference registers, largest offset
     - 2.2 ps
     - 2.4 ps

Coverage was 99.6% of lines and 99.2% of branches, and mutants 26 of 30 and 18 of 20 in control, as in run 034.
