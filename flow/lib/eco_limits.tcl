# ECO limits round: the last round on the routed database, after eco.tcl's
# four rounds. On round 4's extracted layout it buffers every driver whose
# net still breaks a slew or capacitance limit, gives the new buffer's input
# its macro diode where a macro output drives it (routing.tcl), reroutes the
# changed nets and writes the final database and views.
# Round 3's reroute can put a net over a limit, and round 4, which repairs
# hold alone, buffers none. Where no net breaks a limit the round changes
# nothing and writes the database as it read it. It repairs no hold: a
# buffer beside a macro output only delays the data, and any other buffer
# it adds is timed by the final extraction and sign-off alone.

source flow/lib/common.tcl
source $design_dir/clock.tcl
source flow/lib/routing.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set in_db $::env(IN_DB)
set out_db $::env(OUT_DB)
set final_views [expr {[info exists ::env(FINAL_VIEWS)] && $::env(FINAL_VIEWS)}]
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
read_views
read_db $in_db
layer_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set run_times {}
set stage_start [clock seconds]

# Parasitics of round 4's layout (flow/lib/extract.tcl, EXTRACT_STAGE=eco_5),
# then the SDC, as sign-off reads them
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_5_$corner.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The timing net of a database net, with bus brackets matched either way
proc timing_net {name} {
  set plain [string map {\\[ [ \\] ]} $name]
  set found [concat [get_nets -quiet [string map {\\[ ?? \\] ?? [ ? ] ?} $name]] [get_nets -quiet [string map {[ ? ] ?} $plain]]]
  foreach net $found {
    if {[get_full_name $net] in [list $name $plain]} {
      return $net
    }
  }
  fail "no timing net for $name"
}

# The database pin of a reported pin name, bus brackets escaped or not
proc db_iterm {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set slash [string last / $pin_name]
  set escaped [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$block findITerm $escaped[string range $pin_name $slash end]]
  if {$iterm eq "NULL"} {
    fail "no database pin for $pin_name"
  }
  return $iterm
}

# Every net with its pins, places, orients and masters
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# The nets that break a limit, each with its driver's place
tee -quiet -variable checks "report_check_types -max_slew -max_capacitance -violators"
set drivers [dict create]
foreach line [split $checks \n] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  puts "over a limit: [string trim $line]"
  set net [[db_iterm $pin_name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      dict set drivers [$net getName] [lrange [$other getAvgXY] 1 2]
    }
  }
}
report_timing eco_5_before

set buffers 0
set macro_diodes 0
set changed 0
set violations 0
set antennas 0
if {[dict size $drivers]} {
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental
  dict for {name xy} $drivers {
    lassign $xy x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [timing_net $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_drive_5_$buffers -net_name eco_drive_5_net_$buffers
    puts "driver buffer eco_drive_5_$buffers on $name"
    incr buffers
  }
  set macro_diodes [macro_diodes eco_5]
  legalize
  check_legal eco_5
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "nets to reroute: $changed"
  tee -variable route_log "global_route -end_incremental -verbose -congestion_report_file $reports_dir/eco_5_congestion.rpt"
  set overflow [route_overflow $route_log]
  if {$overflow != 0} {
    fail "global route overflow of $overflow after the limits round, see $reports_dir/eco_5_congestion.rpt"
  }
  mark repair
  filler_placement $fill_cells
  global_connect
  tee -variable detail_log "detailed_route -output_drc $reports_dir/eco_5_drc.rpt -verbose 1"
  set violations [router_violations $detail_log]
  set antennas [antenna_violations eco_5]
  mark detailed_route
  if {$antennas > 0} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 30
    check_legal eco_5_antennas
    filler_placement $fill_cells
    global_connect
    tee -variable detail_log "detailed_route -output_drc $reports_dir/eco_5_drc.rpt -verbose 1"
    set violations [router_violations $detail_log]
    set antennas [antenna_violations eco_5]
    mark antenna_round
  }
} else {
  puts "no net breaks a slew or capacitance limit"
}

# Database and final views, written before any extraction
global_connect
check_supplies
write_db $out_db
if {$final_views} {
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
  write_sdc $build_dir/6_final.sdc
}

set handle [open $reports_dir/eco_5.txt w]
puts $handle "driver buffers         $buffers"
puts $handle "macro pin diodes       $macro_diodes"
puts $handle "rerouted nets          $changed"
puts $handle "router violations      $violations"
puts $handle "antenna violations     $antennas"
foreach {name seconds} $run_times {
  puts $handle [format "%-22s %d s" $name $seconds]
}
close $handle
puts [string trim [exec cat $reports_dir/eco_5.txt]]
