# Routing stage: antennas, fill, detailed route and the final views, from 5_1_grt.odb

source flow/lib/common.tcl
source $design_dir/clock.tcl
source flow/lib/routing.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/5_1_grt.odb"}]
set antenna_cell sg13g2_antennanp
set congestion_iterations [expr {[info exists ::env(ROUTE_CONGESTION_ITERATIONS)] ? $::env(ROUTE_CONGESTION_ITERATIONS) : 100}]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
read_views
read_db $in_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
layer_settings
set_dont_use $dont_use_cells

set run_times {}
set stage_start [clock seconds]

# The global route's overflow, as the global-route stage recorded it
if {[catch {exec cat $reports_dir/global_route.txt} recorded]
    || ![regexp -line {^global route overflow\s+(\d+)$} $recorded -> overflow]} {
  fail "no overflow in $reports_dir/global_route.txt"
}

# Port nets
# The tree builder gives the clock's root net a double-spacing rule, and the
# clk pin stands one 0.48 um track from its neighbours on the south edge, so
# the router cannot leave the pin with that spacing: run 012 ended with three
# Metal2 spacing markers at the clk pin. A net that reaches a port keeps the
# default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getBTerms]] && [$net getNonDefaultRule] ne "NULL"} {
    puts "default rule for port net [$net getName], was [[$net getNonDefaultRule] getName]"
    $net setNonDefaultRule NULL
  }
}

# Antennas
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_legal route_antennas
mark repair_antennas

# Fill
# Plain fill only: the kit's decap cells break M1.b.
filler_placement $fill_cells
global_connect
check_legal route_fill

# Detailed route
# The thread count is pinned so that the router's result repeats from run to run.
set route_threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
set_thread_count $route_threads
tee -variable detail_log "detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1"
mark detailed_route
set violations [router_violations $detail_log]
set antennas [antenna_violations route]

write_db $build_dir/5_2_route.odb

# One more round where the routed wires still break antenna rules
# Diodes need free sites, so the fill comes out for the round and goes back after.
if {$antennas > 0} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 30
  check_legal route_antennas_routed
  filler_placement $fill_cells
  global_connect
  tee -variable detail_log "detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1"
  set violations [router_violations $detail_log]
  set antennas [antenna_violations route]
  mark antenna_round
}
write_db $build_dir/5_route.odb

set handle [open $reports_dir/route.txt w]
puts $handle "global route overflow  $overflow"
puts $handle "router violations      $violations"
puts $handle "antenna violations     $antennas"
foreach {name seconds} $run_times {
  puts $handle [format "%-22s %d s" $name $seconds]
}
close $handle
puts [string trim [exec cat $reports_dir/route.txt]]
