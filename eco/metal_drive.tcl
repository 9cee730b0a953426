# Second metal round: nets over a capacitance or slew limit after the first

source flow/lib/common.tcl
source flow/lib/routing.tcl
source eco/edit.tcl
set in_db $::env(IN_DB)
set out_db $::env(OUT_DB)
read_views
read_db $in_db
layer_settings
set block [ord::get_db_block]
set run_times {}
set stage_start [clock seconds]

# Timing
# The SPEF is read before the SDC, as sign-off reads it, so that the port
# budgets' reference register is picked on the extracted clock wires.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/metal_1_$corner.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Limits
# Neighbouring wires that the router moved can run beside a long net for
# hundreds of microns and add tens of femtofarads to it. Each driver over a
# limit has its net routed again with the clock tree's double spacing.
set drivers {}
foreach check {-max_capacitance -max_slew} {
  tee -quiet -variable log "report_check_types $check -violators -digits 4"
  foreach line [split $log \n] {
    if {[string match *VIOLATED* $line]} {
      lappend drivers [lindex $line 0]
    }
  }
}
set nets {}
foreach pin [lsort -unique $drivers] {
  set iterm [find_iterm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    fail "limit violator $pin has no signal net"
  }
  if {[lsearch -exact $nets [$net getName]] < 0} {
    lappend nets [$net getName]
  }
}
puts "nets over a limit: [llength $nets]"

set handle [open $reports_dir/metal_drive.txt w]
if {[llength $nets]} {
  set rule [$block findNonDefaultRule CTS_NDR_0]
  if {$rule eq "NULL"} {
    fail "no double-spacing rule CTS_NDR_0 in the database"
  }
  set special_before [special_shapes]
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $handle "rerouted with double spacing $name"
  }
  tee -variable route_log "global_route -end_incremental -verbose -congestion_report_file $reports_dir/metal_drive_congestion.rpt"
  if {[route_overflow $route_log] != 0} {
    fail "global route overflow after the double-spacing reroute"
  }
  tee -variable detail_log "detailed_route -output_drc $reports_dir/metal_drive_drc.rpt -verbose 1"
  set violations [router_violations $detail_log]
  if {$violations != 0} {
    fail "$violations routing violations after the double-spacing reroute"
  }
  set antennas [antenna_violations metal_drive]
  if {$antennas != 0} {
    fail "$antennas antenna violations after the double-spacing reroute"
  }
  if {[special_shapes] ne $special_before} {
    fail "the grid's special wiring changed in the double-spacing reroute"
  }
  mark detailed_route
}
close $handle

write_db $out_db
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
