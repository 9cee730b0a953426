# Global-route stage: global route and repair on its parasitics, written as 5_1_grt.odb

source flow/lib/common.tcl
source $design_dir/clock.tcl
source flow/lib/routing.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/4_cts.odb"}]
set antenna_cell sg13g2_antennanp
set congestion_iterations [expr {[info exists ::env(ROUTE_CONGESTION_ITERATIONS)] ? $::env(ROUTE_CONGESTION_ITERATIONS) : 100}]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
read_views
read_db $in_db
layer_settings
set_dont_use $dont_use_cells

set run_times {}
set stage_start [clock seconds]

# Global route
tee -variable route_log "global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $reports_dir/route_congestion.rpt"
set overflow [route_overflow $route_log]
puts "global route overflow: $overflow"
mark global_route
if {$overflow != 0} {
  fail "global route overflow of $overflow, see $reports_dir/route_congestion.rpt"
}
estimate_parasitics -global_routing
# The SDC picks the port budgets' reference register from the clock arrivals
# when it is read, so it is read on the global route's parasitics.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_timing route_global

# Repair on global-route parasitics
# A net that the router takes around a macro can come out far longer than the placement's estimate.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
# Diodes beside the macros' pins (routing.tcl), before the route that joins them
set macro_diodes [macro_diodes grt 1]
legalize
check_legal route_repair
tee -variable route_log "global_route -end_incremental -verbose -congestion_report_file $reports_dir/route_congestion_repair.rpt"
set overflow [route_overflow $route_log]
puts "global route overflow after repair: $overflow"
mark repair_global
if {$overflow != 0} {
  fail "global route overflow of $overflow after repair, see $reports_dir/route_congestion_repair.rpt"
}
estimate_parasitics -global_routing
report_timing route_repair
write_db $build_dir/5_1_grt.odb


set handle [open $reports_dir/global_route.txt w]
puts $handle "global route overflow  $overflow"
puts $handle "macro pin diodes       $macro_diodes"
foreach {name seconds} $run_times {
  puts $handle [format "%-22s %d s" $name $seconds]
}
close $handle
