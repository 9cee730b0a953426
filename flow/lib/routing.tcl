# Readers of the routers' logs, shared by the routing and ECO stages

# The congestion table's Total line ends in the total overflow, and a log without one fails.
proc route_overflow {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log -> horizontal vertical total]} {
    fail "no congestion total in the global route log"
  }
  return $total
}

proc router_violations {log} {
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    fail "no violation count in the detailed route log"
  }
  return [lindex $counts end]
}

proc antenna_violations {stage} {
  tee -variable log "check_antennas -report_file $::reports_dir/${stage}_antennas.txt"
  if {![regexp {Found (\d+) net violations} $log -> nets]} {
    fail "no net count in the check_antennas log"
  }
  return $nets
}

proc mark {name} {
  set now [clock seconds]
  puts [format "%s took %d s" $name [expr {$now - $::stage_start}]]
  lappend ::run_times $name [expr {$now - $::stage_start}]
  set ::stage_start $now
}
