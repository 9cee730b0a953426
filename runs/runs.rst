Runs
====

Each run that decided something, with its record. Timing is setup at the slow corner in ``func``, with scan flops, 5% derate and 0.25 ns uncertainty, ideal clocks up to placement and the built tree after it. From run 012 on, routed figures are sign-off's, or the flow's own extraction done the same way where the record says so. Placement figures use the placement estimate and trial-route figures the global router's parasitics. Utilization is the plan's, standard-cell area over the core less the macros. The DRC column is the router's count; sign-off's DRC deck ran from run 012 on, where the record says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - `001 <001-l9-planned-core.rst>`_ L = 9, planned core
     - 2026-12-25
     - da2d374
     - placement, trial global route
     - +0.096 placed, -2.67 routed
     - 0.000 placed
     - -0.717
     - not kept
     - 
     - 913,844
     - 63.8%
   * - `002 <002-synth-lag-count.rst>`_ synthesis, L = 9
     - 2026-12-25
     - da2d374
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 740,756 (48,578 cells)
     - 
   * - `002 <002-synth-lag-count.rst>`_ synthesis, L = 7
     - 2026-12-25
     - 41f39a2
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 690,671 (45,215 cells)
     - 
   * - `003 <003-l7-planned-core.rst>`_ L = 7, planned core
     - 2026-12-25
     - da2d374 and working RTL
     - placement
     - +0.121
     - 0.000
     - -0.722
     - 
     - 
     - 849,506
     - 59.3%
   * - `004 <004-derived-outline.rst>`_ derived outline, no fence
     - 2026-12-25
     - da2d374 and working RTL
     - trial global route
     - +0.020 placed, -0.690 routed
     - 0.000 placed, -22.94 routed
     - -0.718
     - 0
     - 
     - 852,919
     - 41.7%
   * - `005 <005-band-fence-two-boxes.rst>`_ band fence of two boxes
     - 2026-12-25
     - 41f39a2
     - placement
     - -15.566
     - -2716.3
     - -0.489
     - 
     - 
     - 
     - 42.1%
   * - `006 <006-band-fence-rectangle.rst>`_ no fence, routability mode off
     - 2026-12-25
     - 41f39a2
     - trial global route
     - +0.126 placed, -0.532 routed
     - 0.000 placed, -12.84 routed
     - -0.717
     - 0
     - 
     - 859,452
     - 42.1%
   * - `006 <006-band-fence-rectangle.rst>`_ band fence at density 0.5
     - 2026-12-25
     - 41f39a2
     - trial global route
     - -0.023 placed, -0.714 routed
     - -0.023 placed, -34.21 routed
     - -0.490
     - 0
     - 
     - 860,347
     - 42.1%
   * - `006 <006-band-fence-rectangle.rst>`_ band fence at density 0.6
     - 2026-12-25
     - 41f39a2
     - trial global route
     - +0.107 placed, -0.485 routed
     - 0.000 placed, -16.72 routed
     - -0.489
     - 0
     - 
     - 860,595
     - 42.1%
   * - `007 <007-channel-fences.rst>`_ channel fences
     - 2026-12-25
     - 41f39a2
     - global placement (crashed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `008 <008-trial-place.rst>`_ band fence 0.6, registers pulled into channels
     - 2026-12-25
     - 41f39a2 and flow changes
     - trial global route
     - +0.107 placed, -0.481 routed
     - 0.000 placed, -15.52 routed
     - -0.488
     - 0
     - 
     - 860,407
     - 42.1%
   * - `009 <009-backend-proving.rst>`_ tree, route and GDS on run 001's placement
     - 2026-12-25
     - this commit
     - detailed route, GDS
     - -1.992 routed
     - -45.7
     - +0.016 slow, +0.008 fast
     - 0
     - 0 router, 1 antenna
     - 963,065
     - 67.2%
   * - `010 <010-tree-on-run-008.rst>`_ scan and tree on run 008's placement
     - 2026-12-25
     - de1b7ea
     - clock tree
     - +0.12
     - 0.000
     - +0.03
     - 
     - 
     - 916,698
     - 44.9%
   * - `011 <011-global-route-on-run-010.rst>`_ global route of run 010
     - 2026-12-25
     - be0ea4e
     - global route, repaired
     - -0.050
     - -0.100
     - +0.051
     - 0
     - 
     - 
     - 
   * - `012 <012-first-signoff.rst>`_ detailed route of run 011, first full sign-off
     - 2026-12-25
     - ce99aa9
     - GDS, ``signoff run``
     - -0.063
     - -0.095
     - +0.020
     - 0
     - 5 router (clk pin), 0 sign-off
     - 919,582
     - 45.0%
   * - `013 <013-eco-signoff.rst>`_ default rule on port nets, ECO stage
     - 2026-12-25
     - dbbdfbf
     - GDS, ``make signoff``
     - +0.121
     - 0.000
     - +0.049
     - 0
     - 0
     - 919,992
     - 45.0%
   * - `014 <014-channels-two-eco-rounds.rst>`_ two-port registers in their channels, two ECO rounds
     - 2026-12-25
     - f5583c4
     - GDS, ``make signoff``
     - +0.038
     - 0.000
     - +0.047
     - 0
     - 0, 1 antenna
     - 918,727
     - 45.0%
   * - `015 <015-eco-port-and-driver-buffers.rst>`_ port and driver buffers, hold round
     - 2026-12-25
     - f6ea65a
     - GDS, ``make signoff``, SIGNOFF OPEN
     - +0.039
     - 0.000
     - +0.047
     - 0
     - 0
     - 918,890
     - 45.0%
   * - `016 <016-frozen-outline-clean-build.rst>`_ frozen outline, one ``make signoff`` from a clean clone
     - 2026-12-25
     - 09c839d
     - GDS, ``make signoff``, SIGNOFF FAIL (one clock-pin slew)
     - +0.154
     - 0.000
     - +0.048
     - 0
     - 0
     - 918,467
     - 47.8%
   * - `017 <017-bench-outputs-every-cycle.rst>`_ bench checks every cycle, mutants
     - 2026-12-25
     - 7fccaf7
     - ``signoff --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `018 <018-shrunk-global-route.rst>`_ shrunk revision, global-route trials
     - 2026-12-25
     - 70b9d95 and trials
     - global route
     - -2.137 (-1.923 with the chosen adjustments)
     - -70.186
     - -1.719 (-0.453)
     - 0 after 60 rounds (19)
     - 
     - 
     - 
   * - `019 <019-release.rst>`_ release run, base
     - 2026-12-25
     - c50e344
     - GDS, views, ``signoff --release``, SIGNOFF PASS
     - +0.132
     - 0.000
     - +0.057
     - 0
     - 0
     - 918,564
     - 47.8%
   * - `019 <019-release.rst>`_ release run, shrunk revision
     - 2026-12-25
     - c50e344
     - first ECO round
     - -1.773 (flow extraction)
     - -4.988
     - +0.051
     - 0
     - 0
     - 915,833
     - 54.7%
   * - `020 <020-shrunk-align-fence.rst>`_ shrunk revision, align buffer in the band fence (trials)
     - 2026-12-25
     - 6cb7c47, 1ccec08
     - global route; second and third ECO rounds on run 021's first
     - -0.086 at global route; +0.056 after the ECO (flow extraction)
     - -0.086; 0.000
     - -0.056; +0.063
     - 0
     - 0
     - 
     - 52.1% stitched
   * - `021 <021-first-make-signoff-both.rst>`_ first make signoff of both revisions, shrunk revision
     - 2026-12-25
     - 6cb7c47
     - GDS, views, ``signoff --record``, SIGNOFF FAIL (frozen; slack open)
     - -0.068
     - -0.068
     - +0.061
     - 0
     - 0
     - 919,220
     - 54.9%
   * - `022 <022-recording-run.rst>`_ clean clone, both revisions, recording runs: base
     - 2026-12-25
     - 1aa4a24
     - GDS, views, ``signoff --record``, SIGNOFF PASS
     - +0.132
     - 0.000
     - +0.057
     - 0
     - 0
     - 918,564
     - 47.8%
   * - `022 <022-recording-run.rst>`_ clean clone, both revisions, recording runs: shrunk revision
     - 2026-12-25
     - 1aa4a24
     - GDS, views, ``signoff --record``, SIGNOFF FAIL (electrical, two SRAM pins)
     - +0.056
     - 0.000
     - +0.062
     - 0
     - 0
     - 919,307
     - 54.9%
   * - `023 <023-release.rst>`_ release 1.0, base
     - 2026-12-26
     - ed46db9
     - ECO to GDS, views, ``signoff --release``, SIGNOFF PASS
     - +0.132
     - 0.000
     - +0.057
     - 0
     - 0
     - 918,564
     - 47.8%
   * - `023 <023-release.rst>`_ release 1.0, shrunk revision
     - 2026-12-26
     - ed46db9
     - ECO to GDS, views, ``signoff --release``, SIGNOFF PASS
     - +0.061
     - 0.000
     - +0.051
     - 0
     - 0
     - 919,360
     - 54.9%
   * - `024 <024-sram-access.rst>`_ SRAM access check outside the sign-off bench, mutants
     - 2026-12-26
     - ccfe382 and this commit
     - ``make check-sram-access``, ``signoff --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `025 <025-spares-first-build.rst>`_ spares and revision field, first builds, shrunk placement trials
     - 2026-12-26
     - ccfe382 to a21fa02
     - base: ECO to GDS, own checks, sign-off without ``--release``; shrunk: ECO to GDS (trial B), placement trials
     - base +0.172 (flow); shrunk B -0.61 (flow)
     - base 0.000
     - base +0.05
     - 0
     - 
     - base 928,742; shrunk B 934,135
     - base 48.3%; shrunk B 55.8%
   * - `026 <026-release-1.1.rst>`_ release run of release 1.1, clean clone
     - 2026-12-26
     - a21fa02
     - both: RTL to GDS, own checks, views, ``signoff --record`` and ``--release``
     - base +0.172; shrunk -1.080 (recovery)
     - base 0.000; shrunk -59.03 (recovery)
     - base +0.050; shrunk +0.046
     - 0
     - 0
     - base 928,742; shrunk 926,157
     - base 48.3%; shrunk 55.3%
   * - `027 <027-eco-recovery-trial.rst>`_ ECO rounds 2 and 3 again on a copy of run 026's build
     - 2026-12-26
     - 38cd4e0
     - both: ECO rounds 2 and 3, final extraction; shrunk ``signoff --only slack,electrical``
     - base +0.172 (unchanged); shrunk +0.014 (sign-off), recovery +0.374
     - base 0.000; shrunk 0.000 (sign-off)
     - base +0.050; shrunk +0.046
     - 0
     - 0
     - base 928,742; shrunk 926,402
     - base 48.3%; shrunk 55.3%
   * - `028 <028-release-1.1.rst>`_ release run of release 1.1, clean clone
     - 2026-12-26
     - 38cd4e0
     - both: RTL to GDS, own checks, views, ``signoff --record`` and ``--release``; SIGNOFF PASS for both
     - base +0.172; shrunk +0.014
     - base 0.000; shrunk 0.000
     - base +0.050; shrunk +0.046
     - 0
     - 0
     - base 928,742; shrunk 926,402
     - base 48.3%; shrunk 55.3%
   * - `029 <029-port-reference.rst>`_ flow and sign-off timing of the shrunk revision's bf_ready port path, on run 028's build
     - 2026-12-26
     - 61d2289
     - reports read, nothing built
     - shrunk +0.0138 at sign-off, -0.1277 in the flow
     - 
     - 
     - 
     - 
     - 
     - 
   * - `030 <030-metal-trial.rst>`_ release 1.2's metal change on copies of run 028's databases, four versions
     - 2026-12-26
     - 66e1257 (version 4)
     - metal change, sign-off without drc, gatesim and mutants on version 4
     - base +0.172 (clk_axi +0.381), shrunk +0.013 (clk_axi +0.612)
     - 0
     - base +0.050; shrunk +0.0455
     - 0
     - 0 (sign-off routing)
     - unchanged, no cell added or moved
     - base 48.3%; shrunk 55.3%
   * - `031 <031-release-1.2.rst>`_ release run of release 1.2, clean clone
     - 2026-12-26
     - 3627b4b
     - both: release 1.1 rebuilt (DEF equal to run 028's), metal change, own checks, views, ``signoff --record`` and ``--release``; SIGNOFF PASS for both; three own steps failed on a Makefile omission, passed on the same build at 2a10c37
     - base +0.172; shrunk +0.013
     - base 0.000; shrunk 0.000
     - base +0.050; shrunk +0.0455
     - 0
     - 0
     - base 928,742; shrunk 926,402 (unchanged cells)
     - base 48.3%; shrunk 55.3%
   * - `032 <032-release-1.3-stopped.rst>`_ first release run of release 1.3, clean clone
     - 2026-12-27
     - 4c15399
     - base in detailed route, shrunk routed; stopped when CI's floorplan check found ``first_write_data[7]`` outside its channel, as the base's placement had it too
     - base -0.08 global route; shrunk +0.03 global route (flow's)
     - base -0.21; shrunk 0.00 (flow's)
     - base -0.01; shrunk +0.06 (flow's)
     - 0
     - 
     - 
     - 
   * - `033 <033-release-1.3.rst>`_ release run of release 1.3, clean clone
     - 2026-12-27
     - b66da63
     - both to GDS, own checks and views passed; recording sign-off: base SIGNOFF FAIL (hold -0.139 ns at one SRAM input), shrunk SIGNOFF PASS; fourth ECO round tried on a copy of the base: slack, electrical, antenna, routing and LVS pass
     - base +0.172, shrunk +0.160 (sign-off); trial +0.172
     - 0.000
     - base -0.139, shrunk +0.0526 (sign-off); trial +0.0548
     - 0
     - 0
     - 
     - base 48.3%; shrunk 55.4%
   * - `034 <034-release-1.3.rst>`_ release run of release 1.3, clean clone
     - 2026-12-27
     - 40f5e8a
     - both to GDS with the fourth ECO round, own checks and views passed; recording sign-off SIGNOFF PASS for both; ``--release``: SIGNOFF PASS for both
     - base +0.172, shrunk +0.160
     - 0.000
     - base +0.0548, shrunk +0.0527
     - 0
     - 0
     - base 929,241; shrunk 927,021
     - base 48.3%; shrunk 55.4%
   * - `035 <035-release-1.4-electrical.rst>`_ first release run of release 1.4, clean clone
     - 2026-12-28
     - e5bc327
     - both to GDS with the macro diodes; strict antenna deck: no marker in either; own checks passed but utilization (base 48.57%, shrunk 55.66%); recording sign-off: base SIGNOFF PASS (``--release`` PASS), shrunk SIGNOFF FAIL (``electrical``: ``A_DOUT[13]`` 66.65 fF against 64)
     - base +0.109, shrunk +0.136
     - 0.000
     - base +0.0727, shrunk +0.0525
     - 0
     - 0
     - base 933,570; shrunk 932,115
     - base 48.6%; shrunk 55.7%
   * - `036 <036-release-1.4.rst>`_ release build of release 1.4, run 035's clone pulled to 0062150
     - 2026-12-28
     - 0062150
     - limits round to GDS in both (one buffer in the shrunk revision); strict antenna deck: no marker; own checks passed but utilization; recording sign-off SIGNOFF PASS for both; ``--release``: SIGNOFF PASS for both
     - base +0.109, shrunk +0.136
     - 0.000
     - base +0.0727, shrunk +0.0525
     - 0
     - 0
     - base 933,570; shrunk 932,144
     - base 48.6%; shrunk 55.7%
