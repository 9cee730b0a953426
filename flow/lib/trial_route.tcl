# Trial global route of the placed design, for congestion and wire-based timing ahead of the clock tree

source flow/lib/common.tcl
read_views
read_db $build_dir/3_place.odb
read_constraints
layer_settings

# Route
tee -variable route_log "global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $reports_dir/trial_route_congestion.rpt"
estimate_parasitics -global_routing

# Reports
report_overflow trial_route $route_log
report_timing trial_route

write_db $build_dir/3_trial_route.odb
