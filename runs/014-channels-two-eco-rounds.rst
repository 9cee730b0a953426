014: Two-port registers in their channels, and a second ECO round
=================================================================

``make gds`` from placement at 8 threads, after the placement stage began to pull the two-port macros' registers into their channels (commit dbbdfbf), then ECO rounds run by hand with the stage's commands while its second round was reworked, and ``signoff run`` on the results.

Placement put 635 of the 636 registers at the SRAM pins in their channels. One, ``u_align_buffer.first_write_data[4]``, sits 9 um west of ``u_align_first``, where legalization pushed it out of the channel that the band's cells fill. A first try with a margin of 4 rows lost another register the same way, 4.5 rows below the channel, so the margin is now 8 rows. With the align registers beside their pins, repair at global route took 42 s, against 30 minutes in run 011:

.. code-block:: none

   5_1_grt  setup: worst slack -0.012 ns, total negative slack -0.021 ns
            hold: worst slack 0.033 ns, total negative slack 0.000 ns

Timed as sign-off times it, the routed database read -0.534 ns, on paths from ``combiner_out``'s bank fetch to the read address registers, which now sit in the channel. The first ECO round reported +0.099 ns, but after its reroute the extraction read -0.510 ns. The worst path ran through ``fanout20684``, an ``sg13g2_buf_1`` that ``repair_design`` had put in for a fanout of 9 and that legalization left driving 227 fF, with 1.42 ns of slew. The resizer cannot see the wire of a net that it adds, because the SPEF and the router's estimates cannot be mixed (``EST-0104 inconsistent parasitics state``), so such a net reads as having no wire at all.

Three versions of the second round were tried on the first round's database:

.. list-table::
   :header-rows: 1

   * - Second round
     - Its own estimate
     - Extracted after reroute
   * - ``repair_design`` and ``repair_timing`` with buffering, as in the first
     - +0.107 ns
     - -0.726 ns, through a new ``sg13g2_buf_1`` (``wire20692``) driving 261 fF
   * - ``repair_timing`` by sizing only
     - +0.107 ns
     - +0.030 ns
   * - sizing, and ``repair_design`` with ``sg13g2_buf_4`` as the smallest buffer
     - +0.107 ns
     - +0.038 ns

The third is the stage's second round now. Sign-off on the second version (``-D build=build/run014a``) passed slack in every mode and corner, and failed two checks:

.. code-block:: none

   FAIL  electrical   slew: u_align_buffer.second_write_data[12]$_DFF_P_/D 2.658 ns (at most 2.507)
                      capacitance: u_pulse_store.u_store_l3_odd.u_macro/A_DOUT[24] 75.41 fF (at most 64)
   FAIL  antenna      scan_in[5] on Metal2 at hold20690/A (ratio 420.80, at most 200.00)

The antenna miss comes from the first round's hold repair, which put a delay cell (``sg13g2_dlygate4sd3_1``) on the port net ``scan_in[5]``. The south pins sit at the end of a gap without rows, so that cell stands 227 um up a Metal2 wire from its pin, and its input gate is too small for that wire. A diode beside it, a reroute of the net and three more diode rounds left the ratio unchanged, and ``set_dont_touch`` on the port nets did not keep the hold repair off them. Run 015 puts a port buffer in front of such a delay cell.

The third version went through ``make signoff`` (10 cores): SIGNOFF FAIL with 26 checks passing, setup +0.038 ns and hold +0.047 ns. The same two checks failed with the same figures, because ``repair_design`` again left both nets as they were, although it reported them repaired. Run 015 puts an ``sg13g2_buf_8`` beside each driver that still breaks a limit on the extracted wires.
