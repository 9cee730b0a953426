# Wagtail shrunk revision settings: the base's, with the north edge lowered

source flow/wagtail/setup.tcl
set design_dir flow/wagtail_shrink
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/wagtail_shrink"}]
set reports_dir $build_dir/reports

# Outline
# The outline is the base's, 48 % at the frozen area, less the north strip
# that the neighbour takes, so the same routed cells fill 55 % of what stays.
set shrink_revision 1
set utilization_limit 55

# Pins
# Every pin is placed where the base's floorplan put it, the dp_ pins lower by the shrink depth.
set base_build_dir [expr {[info exists ::env(BASE_BUILD_DIR)] ? $::env(BASE_BUILD_DIR) : "build/wagtail"}]
set base_pins $build_dir/base_pins.txt

# Band fence
# At the base's density of 0.6 the fence would keep its area in the lower
# band and reach 284 um further west, past the core's centre, into the room
# of the correlator and estimator, which take the whole loss of area. At 0.69,
# the base's figure scaled by the utilization (54.9 over 47.9), it grows 129 um.
set band_density 0.69
# The base fences the interpolator and combiner alone. Its global placer then
# keeps the align buffer's cells out of the band, and so puts the write
# registers of u_align_second, with the pairing registers and gates that feed
# them, above that macro, on the far side from its pins; pull_into_channels
# moves the registers into the channel below and leaves their input gates
# above. In the shrunk revision of run 019 the router took those gates'
# outputs round the macro, 0.39 pF on an sg13g2_o21ai_1, and the first ECO
# round left -1.773 ns on them. Here the align buffer is fenced into the band
# too, so its logic lies on the pin side of both macros, and the fence reaches
# 195 um further west.
set band_units {combiner_out interpolator align_buffer}

# Global routing
# Over the two-port macros every north-south net must go round, and at 55 %
# the band has less room for the detours. With the base's adjustments the
# router needed 60 rounds to clear 7,154 overflows and sent a clock net
# 3.6 mm round u_align_second (1.85 ns of skew, -1.72 ns of hold at global
# route). With Metal2 and Metal3 at 0.5 and 0.35 and 0.1 above, it cleared
# them in 19 rounds, and the worst launch and capture clocks differ by 0.2 ns.
set layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1}

# Spare islands: fewer than the base, for the smaller room in its utilization band
set spare_islands 18

# The global placer's second timing-driven step, at an overflow of about
# 0.19, applies its virtual repair's buffer changes to a spread placement, and
# the wire length then jumps four to five times. Every earlier run ended only
# because the divergence guard went back to a snapshot from before that jump,
# and with the release 1.1 netlist the shrunk revision's run did not diverge
# and stalled at an overflow of 0.3 for 4,500 iterations (runs/025). Taken at
# an overflow of 0.30 instead, the second step's changes are spread out again
# before the guard's snapshot, which then comes at an overflow of 0.195 with
# less wire than any earlier run's.
set gpl_options {-timing_driven_net_reweight_overflow {64 30}}
