# Clock tree stage: tree, gate and SRAM latencies, port budgets and repair after the tree

source flow/lib/common.tcl
source $design_dir/clock.tcl
source /opt/signoff/sdc.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/3_scan.odb"}]
read_views
read_db $in_db
set block [ord::get_db_block]

# Tree helpers
proc is_tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads below a clock net through buffers and inverters: registers, macros and gates.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell [$inst getMaster]]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend sinks {*}[tree_sinks $below]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_gate {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq $::gate_cell}]
}

proc registers_below {net} {
  set found {}
  foreach iterm [tree_sinks $net] {
    if {![is_gate $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising-edge arrival of clk in ns, midway between early and late, as signoff's sdc.tcl measures it
proc arrival {pin corner} {
  set time [clk_arrival $pin $corner]
  if {$time eq ""} {
    fail "no clk arrival at [get_full_name $pin] at the $corner corner"
  }
  return $time
}

proc clk_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} {
    return ""
  }
  return [expr {[dict get $found clk $corner] * 1e9}]
}

proc mean_arrival {iterms corner} {
  if {![llength $iterms]} {
    fail "no clock sinks to measure"
  }
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival [sta_pin $iterm] $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc refresh_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Clock nets from a pin up to the port, each with its driver's output pin and input
proc upstream {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    lappend chain [list $net [sta_pin $driver] $input]
    if {![is_tree_cell [$inst getMaster]]} {
      break
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $chain
}

# A buffer next to a clock pin at the end of a long wire, which keeps the pin's slew down
proc local_driver {iterm buffer_name} {
  set box [$iterm getBBox]
  set dbu [expr {double([$::block getDbUnitsPerMicron])}]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell $::cts_leaf_buffer -load_pins [get_pins [literal $pin]] -location $location -buffer_name $buffer_name
}

# Moves a gate up the tree while its registers are late, then pads its clock
# pin while they are early.
proc balance_gate {name target} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "clock gate $name is missing"
  }
  set clock_pin [$inst findITerm CLK]
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  set offset [expr {[mean_arrival $registers slow] - $target}]
  set start $offset
  set moves 0
  set moving $clock_pin
  while {$offset > $::gate_tolerance_ns && $moves < 3} {
    set chain [upstream $moving]
    set here [arrival [lindex $chain 0 1] slow]
    set best ""
    set best_offset $offset
    foreach link [lrange $chain 1 end] {
      lassign $link net driver
      set predicted [expr {$offset - ($here - [arrival $driver slow])}]
      if {abs($predicted) < abs($best_offset)} {
        set best $net
        set best_offset $predicted
      }
    }
    if {$best eq ""} {
      break
    }
    $moving disconnect
    $moving connect $best
    # After the first move the gate keeps a driver of its own, and any further move takes that driver up the tree.
    if {$moving eq $clock_pin} {
      estimate_parasitics -placement
      local_driver $clock_pin [string map {. _} $name]_driver
      set moving [lindex [upstream $clock_pin] 0 2]
    }
    refresh_timing
    set offset [expr {[mean_arrival $registers slow] - $target}]
    incr moves
  }
  set pads 0
  set location [lmap value [$inst getLocation] { expr {$value / double([$::block getDbUnitsPerMicron])} }]
  while {$offset < -$::gate_tolerance_ns && $pads < $::gate_pad_limit} {
    insert_buffer -buffer_cell $::gate_pad_buffer -load_pins [get_pins [literal $name]/CLK] \
      -location $location -buffer_name [string map {. _} $name]_pad_$pads
    refresh_timing
    set offset [expr {[mean_arrival $registers slow] - $target}]
    incr pads
  }
  set line [format "%-52s %5d registers  offset %+.3f -> %+.3f ns  moved %d  pads %d" $name [llength $registers] $start $offset $moves $pads]
  if {abs($offset) > $::gate_tolerance_ns} {
    append line "  OUT OF TOLERANCE"
  }
  return $line
}

# Each SRAM clock pin against its earliest capture register
proc sram_leads {} {
  set lines {}
  foreach inst [block_instances] {
    foreach clock_name $::sram_clock_pins data_name $::sram_data_pins {
      set clock_pin [$inst findITerm $clock_name]
      if {$clock_pin eq "NULL"} {
        continue
      }
      set captures {}
      foreach iterm [$inst getITerms] {
        if {[string match "$data_name*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend captures {*}[capture_clock_pins [$iterm getNet]]
        }
      }
      foreach corner $::corner_names {
        set own [arrival [sta_pin $clock_pin] $corner]
        if {![llength $captures]} {
          lappend lines [format "%-48s %s %-5s %.3f ns, no capture register found" [$inst getName] $clock_name $corner $own]
          continue
        }
        set earliest [tcl::mathfunc::min {*}[lmap pin [lsort -unique $captures] { arrival $pin $corner }]]
        lappend lines [format "%-48s %s %-5s %.3f ns, capture bank from %.3f ns, lead %+.3f ns" [$inst getName] $clock_name $corner $own $earliest [expr {$earliest - $own}]]
      }
    }
  }
  return $lines
}

# Clock pins of the registers that a read data net reaches through buffers
proc capture_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_tree_cell $master]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend found {*}[capture_clock_pins $below]
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        lappend found [sta_pin $clock_pin]
      }
    }
  }
  return $found
}

proc latency_lines {stage} {
  set lines {}
  set root [[$::block findBTerm clk] getNet]
  set sinks [tree_sinks $root]
  foreach gate $::clock_gates {
    set inst [$::block findInst $gate]
    lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
  }
  set registers {}
  set macros {}
  foreach iterm $sinks {
    if {[is_gate $iterm]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      lappend registers $iterm
    }
  }
  foreach corner $::corner_names {
    foreach {kind group} [list registers $registers macros $macros] {
      set values {}
      foreach iterm $group {
        set time [clk_arrival [sta_pin $iterm] $corner]
        if {$time ne ""} {
          lappend values $time
        }
      }
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%-5s %-6s %-9s %5d pins  min %.3f  mean %.3f  max %.3f  spread %.3f ns" $stage $corner $kind \
        [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
  return $lines
}

# Tree
# Only clk is defined while the tree is built and balanced. With the SDC's
# generated clk_axi loaded beside two corners, OpenSTA mixes the corners in
# its latency, while clk traced through the divider's gate measures each
# corner alike.
create_clock -name clk -period $clock_period_ns [get_ports clk]
layer_settings
set_dont_use $dont_use_cells
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_buffer $cts_leaf_buffer -distance_between_buffers $cts_buffer_distance -repair_clock_nets
set_propagated_clock [all_clocks]

# Delay chains
set chains {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend chains [$inst getName]
  }
}
puts "removing [llength $chains] delay buffers of the tree builder"
if {[llength $chains]} {
  remove_buffers {*}[get_cells $chains]
}
refresh_timing

# Gate balance
set report_lines [latency_lines tree]
set main_registers [registers_below [[$block findBTerm clk] getNet]]
set target [mean_arrival $main_registers slow]
lappend report_lines [format "ungated registers: %d, mean arrival %.3f ns at the slow corner" [llength $main_registers] $target]
foreach gate $clock_gates {
  lappend report_lines [balance_gate $gate $target]
}

# SRAM clock drivers
# The macro branch reaches the SRAM clock pins over long wires, and the
# north macros' pins came to 200 to 255 ps of slew at the typical corner
# against a limit of 150, so each pin gets a driver of its own.
foreach inst [block_instances] {
  foreach clock_name $sram_clock_pins {
    set iterm [$inst findITerm $clock_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      local_driver $iterm [string map {. _} [$inst getName]]_${clock_name}_driver
    }
  }
}
refresh_timing
lappend report_lines {*}[latency_lines gated]
lappend report_lines {*}[sram_leads]

# Legalization of the tree
global_connect
legalize
refresh_timing

# Port budgets
# The SDC's port delays count from the mean clock arrival once the tree is
# built, at the register that it picks when it is read: after the estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Shift hold
# The SDC holds scan_en low, which leaves the chains' Q to SCD paths untimed.
# Freed for one more hold repair, they are timed on the same tree as in shift
# mode, and the buffers land on scan inputs that functional paths never use.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legalization
legalize
optimize_mirroring
estimate_parasitics -placement

# Checks
check_legal cts
check_macros
check_supplies
check_constraints cts
report_stage cts
report_timing cts

# Clock report
# clk_axi is left to flow/check_insertion.tcl, which loads one corner at a time.
lappend report_lines {*}[latency_lines repaired]
set handle [open $reports_dir/cts_clock.txt w]
puts $handle [join $report_lines \n]
close $handle
puts [join $report_lines \n]
tee -quiet -file $reports_dir/cts_skew.txt "report_clock_skew"

write_db $build_dir/4_cts.odb
write_sdc $build_dir/4_cts.sdc
