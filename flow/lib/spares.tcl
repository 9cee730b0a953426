# Spare cells: islands of unused gates and flops for metal-only changes
#
# doc/plan.rst, Spare cells and metal-only changes, gives the mix, the count
# and the rule for the sites. Each island is one set of the cells below, its
# inputs tied low through tie cells of at most eight loads each and its
# outputs left open, but for the diode's pin. Every spare is named spare_<island>_<kind>_<n> and every
# tie net spare_<island>_tie<n>, so that a [frozen] except list can name them
# all with "spare_*". Islands are placed after global placement and fixed;
# the gates and ties are dont_touch, so that repair and resizing leave them
# alone. The flops are not dont_touch, since the clock tree builder stops on
# a dont_touch flop, but nothing reaches them: their pins are tied and their
# output is open.

# Mix of one island: master, count and a short kind for the names.
set ::spare_mix {
  {sg13g2_inv_1    2 inv}
  {sg13g2_nand2_1  2 nand2}
  {sg13g2_nor2_1   2 nor2}
  {sg13g2_a21oi_1  1 aoi21}
  {sg13g2_o21ai_1  1 oai21}
  {sg13g2_nand4_1  1 nand4}
  {sg13g2_nor4_1   1 nor4}
  {sg13g2_xor2_1   1 xor2}
  {sg13g2_mux2_1   1 mux2}
  {sg13g2_buf_4    1 buf}
  {sg13g2_dfrbpq_1 1 dff}
  {sg13g2_tiehi    1 high}
  {sg13g2_antennanp 1 diode}
}
# Kinds whose inputs stay open: the diode is joined to a long net by a later
# change, and the tie-high gives that change a constant 1.
set ::spare_open_kinds {diode}
set ::spare_tie {sg13g2_tielo L_LO}
set ::spare_tie_loads 8
# An island's cells fill rows up to this width (um) before starting the next row.
set ::spare_row_width 34.0

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "spares: no master $name"
  }
  return $master
}

# Signal inputs of a master, in its pin order
proc spare_inputs {master} {
  set pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      lappend pins [$term getName]
    }
  }
  return $pins
}

# One island's cells in placing order: ties first, each followed by the cells
# whose inputs it drives.
proc spare_island_plan {} {
  set cells {}
  foreach entry $::spare_mix {
    lassign $entry master count kind
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $master ${kind}_$n]
    }
  }
  return $cells
}

proc spare_island_area {} {
  set area 0.0
  set pins 0
  foreach cell [spare_island_plan] {
    set master [spare_master [lindex $cell 0]]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[lindex [split [lindex $cell 1] _] 0] ni $::spare_open_kinds} {
      incr pins [llength [spare_inputs $master]]
    }
  }
  set ties [expr {($pins + $::spare_tie_loads - 1) / $::spare_tie_loads}]
  set tie [spare_master [lindex $::spare_tie 0]]
  set area [expr {$area + $ties * [$tie getWidth] * [$tie getHeight]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / double($dbu) / $dbu}]
}

# Rows by their lower edge
proc spare_row_at {y} {
  set best ""
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Creates island number INDEX with its lower left corner near X Y (database
# units), on rows and sites, and returns its instances.
proc spare_island_add {index x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tag [format "spare_%02d" $index]
  set row [spare_row_at $y]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set x0 [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site_width) * $site_width}]
  set y0 [[$row getBBox] yMin]
  set limit [expr {round($::spare_row_width * $dbu)}]
  set tie_master [spare_master [lindex $::spare_tie 0]]
  set tie_pin [lindex $::spare_tie 1]

  # Cells with their input pins
  set order {}
  set tie_count 0
  set load_count $::spare_tie_loads
  set tie_net ""
  set instances {}
  foreach cell [spare_island_plan] {
    lassign $cell master_name kind
    set master [spare_master $master_name]
    set inputs [spare_inputs $master]
    if {[lindex [split $kind _] 0] in $::spare_open_kinds} {
      set inputs {}
    }
    set inst [odb::dbInst_create $block $master ${tag}_$kind]
    if {$inst eq "NULL"} {
      fail "spares: cannot create ${tag}_$kind"
    }
    foreach pin $inputs {
      if {$load_count >= $::spare_tie_loads} {
        set tie [odb::dbInst_create $block $tie_master ${tag}_tie_$tie_count]
        set tie_net [odb::dbNet_create $block ${tag}_low_$tie_count]
        [$tie findITerm $tie_pin] connect $tie_net
        lappend order $tie
        lappend instances $tie
        incr tie_count
        set load_count 0
      }
      [$inst findITerm $pin] connect $tie_net
      incr load_count
    }
    lappend order $inst
    lappend instances $inst
  }

  # Places: left to right along the row, then the next row up
  set cx $x0
  set cy $y0
  foreach inst $order {
    set width [[$inst getMaster] getWidth]
    if {$cx + $width - $x0 > $limit} {
      set cx $x0
      set cy [expr {$cy + $row_height}]
    }
    $inst setOrient [[spare_row_at $cy] getOrient]
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    set cx [expr {$cx + $width}]
  }
  return $instances
}

# Every spare instance of the block
proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Supplies, then dont_touch on every spare gate and tie and on the tie nets.
# global_connect passes over dont_touch cells, so it runs first.
proc spare_protect {} {
  global_connect
  foreach inst [spare_instances] {
    if {![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Sites
#
# The core is cut into bins of spare_bin um. A bin can take an island when it
# lies clear of every macro by spare_macro_clearance and out of the register
# channels under the macros' pin edges, when its cells fill at least spare_min_density of it after
# global placement, and when no cell of a path that is among the worst at the
# placement estimate lies within spare_path_clearance of the island.
# One island goes into the densest such bin of each block of 2 x 2 bins,
# which gives a pitch of two bins over the standard-cell area. Each unit
# of spare_dense_units that leads no chosen bin then gets one island more,
# in the bin without an island that holds most of its cells. Where that is
# over the revision's count, the pitch islands in the sparsest bins are left
# out, and where it is under, the rest go to the densest bins left.
set ::spare_bin 130.0
set ::spare_macro_clearance 10.0
set ::spare_min_density 0.35
set ::spare_path_clearance 20.0
set ::spare_worst_endpoints 100
set ::spare_dense_units {correlator lag_estimator interpolator combiner_out axi_regs stream_in}

# Cells of the worst setup paths at the placement estimate, as centre points
# in database units
proc spare_critical_points {} {
  set points {}
  set seen [dict create]
  set block [ord::get_db_block]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::spare_worst_endpoints -endpoint_path_count 1 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} {
        continue
      }
      if {[dict exists $seen [$db_inst getName]] || [[$db_inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$db_inst getName] 1
      set box [$db_inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc spare_sites {count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bin [expr {round($::spare_bin * $dbu)}]
  set nx [expr {([$core dx] + $bin - 1) / $bin}]
  set ny [expr {([$core dy] + $bin - 1) / $bin}]
  set x0 [$core xMin]
  set y0 [$core yMin]

  # Cell area and units by bin
  set units [cell_units]
  set area [dict create]
  set unit_area [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set i [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $bin}]
    set j [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $bin}]
    set a [expr {double([$box getDX]) * [$box getDY]}]
    if {![dict exists $area "$i $j"]} {
      dict set area "$i $j" 0.0
    }
    dict set area "$i $j" [expr {[dict get $area "$i $j"] + $a}]
    set unit [dict get $units [$inst getName]]
    if {$unit in $::spare_dense_units} {
      if {![dict exists $unit_area "$unit $i $j"]} {
        dict set unit_area "$unit $i $j" 0.0
      }
      dict set unit_area "$unit $i $j" [expr {[dict get $unit_area "$unit $i $j"] + $a}]
    }
  }

  # Island size
  set island_width [expr {round($::spare_row_width * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set island_height [expr {2 * $row_height}]

  # Keep-outs
  set clearance [expr {round($::spare_macro_clearance * $dbu)}]
  set macros {}
  foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    lappend macros [lmap value [channel_box $inst] { expr {round($value * $dbu)} }]
  }
  set critical [spare_critical_points]
  set path_clearance [expr {round($::spare_path_clearance * $dbu)}]

  # Eligible bins, with the island's corner at the bin's centre
  set eligible [dict create]
  set rejected [dict create macro 0 sparse 0 path 0]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set bx [expr {$x0 + $i * $bin}]
      set by [expr {$y0 + $j * $bin}]
      set density [expr {([dict exists $area "$i $j"] ? [dict get $area "$i $j"] : 0.0) / (double($bin) * $bin)}]
      set ix [expr {$bx + ($bin - $island_width) / 2}]
      set iy [expr {$by + ($bin - $island_height) / 2}]
      set box [list $ix $iy [expr {$ix + $island_width}] [expr {$iy + $island_height}]]
      if {[lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} {
        continue
      }
      set clear 1
      foreach m $macros {
        if {[lindex $box 0] < [lindex $m 2] && [lindex $m 0] < [lindex $box 2] && [lindex $box 1] < [lindex $m 3] && [lindex $m 1] < [lindex $box 3]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        dict incr rejected macro
        continue
      }
      if {$density < $::spare_min_density} {
        dict incr rejected sparse
        continue
      }
      foreach point $critical {
        lassign $point px py
        if {$px > [lindex $box 0] - $path_clearance && $px < [lindex $box 2] + $path_clearance && $py > [lindex $box 1] - $path_clearance && $py < [lindex $box 3] + $path_clearance} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        dict incr rejected path
        continue
      }
      dict set eligible "$i $j" [list $density $ix $iy]
    }
  }
  puts "spares: [dict size $eligible] bins eligible; left out: [dict get $rejected macro] near macros, [dict get $rejected sparse] sparse, [dict get $rejected path] near the worst paths ([llength $critical] cells)"

  # One island in the densest eligible bin of each 2 x 2 block
  set chosen [dict create]
  for {set i 0} {$i < $nx} {incr i 2} {
    for {set j 0} {$j < $ny} {incr j 2} {
      set best ""
      foreach key [list "$i $j" "[expr {$i + 1}] $j" "$i [expr {$j + 1}]" "[expr {$i + 1}] [expr {$j + 1}]"] {
        if {[dict exists $eligible $key] && ($best eq "" || [lindex [dict get $eligible $key] 0] > [lindex [dict get $eligible $best] 0])} {
          set best $key
        }
      }
      if {$best ne ""} {
        dict set chosen $best pitch
      }
    }
  }
  set pitch_count [dict size $chosen]

  # One more for each dense unit that leads in no chosen bin
  foreach unit $::spare_dense_units {
    set covered 0
    foreach key [dict keys $chosen] {
      if {[spare_leading_unit $unit_area $key] eq $unit} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set best ""
    set best_area 0.0
    dict for {key value} $eligible {
      if {[dict exists $chosen $key]} {
        continue
      }
      if {[dict exists $unit_area "$unit $key"] && [dict get $unit_area "$unit $key"] > $best_area} {
        set best $key
        set best_area [dict get $unit_area "$unit $key"]
      }
    }
    if {$best ne ""} {
      dict set chosen $best $unit
    }
  }

  # The densest bins left
  set left [lsort -real -decreasing -index 1 [lmap key [dict keys $eligible] { list $key [lindex [dict get $eligible $key] 0] }]]
  foreach entry $left {
    if {[dict size $chosen] >= $count} {
      break
    }
    set key [lindex $entry 0]
    if {![dict exists $chosen $key]} {
      dict set chosen $key dense
    }
  }

  # Over the count, the pitch islands in the sparsest bins go first
  set dropped 0
  if {[dict size $chosen] > $count} {
    set pitch [lsort -real -increasing -index 1 [lmap key [dict keys $chosen] { if {[dict get $chosen $key] ne "pitch"} continue; list $key [lindex [dict get $eligible $key] 0] }]]
    foreach entry $pitch {
      if {[dict size $chosen] <= $count} {
        break
      }
      dict unset chosen [lindex $entry 0]
      incr dropped
    }
  }
  if {[dict size $chosen] > $count} {
    fail "spares: the dense units alone take [dict size $chosen] islands, over the plan's $count"
  }
  puts "spares: $pitch_count blocks on the pitch, $dropped of them left out for the count, [expr {[dict size $chosen] - $pitch_count + $dropped}] islands in dense bins"

  set sites {}
  foreach key [lsort -dictionary [dict keys $chosen]] {
    lassign [dict get $eligible $key] density ix iy
    lappend sites [list $ix $iy [dict get $chosen $key] $density]
  }
  return $sites
}

# The dense unit with the most cell area in a bin
proc spare_leading_unit {unit_area key} {
  set leader ""
  set most 0.0
  foreach unit $::spare_dense_units {
    if {[dict exists $unit_area "$unit $key"] && [dict get $unit_area "$unit $key"] > $most} {
      set leader $unit
      set most [dict get $unit_area "$unit $key"]
    }
  }
  return $leader
}

# Places the plan's islands after global placement and writes their list.
proc spare_place {count report} {
  set sites [spare_sites $count]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [open $report w]
  puts $handle "# island  x_um  y_um  reason  bin_density"
  set index 0
  foreach site $sites {
    lassign $site ix iy reason density
    spare_island_add $index $ix $iy
    puts $handle [format "spare_%02d %9.2f %9.2f %-14s %.2f" $index [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] $reason $density]
    incr index
  }
  close $handle
  spare_protect
  puts "spares: $index islands, [llength [spare_instances]] cells, [format %.1f [expr {$index * [spare_island_area]}]] um2"
}

# The revision field's tie cells: each bit's pair side by side in one row,
# hi0 lo0 hi1 lo1 ..., at the centre of the cells that read the field, and
# fixed there, so that a metal-only change moves a bit from one cell of its
# pair to the other over a few microns of wire.
proc revision_cells {} {
  set by_key [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_axi_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
      dict set by_key "$bit $side" $inst
    }
  }
  set found {}
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {high low} {
      if {![dict exists $by_key "$bit $side"]} {
        fail "revision field: no tie cell for bit $bit, $side"
      }
      lappend found [dict get $by_key "$bit $side"]
    }
  }
  if {[dict size $by_key] != 16} {
    fail "revision field: [dict size $by_key] tie cells, not 16"
  }
  return $found
}

proc revision_place {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [revision_cells]
  # Centre of the field's loads
  set sx 0.0
  set sy 0.0
  set n 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set box [[$load getInst] getBBox]
          set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
          set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
          incr n
        }
      }
    }
  }
  if {!$n} {
    fail "revision field: no cell reads it"
  }
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row [spare_row_at [expr {round($sy / $n)}]]
  set site_width [[$row getSite] getWidth]
  set rx [[$row getBBox] xMin]
  set x [expr {round($sx / $n) - $width / 2}]
  set x [expr {$rx + (($x - $rx) / $site_width) * $site_width}]
  set y [[$row getBBox] yMin]
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  set handle [open $report a]
  set box [[lindex $cells 0] getBBox]
  puts $handle [format "revision %9.2f %9.2f %-14s %d loads" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] field $n]
  close $handle
  puts "revision field: 16 tie cells fixed at ([format %.2f [expr {[$box xMin] / double($dbu)}]], [format %.2f [expr {[$box yMin] / double($dbu)}]]) um beside $n loads"
}

proc revision_protect {} {
  foreach inst [revision_cells] {
    $inst setDoNotTouch 1
  }
}
