# Wagtail block settings, read by yosys and openroad

set design_top wagtail
set design_dir flow/wagtail
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/wagtail"}]
set reports_dir $build_dir/reports
set thread_count 8

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site_name CoreSite
set sp_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set tp_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_names [list $sp_macro $tp_macro]
set macro_lefs [lmap name $macro_names { string cat $sram_dir/lef/$name.lef }]

# Corners
# The SRAMs have no fast view at -40 C, so their -55 C view stands in beside the cells' fast one.
set corner_names {slow fast}
set corner_cells {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner_macros {slow slow_1p08V_125C fast fast_1p32V_m55C}

proc corner_libs {corner} {
  set libs [list $::platform_dir/lib/sg13g2_stdcell_[dict get $::corner_cells $corner].lib]
  foreach name $::macro_names {
    lappend libs $::sram_dir/lib/${name}_[dict get $::corner_macros $corner].lib
  }
  return $libs
}

# Constraints
set clock_period_ns 8.333
set sdc_func constraints/func.sdc

# Synthesis
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}

# Floorplan
# The outline follows the routed standard-cell area of the frozen RTL: run 015
# routed 918,890 um2 (run 013 919,992), fill aside, so 920,000 um2 is taken.
# At 48 % with a 3:2 die and a 30.24 um margin this gives the frozen outline,
# core 2,045.28 x 1,345.68 um and die 2,105.76 x 1,406.16 um, which the
# specification's limits now hold (die_area_um2).
set routed_cell_area 920000
set core_margin 30
set die_aspect 1.5
set macro_halo 4.8
set north_gap 40
set south_gap 80
set register_channel 80
# The shrunk revision gives up this share of the placeable area at the north edge.
set shrink_share 0.125
set utilization_limit 48
set outline_utilization 48
set shrink_revision 0

# The interpolator and combiner are fenced into the band at this density. At
# 0.5 the band reached 320 um west of the align buffers, split the correlator
# from the estimator and read -0.71 ns at global route, against -0.49 at 0.6.
set band_units {combiner_out interpolator}
set band_density 0.6

# Extra options of the global placer
set gpl_options {}

# Spare islands (doc/plan.rst, Spare cells and metal-only changes)
set spare_islands 24

# Tracks and layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set supply_top_layer TopMetal1
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
# Thin out Metal2 and Metal3, which the cells' pin access crowds.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Placement
# Target density is this share of the free room above the placer's lower bound.
set place_density_addon 0.20
set port_buffer sg13g2_buf_4
set setup_margin 0.1
set scan_cell_pattern {sg13g2_sdf*}
