# ECO round: repairs on the routed database, timed as sign-off times it
# The stage runs four rounds, each on parasitics extracted afresh: the
# second sizes what the first left, and the third and fourth mend hold.

source flow/lib/common.tcl
source $design_dir/clock.tcl
source flow/lib/routing.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set round $::env(ECO_ROUND)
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

# The timing net of a database net. Bus bits carry escaped brackets in some
# database names and not in the timing names, which a get_nets pattern cannot
# spell, so each bracket becomes a wildcard and the name must then match.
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

# The database pin of a pin name that OpenSTA reports. Register names carry
# bus brackets, which the database holds escaped: findITerm with the
# reported name missed u_pulse_store.captured[151]$_DFF_PN0_/Q in run 026,
# and the driver buffers below passed over its 368 fF. A name that matches
# no pin either way stops the stage.
proc db_iterm {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set escaped [string map {[ \\[ ] \\]} $inst_name]
  set iterm [$block findITerm $escaped[string range $pin_name $slash end]]
  if {$iterm eq "NULL"} {
    fail "no database pin for $pin_name"
  }
  return $iterm
}

# Electrical leftovers
# repair_design left two such nets of run 014 as they were. A driver that
# still breaks a slew or capacitance limit on the extracted wires gets an
# sg13g2_buf_8 beside it, which takes the whole wire. The buffers are named
# PREFIX_N.
proc buffer_electrical_drivers {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  tee -quiet -variable checks "report_check_types -max_slew -max_capacitance -violators"
  set drivers [dict create]
  foreach line [split $checks \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set iterm [db_iterm $pin_name]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [$net getName] [lrange [$other getAvgXY] 1 2]
      }
    }
  }
  set count 0
  dict for {name xy} $drivers {
    lassign $xy x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [timing_net $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    puts "driver buffer ${prefix}_$count on $name"
    incr count
  }
}

set run_times {}
set stage_start [clock seconds]

# Parasitics
# flow/lib/extract.tcl has extracted them from the same database, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_${round}_$corner.spef
}
# The SDC picks the port budgets' reference register from the clock arrivals
# when it is read, so it is read after the parasitics, as sign-off reads it.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Netlist snapshot
# Every net whose pins change or move is rerouted.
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
set pins_before [net_pins]

# Clock fanout
# Where the tree's sinks lie close together, the builder leaves out the
# middle levels of its tree, and clkbuf_0_clk_axi_regs drove the 32 leaf
# buffers of clk_axi itself, against Liberty's fanout limit of 8. Each such
# driver gets buffers of its own type between it and its loads, one for each
# 8 loads, taken in order along x.
remove_fillers
global_route -start_incremental
set split_drivers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0.0
    set y 0.0
    set pins {}
    foreach member $members {
      lassign $member pin_x pin_y iterm
      set x [expr {$x + $pin_x / double($dbu) / [llength $members]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $members]}]
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins -location [list $x $y] \
      -buffer_name [$inst getName]_split_$group -net_name [$net getName]_split_$group
  }
  puts "split [$inst getName]: [llength $loads] loads over $groups buffers"
  incr split_drivers
}

# Clock sinks on long wires
# Legalization after the tree can put a register on the far side of a macro
# from its clock buffer. In run 016 first_read_address[7] hung on a level-7
# net 230 um round u_align_first, with 231 ps of slew at the slow corner
# (186 ps at the typical one, against 150), while every other clock pin but
# two stayed under 83 ps. Each clock pin over 100 ps gets a buffer beside it.
set clock_pin_buffers 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [expr {1000 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 100.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] - x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_clock_${round}_$clock_pin_buffers -net_name eco_clock_net_${round}_$clock_pin_buffers
  puts [format "clock pin buffer on %s, %.0f ps" [get_full_name $pin] $slew]
  incr clock_pin_buffers
}

# Repair
# A net that the resizer adds or splits has no parasitics until it is
# routed, since the SPEF cannot be mixed with the router's estimates, so
# its delay reads short. In run 014 the first round's new buffers ended up
# driving long wires (-0.510 ns), and a second round that buffered again
# made it worse (-0.726 ns). The second round therefore resizes cells for
# timing, whose wires the SPEF still describes, and buffers only what still
# breaks a slew or capacitance limit, with buffers of at least sg13g2_buf_4,
# which drive the unseen wire.
if {$round == 1} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {$round == 2} {
  # Slow stages on failing paths
  # Sizing cannot mend a gate that has no larger size and drives a long
  # wire: in run 021 the shrunk revision's second round left -0.068 ns on
  # u_align_buffer.second_read_enable_q, whose path had an sg13g2_nand4_1
  # driving 53 fF over 214 um (0.86 ns at the slow corner). On each endpoint
  # that fails setup on the extracted wires, the worst path's combinational
  # stages slower than 0.5 ns get an sg13g2_buf_4 beside their driver, which
  # then drives the whole wire, as the driver buffers below do.
  set slow_stages [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    set previous {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne {} && [get_property $pin direction] eq "output"} {
        set delay [expr {$arrival - $previous}]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $delay > 0.5 && ![[[$iterm getInst] getMaster] isSequential] && [$iterm getNet] ne "NULL"} {
          dict set slow_stages [[$iterm getNet] getName] [list [lrange [$iterm getAvgXY] 1 2] [get_full_name $pin] $delay]
        }
      }
      set previous $arrival
    }
  }
  set count 0
  dict for {name stage} $slow_stages {
    lassign $stage xy pin_name delay
    lassign $xy x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [timing_net $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_stage_$count -net_name eco_stage_net_$count
    puts [format "stage buffer eco_stage_%d after %s, %.3f ns" $count $pin_name $delay]
    incr count
  }

  # The resizer takes delay cells for buffers too: with the two small
  # buffers barred, round 2 of run 026 split the shrunk revision's reset
  # fan-out with an sg13g2_dlygate4sd3_1, which then drove 0.255 pF of
  # routed wire in 2.16 ns and left recovery at -1.080 ns. The delay cells
  # are barred here as well, and freed again for hold repair.
  set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_dont_use $weak_buffers
  repair_design
  unset_dont_use $weak_buffers
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

  # Port nets
  # The south pins sit at the end of a 190 um gap without rows, so the first
  # cell on a port net stands that far up a Metal2 wire. Round 1's hold
  # repair put a delay cell there on scan_in[5], whose small input gate broke
  # the antenna ratio (420 against 200), and no diode mended it. A port net
  # that drives a delay cell over 100 um from its pin gets a port buffer in
  # front of it, whose larger gate that wire allows, as at every other port.
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set pin_box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {[string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]] && $distance > 100.0} {
        insert_buffer -buffer_cell $port_buffer -net [timing_net [$net getName]] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name input_[string map {[ _ ] _} [$term getName]]_eco -net_name [string map {[ _ ] _} [$term getName]]_eco
        puts "port buffer on [$term getName]"
        break
      }
    }
  }

  buffer_electrical_drivers eco_drive
}

# Round 3 repairs hold, which round 2's driver buffers took from their
# paths: the one on u_store_l1_even's A_DIN[27] left its SRAM hold at -0.047
# ns in run 015's first pass. Round 2's reroute can break a limit anew: in
# run 022 the shrunk revision's u_store_l3_even read 596 ps of slew on
# A_DIN[24] against 595 and 67.6 fF on A_DOUT[10] against 64 after it, so
# round 3 first buffers the drivers of what breaks a limit.
if {$round == 3} {
  buffer_electrical_drivers eco_drive_3
}

# Round 4 repairs hold alone, on round 3's routed and extracted layout. A
# driver buffer of round 3 has no parasitics on its new net until it is
# routed, so round 3's hold repair cannot judge its path: in run 033 the
# buffer on u_pulse_store.u_store_l3_even.write_data[4] sped the data into
# u_store_l3_odd's A_DIN[4] and left its SRAM hold at -0.139 ns at the slow
# corner, while round 3 read +0.055 ns.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
report_timing eco_${round}_repair
# A buffer that this round put at a macro pin takes the pin onto a new net,
# which gets a diode of its own (routing.tcl)
set macro_diodes [macro_diodes eco_$round]
legalize
check_legal eco_$round
set pins_after [net_pins]
set changed 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "nets to reroute: $changed"
tee -variable route_log "global_route -end_incremental -verbose -congestion_report_file $reports_dir/eco_${round}_congestion.rpt"
set overflow [route_overflow $route_log]
if {$overflow != 0} {
  fail "global route overflow of $overflow after the ECO, see $reports_dir/eco_${round}_congestion.rpt"
}
mark repair

# Routing
filler_placement $fill_cells
global_connect
tee -variable detail_log "detailed_route -output_drc $reports_dir/eco_${round}_drc.rpt -verbose 1"
set violations [router_violations $detail_log]
set antennas [antenna_violations eco_$round]
mark detailed_route
if {$antennas > 0} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 30
  check_legal eco_${round}_antennas
  filler_placement $fill_cells
  global_connect
  tee -variable detail_log "detailed_route -output_drc $reports_dir/eco_${round}_drc.rpt -verbose 1"
  set violations [router_violations $detail_log]
  set antennas [antenna_violations eco_$round]
  mark antenna_round
}

# Database and final views
# They are written before any extraction, which rewrites the router's patches.
global_connect
check_supplies
write_db $out_db
if {$final_views} {
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
  write_sdc $build_dir/6_final.sdc
}


set handle [open $reports_dir/eco_$round.txt w]
puts $handle "split clock drivers    $split_drivers"
puts $handle "clock pin buffers      $clock_pin_buffers"
puts $handle "macro pin diodes       $macro_diodes"
puts $handle "rerouted nets          $changed"
puts $handle "router violations      $violations"
puts $handle "antenna violations     $antennas"
foreach {name seconds} $run_times {
  puts $handle [format "%-22s %d s" $name $seconds]
}
close $handle
puts [string trim [exec cat $reports_dir/eco_$round.txt]]
