020: The shrunk revision's long write-data nets, and the align buffer in the band fence
========================================================================================

Run 019 left the shrunk revision at -1.773 ns after its first ECO round, on ``u_align_buffer.second_write_data[7]``, ``[2]`` and ``[4]``. This run found the cause in the databases of run 019 and judged three fixes at global route.

Cause
-----

The worst path of run 019's global-route stage, after its repair:

.. code-block:: none

     1    0.005    0.134    0.170    5.895 v _128506_/Y (sg13g2_a22oi_1)
     1    0.390    5.825    4.044    9.938 ^ _128525_/Y (sg13g2_o21ai_1)
                   5.945    0.705   10.643 ^ u_align_buffer.second_write_data[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                    -1.753   slack (VIOLATED)

``_128525_`` stands at (1,756, 1,017) um, in the north register channel above ``u_align_second`` (y 841.7 to 978.6 um), and its register at (1,555, 798) um, in the channel below the macro, where the macro's pins are. The pairing registers that feed it (``held_sample``, all 64 of them) and the multiplexer gates sit above the macro too, and so do the tie cells of the 32 write-data registers, about 200 um from their registers. The positions are the same in 3_place.odb: the global placer put the write registers above the macro, and ``pull_into_channels`` then moved them into the channel below and left their input gates where they were.

The band fence is exclusive and holds only the interpolator and combiner, so the placer keeps the align buffer's cells out of the band, and the channel below ``u_align_second`` lies inside it. Its wire model runs straight through the macro, so the far side looks as near as the pin side. The router then takes each such net round the 703 um wide macro. Before repair at global route the path read -1.923 ns. The repair's own timing no longer showed it (its setup repair started from -0.515 ns elsewhere), but after legalization and the incremental route it read -1.753 ns again, with the gate still driving the whole wire, and the ECO's repair did not buffer it either. Why repair left it is not established. The base has the same arrangement (its ``held_sample`` registers all lie above its ``u_align_second`` too) but its gates stand 220 um further west, nearer the macro's west end, and it signs off (run 019).

Trials
------

Each trial ran the stage scripts outside make from run 019's shrunk floorplan inputs (the base's synthesized netlist and pin list), with flow/lib/design.tcl's ``FLOW_TRIAL_SETTINGS``, 4 threads, through global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - A: align buffer fenced into the band with the interpolator and combiner, density 0.69
     - Fence x 846.72 to 2,075.52 um (195 um further west). All 64 ``held_sample`` registers and the write-data gates below ``u_align_second``. Placed +0.014 ns, stitched +0.085 ns, tree +0.133 / +0.039 ns. Global route: overflow 0, -0.646 ns before repair, -0.086 ns (one endpoint, ``snapshot_correlation[18]``, in the correlator) and hold -0.056 ns after it. The floorplan check passes on the stitched database: 99.50% of the 23,966 band cells inside the fence, 52.1% utilization.
   * - B: as A, density 0.75
     - Stopped in global placement: its overflow still moved between 0.28 and 0.38 after 4,000 iterations.
   * - C: two-unit fence; after ``pull_into_channels``, the moved registers held fixed through an incremental global placement
     - The gates did not follow: all ``held_sample`` registers and ``_128525_`` stayed above the macro. Stopped after the tree.

Trial A became the shrunk revision's setting (flow/wagtail_shrink/setup.tcl, commit 6cb7c47). The base keeps its two-unit fence, with which it is signed off. Run 021 builds it under make.

Second ECO round with stage buffers
-----------------------------------

Run 021 (the first ``make signoff`` with trial A's setting) left the shrunk revision at -0.068 ns after its second ECO round, on ``u_align_buffer.second_read_enable_q``:

.. code-block:: none

     2    0.053    0.992    0.861    8.584 v _136375_/Y (sg13g2_nand4_1)
     1    0.075    0.615    0.809    9.393 ^ _136411_/Y (sg13g2_a21oi_2)
                   0.616    0.015    9.407 ^ u_align_buffer.second_read_enable_q$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

The ``sg13g2_nand4_1`` at (931, 684) um drives 214 um to the ``sg13g2_a21oi_2`` at (1,145, 699) um, which drives 354 um to the register in the channel below ``u_align_second``. Neither gate has a larger size, so the round's sizing could not mend them, though its own timing read +0.09 ns before the reroute. The second round now puts an ``sg13g2_buf_4`` beside the driver of each combinational stage slower than 0.5 ns on the worst path to every endpoint that fails setup (flow/lib/eco.tcl, commit 1ccec08). Rerun from run 021's first-round database, outside make with 4 threads:

.. code-block:: none

   stage buffer eco_stage_0 after _136375_/Y, 0.861 ns
   stage buffer eco_stage_1 after _136411_/Y, 0.798 ns
   nets to reroute: 265
   after round 2 (extracted):   setup: worst slack 0.056 ns, total negative slack 0.000 ns
                                hold:  worst slack 0.050 ns, total negative slack 0.000 ns
   after round 3 (final):       setup: worst slack 0.056 ns   hold: worst slack 0.063 ns

The base meets setup after its first round (+0.089 ns on round 2's extraction in runs 019 and 021), so the rule finds no failing endpoint there and leaves it as it was.
