013: Port nets on the default rule, the ECO stage, and a full sign-off
=====================================================================

``make route`` from run 011's global-route database with port nets on the default rule, then the new ECO stage, then ``make signoff SIGNOFF_FLAGS=--record`` (14 cores). Threads were pinned at 8.

The router now ends with no marker, and no antenna violation after one diode round. Timed with parasitics extracted as sign-off extracts them, the routed database read:

.. code-block:: none

   6_eco_extract   setup: worst slack -0.071 ns, total negative slack -0.126 ns
                   hold: worst slack -0.066 ns, total negative slack -0.066 ns
   6_eco           split clkbuf_0_clk_axi_regs: 32 loads over 4 buffers
                   [INFO RSZ-0034] Found 9 slew violations.
                   [INFO RSZ-0036] Found 20 capacitance violations.
                   [INFO RSZ-0038] Inserted 9 buffers in 32 nets.
                   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
                   [INFO RSZ-0032] Inserted 5 hold buffers.
                   nets to reroute: 75
   6_final_extract setup: worst slack 0.121 ns, total negative slack 0.000 ns
                   hold: worst slack 0.053 ns, total negative slack 0.000 ns

The ECO stage took 11 minutes, most of it in two detailed-routing rounds. Sign-off then agreed with the stage's own figures to the picosecond, and every slack item passed in both modes at all three corners:

.. code-block:: none

   func  slow_1p08V_125C  setup +0.121  hold +0.092
   func  typ_1p20V_25C    setup +1.314  hold +0.056
   func  fast_1p32V_m40C  setup +1.779  hold +0.049
   shift slow_1p08V_125C  setup +3.687  hold +0.092

The electrical check still failed on the align buffers' SRAM pins, at the same figures as run 012 (``u_align_second`` ``B_DOUT[23]`` 113.9 fF against 64, ``A_DIN[25]`` 0.948 ns against 0.595). The resizer buffered those nets, but it estimates each new wire as a straight line through the macro, while the router takes it around. The cause lies in placement. The band fence is exclusive, and it covers the channels under both two-port macros' pin edges, so the global placer put the align buffer's registers beyond the macros' far edges, 140 um or more from their pins:

.. code-block:: none

   u_align_buffer.u_align_second.u_macro/B_DOUT[23]  pin at y 993.0 (bottom edge, R0)
     second_read_data[23]$_DFF_P_  D  at (1965, 1149), above the macro's top edge at 1129.9

The fix, in run 014: the placement stage pulls the two-port macros' registers into their channels as it already did for the single-port ones, and the floorplan check now holds both kinds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - Setup WNS, sign-off, func slow
     - -0.063 ns
     - +0.121 ns
   * - Hold WNS, sign-off
     - +0.020 ns
     - +0.049 ns
   * - Router markers
     - 5
     - 0
   * - Electrical items failing
     - 18 of 19
     - 10 of 19
   * - Standard-cell area
     - 919,582 um2
     - 919,992 um2
