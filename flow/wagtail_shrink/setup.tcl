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
