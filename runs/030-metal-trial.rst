Run 030: release 1.2's metal change tried on release 1.1's databases
=====================================================================

Release 1.2 makes FRAMING and ORPHANS saturate and sets revision 0x02 in the metal layers alone (plan.rst, Release 1.2 in metal). Before the release run, the change was tried on copies of run 028's final databases of both revisions, which are release 1.1's, with sign-off on each result. Four versions of the edit were routed. The first three each showed one fault, and the fourth, which commit 66e1257 holds, passed every check that was run.

What each version showed
------------------------

.. list-table::
   :header-rows: 1

   * - Version
     - What sign-off or the router reported
     - Cause and change
   * - 1: the clear into the far island's NOR4, antenna mends of up to three gate inputs
     - ``setup/func/slow_1p08V_125C: -0.38046 ns ... axi_wvalid to u_axi_regs.counter[15]$_DFF_PN0_/D`` (base), -0.41544 ns from ``axi_awvalid`` (shrunk); ``fanout ... u_axi_regs.counter[7]$_DFF_PN0_/Q 9 (at most 8)`` (base)
     - The clear, which arrives 7.5 ns into the 16.67 ns period, crossed to the far island and back before the adder: its ``sg13g2_nor2b_1`` drove 125 fF in 1.37 ns. A mend that took both XOR inputs put a counter bit at nine loads. The clear moved to the near island and each mend to a single input.
   * - 1a: the global router's jumper repair (``repair_antennas -jumper_only``) ahead of detailed routing
     - ``Completing 60% with 4878 violations``, then ``[ERROR DRT-1231] Pin _141933_/A1 does not have access point`` (base)
     - Dropped. Antennas are mended after detailed routing from the islands.
   * - 2: the clear's existing inverter into an O21AI at the near island
     - ``fanout ... _099565_/Y 9 (at most 8)`` (shrunk); setup met, +0.31 ns on the same path
     - That inverter already drove eight loads. The clear itself, from its ``sg13g2_nor2b_1`` with two loads, now enters the near island's NOR4, and the far island takes bits 9 and 8 to free that input.
   * - 3: the committed edit, one routing round
     - ``capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout21584/X 308.5 fF (at most 300)`` (base), ``_150280_/Y 314.2 fF`` (shrunk)
     - Neither net was rewired, and their length barely changed (``net21580`` from 1,384 to 1,378 um, ``_064064_`` 1,602 um in both). Two neighbours that the detailed router had moved to clear its spacing now ran beside each of them: in the base, ``net19381`` added 34.9 fF of coupling and ``net15810`` 29.1 fF. A second round (eco/metal_drive.tcl) routes every net over a limit again with double spacing.
   * - 4: the committed edit with both rounds
     - every check that was run passed (below)
     - 

The first round rewires 82 nets in each revision, mends the antennas that it breaks and checks the grid's special shapes against the start (47,747 in the base, 42,147 in the shrunk revision, unchanged). Its detailed routing took 315 s and 327 s, and one antenna round 246 s and 264 s, at 8 threads. The second round rerouted one net in each revision (``net21580`` and ``_064064_``), in 656 s and 671 s with two sign-off runs sharing the machine.

.. list-table:: Antenna mends of version 4
   :header-rows: 1

   * - Revision
     - Net
     - Mend
   * - base
     - ``eco_orphans_low_all_n``, ``u_axi_regs.counter[23]``
     - ``spare_13_diode_0``, ``spare_12_diode_0``
   * - shrunk
     - ``u_axi_regs.counter[18]``, ``u_axi_regs.counter[1]``, ``u_axi_regs.counter[20]``
     - ``spare_10_diode_0``, ``spare_07_diode_0``, ``spare_10_xor2_0/A``

Version 4 against sign-off
--------------------------

``signoff run signoff/REVISION_eco.toml -D build=... -D release=...`` on each revision's trial build, with release 1.1's run 028 database as the frozen start:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Shrunk
   * - ``frozen``, figures
     - 7 of 7 passed; 0 cells added, removed, resized or moved; 94 nets rerouted
     - 7 of 7 passed; 0 cells; 95 nets rerouted
   * - ``equiv``, ``rtl``
     - 6 of 6, 6 of 6
     - 6 of 6, 6 of 6
   * - Worst setup at the slow corner by group (``func``)
     - ``clk`` +0.1719 ns (release 1.1: +0.172), ``clk_axi`` +0.3810 ns (``axi_wvalid`` to ``counter[15]``), recovery +2.8755 ns
     - ``clk`` +0.0131 ns (release 1.1: +0.0138), ``clk_axi`` +0.6119 ns, recovery +0.3681 ns (release 1.1: +0.374)
   * - Worst hold, fast corner (``func``)
     - +0.0504 ns
     - +0.0455 ns
   * - ``electrical``, ``antenna``, ``routing``, ``lvs``, ``ir``, ``power``
     - all passed
     - all passed
   * - Mask layers that differ from release 1.1 (``make check-masks``)
     - not run on the trial
     - Metal1 to Metal5 and Via1 to Via4; ``check-masks-fails`` failed the copy with an Activ shape moved in ``sg13g2_fill_8``, as it must
   * - LEF, placement digest
     - equal to release 1.1's
     - equal to release 1.1's

On version 3 of the shrunk revision, sign-off's ``gatesim`` (24 of 24), ``rtl`` and ``mutants`` also passed; version 4 differs from it only in the routing of one net. ``drc``, ``gatesim`` and ``mutants`` on version 4, and ``check-masks`` on the base, were left to the release run. ``make check-final`` (floorplan check with the used spares and revision 0x02, GDS check) and ``make check-metal-fails`` (a moved filler and an edited DEF must each stop the metal stage) passed on the base.
