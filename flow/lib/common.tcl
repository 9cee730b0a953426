# Session set-up, checks and reports shared by the openroad stages

source flow/lib/design.tcl
source flow/lib/units.tcl
source flow/wagtail/channels.tcl
source flow/lib/spares.tcl
set_thread_count $thread_count
file mkdir $reports_dir

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Views
proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  define_corners {*}$::corner_names
  foreach corner $::corner_names {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# An SDC line that names nothing only warns in openroad, so any warning stops the flow here.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::sdc_func
  }
  tee -variable log "read_sdc $sdc"
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    fail "$sdc: [join $warnings {; }]"
  }
}

proc layer_settings {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  dict for {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  source $::platform_dir/setRC.tcl
}

# check_setup also lists the reset pins and the first stages they feed, which
# set_max_delay bounds instead of a clock, and the scan pins that no chain
# drives yet, and the tied pins of spare cells. Those pass, the last two kinds
# with a count in the report; anything else fails.
proc check_constraints {stage} {
  tee -quiet -variable log "check_setup -verbose"
  set loose {}
  set unstitched 0
  set spares 0
  set kind ""
  foreach line [split $log \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[unstitched $kind $name]} {
      incr unstitched
    } elseif {[string match spare_* $name]} {
      incr spares
    } elseif {![bounded $kind $name]} {
      lappend loose "$kind: $name"
    }
  }
  set handle [open $::reports_dir/${stage}_check_setup.txt w]
  puts $handle $log
  puts $handle "$unstitched scan pins have no driver until the chains are stitched."
  puts $handle "$spares pins are on spare cells, whose inputs are tied."
  puts $handle "[llength $loose] items are neither bounded nor unstitched scan pins."
  close $handle
  puts "check_setup: $unstitched unstitched scan pins, $spares spare pins, [llength $loose] unconstrained items"
  if {[llength $loose]} {
    fail "check_setup: [llength $loose] unconstrained, first [join [lrange $loose 0 9] {; }]"
  }
}

proc unstitched {kind name} {
  if {![string match "unconstrained endpoint*" $kind] || ![regexp {/(SCD|SCE)$} $name]} {
    return 0
  }
  set pin [get_pins -quiet [literal $name]]
  if {$pin eq "" || ![string match $::scan_cell_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
    return 0
  }
  return [expr {[$pin net] eq "NULL"}]
}

# Names from reports hold bus brackets, which get_pins and get_ports read as patterns.
proc literal {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc bounded {kind name} {
  switch -glob -- $kind {
    "*missing set_input_delay" {
      set ends [find_timing_paths -from [get_ports [literal $name]] -path_delay max]
    }
    "unconstrained endpoint*" {
      set end [get_pins -quiet [literal $name]]
      if {$end eq ""} {
        set end [get_ports -quiet [literal $name]]
      }
      if {$end eq ""} {
        return 0
      }
      set ends [find_timing_paths -to $end -path_delay max]
    }
    default {
      return 0
    }
  }
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {![$end is_path_delay]} {
      return 0
    }
  }
  return 1
}

# Placement
proc check_legal {stage} {
  if {[catch {check_placement -verbose -report_file_name $::reports_dir/${stage}_check_placement.txt} message]} {
    fail "check_placement: $message"
  }
}

# Macros
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_box {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [block_instances] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  fail "no macro matches $pattern"
}

proc check_macros {} {
  set problems [macro_problems]
  if {[llength $problems]} {
    fail "macros: [join $problems {; }]"
  }
}

proc macro_problems {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set problems {}
  set macros [block_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[$first getName] overlaps [$second getName]"
      }
    }
  }
  return $problems
}

# The shrunk revision moves the north edge down by this much: one eighth of
# the placeable area over the core's width, rounded up to whole steps of the
# row and track grids (3.78 um), so that the neighbour gets at least its
# eighth and the outline stays on both grids. All figures in database units.
proc shrink_step {width height macro_area step} {
  set free [expr {double($width) * $height - $macro_area}]
  return [expr {int(ceil($free * $::shrink_share / $width / $step - 1e-9)) * $step}]
}

# The same, in um, from a database with its rows and macros
proc shrink_depth {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macro_area 0.0
  foreach inst [block_instances] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set track [expr {round($::track_pitch_y * $dbu)}]
  set a $row
  set b $track
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set step [expr {$row / $a * $track}]
  return [expr {[shrink_step [$core dx] [$core dy] $macro_area $step] / double($dbu)}]
}

# Supplies
proc check_supplies {{floorplanning 0}} {
  set options [expr {$floorplanning ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      fail "check_power_grid $net: $message"
    }
  }
}

# Reports
proc report_stage {stage} {
  set file $::reports_dir/${stage}.txt
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set handle [open $file w]
  puts $handle "stage        $stage"
  puts $handle [format "cells        %d" $cells]
  puts $handle [format "cell_area    %.1f um2" $cell_area]
  puts $handle [format "macro_area   %.1f um2" $macro_area]
  puts $handle [format "core_area    %.1f um2" $core_area]
  puts $handle [format "utilization  %.1f %% of the core less macros" $utilization]
  close $handle
  report_cell_usage -file $::reports_dir/${stage}_cell_usage.txt
  puts [string trim [exec cat $file]]
}

# The router's congestion table, from the log of global_route -verbose
proc report_overflow {stage log} {
  set table {}
  set total ""
  foreach line [split $log \n] {
    if {[regexp {^(Metal\d|TopMetal\d|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+\s*$} $line -> layer]} {
      set table [lrange [lappend table $line] end-7 end]
      if {$layer eq "Total"} {
        set total $line
      }
    }
  }
  if {![regexp {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $total -> resource demand usage horizontal vertical overflow]} {
    fail "global_route printed no congestion total"
  }
  set handle [open $::reports_dir/${stage}_overflow.txt w]
  puts $handle [join $table \n]
  close $handle
  puts "overflow: total $overflow, worst gcell $horizontal horizontal and $vertical vertical, usage $usage %"
}

proc report_timing {stage} {
  set file $::reports_dir/${stage}_timing.txt
  file delete $file
  foreach command {
    "report_worst_slack -max"
    "report_tns -max"
    "report_worst_slack -min"
    "report_tns -min"
    "report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 3"
    "report_checks -path_delay min -corner slow -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 3"
    "report_checks -path_delay min -corner fast -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 3"
    "report_check_types -max_slew -max_capacitance -max_fanout -violators"
  } {
    tee -quiet -append -file $file $command
  }
  foreach side {max min} {
    puts [format "%s: worst slack %.3f ns, total negative slack %.3f ns" [dict get {max setup min hold} $side] \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
}
