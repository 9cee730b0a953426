# Scan stage: eight chains stitched by placement on the placed design

source flow/lib/common.tcl

# The scan stage shares the machine with other runs, so it stays at 4 threads.
set_thread_count [expr {min($thread_count, 4)}]

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
read_views
read_db $db_file
read_constraints
layer_settings
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_cell sg13g2_dllrq_1
set reset_ports {rst_n rst_axi_n}
set clock_gate_pattern {sg13g2_*lgcp_*}
set isolation_buffer sg13g2_buf_1
set scan_out_gate sg13g2_and2_1
set isolation_distance 100.0

# Net tracing
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list inst $term]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list port $term]
    }
  }
  return {}
}

proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [[lindex $cell 0] is_buffer]}]
}

# Follows a net back through buffers to a port or the first other cell.
proc net_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    lassign $driver kind term
    if {$kind eq "port"} {
      return [list port [$term getName]]
    }
    set inst [$term getInst]
    if {![is_buffer $inst]} {
      return [list cell [$inst getName] [[$inst getMaster] getName]]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

# A branch is the clock port or the clock gate that clocks the register.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has no clock"
  }
  set source [net_source $net]
  lassign $source kind name master
  if {$kind eq "port" && $name eq "clk"} {
    return clk
  }
  if {$kind eq "cell" && [string match $::clock_gate_pattern $master]} {
    return $name
  }
  fail "the clock of [$inst getName] comes from '$source', neither the clk port nor a clock gate"
}

proc distance {first second} {
  lassign [center $first] x0 y0
  lassign [center $second] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position along a Hilbert curve over a 2^order square grid
proc hilbert_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# New cells
# A new cell starts on the row nearest to the point asked for, and
# detailed_placement settles it on a free site.
proc row_point {x y} {
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set near_x [expr {max([$box xMin], min($x, [$box xMax] - 10 * $::dbu))}]
    set distance [expr {abs($near_x - $x) + abs([$box yMin] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $near_x [$box yMin]]
    }
  }
  return $best
}

proc add_cell {master_name name point} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    fail "could not create $name"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "could not create net $name"
  }
  return $net
}

set scan_nets 0
proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [add_net scan_net[incr ::scan_nets]]
    $term connect $net
  }
  return $net
}

proc port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers
# Every register must be a scan flop with its scan pins still open.
set flops {}
foreach inst [get_cells [all_registers -cells]] {
  set master [get_property $inst ref_name]
  if {[string match $clock_gate_pattern $master]} {
    continue
  }
  set inst [sta::sta_to_db_inst $inst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  # Spare flops stay out of the chains (doc/plan.rst, Spare cells and metal-only changes).
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {$master eq $lockup_cell && [string match scan_lockup* [$inst getName]]} {
    fail "$db_file is stitched already, it holds [$inst getName]"
  }
  if {![string match $scan_cell_pattern $master]} {
    fail "register [$inst getName] is a $master, not a scan flop"
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      fail "[$inst getName]/$pin is already connected"
    }
  }
  lappend flops $inst
}
if {![llength $flops]} {
  fail "no scan flops in $db_file"
}
puts "[llength $flops] scan flops"

# Clock branches
set branch_of [dict create]
set branch_flops [dict create]
foreach flop $flops {
  set branch [clock_branch $flop]
  dict set branch_of $flop $branch
  dict lappend branch_flops $branch $flop
}
set branches [lsort [dict keys $branch_flops]]
if {"clk" in $branches} {
  set branches [linsert [lsearch -all -inline -not -exact $branches clk] 0 clk]
}
dict for {branch members} $branch_flops {
  puts "branch $branch: [llength $members] flops"
}

# Reset synchronizers
# Each first stage is followed directly by its second stage, so a first stage
# never ends a chain and its output feeds nothing but the next flop.
set second_of [dict create]
set second_stages {}
foreach flop $flops {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [net_source $net] kind name
  if {$kind ne "port" || $name ni $reset_ports} {
    continue
  }
  set loads [net_loads [output_net $flop Q]]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || [lsearch -exact $flops [[lindex $loads 0] getInst]] < 0} {
    fail "synchronizer first stage [$flop getName] does not feed exactly one flop's D"
  }
  set second [[lindex $loads 0] getInst]
  if {[dict get $branch_of $second] ne [dict get $branch_of $flop]} {
    fail "synchronizer stages [$flop getName] and [$second getName] sit on different clock branches"
  }
  dict set second_of $flop $second
  lappend second_stages $second
}
if {[dict size $second_of] != [llength $reset_ports]} {
  fail "found [dict size $second_of] reset synchronizers, expected [llength $reset_ports]"
}

# Order by placement
# Each branch is walked along a Hilbert curve over the core, and the branches
# follow each other, so that only a branch boundary that falls inside a chain
# needs a lockup latch.
set core [$block getCoreArea]
set order 10
set span [expr {max([$core dx], [$core dy])}]
set order_list {}
foreach branch $branches {
  set keyed {}
  foreach flop [dict get $branch_flops $branch] {
    if {$flop in $second_stages} {
      continue
    }
    lassign [center $flop] x y
    set grid_x [expr {min((1 << $order) - 1, int(double($x - [$core xMin]) / $span * (1 << $order)))}]
    set grid_y [expr {min((1 << $order) - 1, int(double($y - [$core yMin]) / $span * (1 << $order)))}]
    lappend keyed [list [hilbert_index [expr {max(0, $grid_x)}] [expr {max(0, $grid_y)}] $order] $flop]
  }
  foreach entry [lsort -integer -index 0 $keyed] {
    set flop [lindex $entry 1]
    lappend order_list $flop
    if {[dict exists $second_of $flop]} {
      lappend order_list [dict get $second_of $flop]
    }
  }
}
if {[llength $order_list] != [llength $flops]} {
  fail "ordered [llength $order_list] of [llength $flops] flops"
}

# Balanced split
set total [llength $order_list]
set cuts [list 0]
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {int(round(double($chain) * $total / $chain_count))}]
  if {[dict exists $second_of [lindex $order_list [expr {$cut - 1}]]]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $total

# Scan enable
# Every scan flop's SCE joins the scan_en port buffer's net. repair_design
# below builds its buffer tree to the kit's fanout limit.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [net_loads $enable_net]
if {[llength $enable_loads] == 1 && [is_buffer [[lindex $enable_loads 0] getInst]]} {
  set enable_net [output_net [[lindex $enable_loads 0] getInst] X]
}
foreach flop $flops {
  [$flop findITerm SCE] connect $enable_net
}

# Stitching
set tie_high_cell [lindex $tie_high 0]
set tie_high_pin [lindex $tie_high 1]
set chain_lines {}
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order_list [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  if {![llength $members]} {
    fail "chain $chain is empty"
  }

  # Input port and its buffer
  set in_port "scan_in\[$chain\]"
  set in_term [$block findBTerm $in_port]
  if {$in_term eq "NULL"} {
    fail "no port $in_port"
  }
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [add_net $in_port]
    $in_term connect $in_net
  }
  if {[llength [$in_net getITerms]]} {
    fail "$in_port already drives [llength [$in_net getITerms]] pins"
  }
  set buffer [add_cell $port_buffer scan_in${chain}_buffer [port_point $in_port]]
  [$buffer findITerm A] connect $in_net
  set previous_net [add_net scan_in${chain}_buffered]
  [$buffer findITerm X] connect $previous_net

  set lines {}
  set lockups 0
  set hops 0
  set previous ""
  set position 0
  foreach flop $members {
    set branch [dict get $branch_of $flop]
    if {$previous ne "" && $branch ne [dict get $branch_of $previous]} {
      # Lockup latch, open while the launching flop's clock is low
      set name scan_lockup${chain}_$lockups
      set point [row_point {*}[center $previous]]
      set latch [add_cell $lockup_cell $name $point]
      set tie [add_cell $tie_high_cell ${name}_tie $point]
      set tie_net [add_net ${name}_reset_b]
      [$tie findITerm $tie_high_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set previous_net [output_net $latch Q]
      lappend lines "lockup $name [[[$previous findITerm CLK] getNet] getName]"
      incr lockups
    }

    # A long hop gets its own buffer beside the launching cell, so that its
    # wire does not load a functional net. A synchronizer's first stage gets
    # none, so that it feeds its second stage and nothing else.
    set driver [lindex [net_driver $previous_net] 1]
    if {$previous ne "" && ![dict exists $second_of $previous] && [distance [$driver getInst] $flop] > $isolation_distance} {
      set buffer [add_cell $isolation_buffer scan_hop${chain}_$hops [row_point {*}[center [$driver getInst]]]]
      [$buffer findITerm A] connect $previous_net
      set previous_net [add_net scan_hop${chain}_${hops}_out]
      [$buffer findITerm X] connect $previous_net
      incr hops
    }
    [$flop findITerm SCD] connect $previous_net
    lappend lines "flop $position [$flop getName] $branch"
    set previous_net [output_net $flop Q]
    set previous $flop
    incr position
  }
  if {[dict exists $second_of $previous]} {
    fail "chain $chain ends on synchronizer first stage [$previous getName]"
  }

  # Output port, its tie taken off
  set out_port "scan_out\[$chain\]"
  set out_term [$block findBTerm $out_port]
  if {$out_term eq "NULL"} {
    fail "no port $out_port"
  }
  set out_net [$out_term getNet]
  if {$out_net eq "NULL"} {
    set out_net [add_net scan_out${chain}]
    $out_term connect $out_net
  }
  set driver [net_driver $out_net]
  if {$driver ne ""} {
    lassign $driver kind term
    set tie [$term getInst]
    if {$kind ne "inst" || [[$tie getMaster] getName] ne [lindex $tie_low 0]} {
      fail "$out_port is driven by something other than a tie cell"
    }
    $term disconnect
    odb::dbInst_destroy $tie
  }
  if {[llength [$out_net getITerms]]} {
    fail "$out_port has other pins on its net"
  }

  # The chain's last flop may hold no reset, so scan_out is gated by scan_en
  # and stays low in functional mode, as the RTL's tie had it.
  set gate [add_cell $scan_out_gate scan_out${chain}_gate [port_point $out_port]]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $enable_net
  set gated_net [add_net scan_out${chain}_gated]
  [$gate findITerm X] connect $gated_net
  set buffer [add_cell $port_buffer scan_out${chain}_buffer [port_point $out_port]]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $out_net

  lappend chain_lines "chain $chain $in_port $out_port length [llength $members] lockups $lockups buffers $hops"
  lappend chain_lines {*}[lmap line $lines { string cat "  " $line }]
  incr lockup_total $lockups
  puts "chain $chain: [llength $members] flops, $lockups lockup latches, $hops hop buffers"
}
global_connect

# Repair and legalization
# The SDC holds scan_en at 0, which hides its net from repair_design, so the
# case is lifted while the enable's tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
legalize
estimate_parasitics -placement

# Checks
check_legal scan
check_macros
check_supplies
check_constraints scan
report_stage scan
report_timing scan

# Chain description
set handle [open $reports_dir/scan_chains.txt w]
puts $handle "# Scan chains of $design_top, written by flow/lib/scan.tcl from $db_file"
puts $handle "chains $chain_count flops $total lockups $lockup_total"
puts $handle "synchronizers [join [lmap {first second} $second_of { string cat [$first getName] " " [$second getName] }] { ; }]"
puts $handle [join $chain_lines \n]
close $handle
puts "scan: $chain_count chains of [llength $flops] flops, $lockup_total lockup latches"

write_db $build_dir/3_scan.odb
