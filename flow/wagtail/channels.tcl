# Register channels under the macros' pin edges

# The channel under one macro's pin edge, 80 um deep below a macro in R0
# and above one in MX, less the macro halo
proc channel_box {macro} {
  lassign [macro_box [$macro getName]] left bottom right top
  if {[$macro getOrient] eq "R0"} {
    return [list $left [expr {$bottom - $::register_channel}] $right [expr {$bottom - $::macro_halo}]]
  }
  return [list $left [expr {$top + $::macro_halo}] $right [expr {$top + $::register_channel}]]
}

# The global placer pulls capture and address registers along the strip
# towards their other ends, up to 370 um from their macros, and it keeps the
# two-port macros' registers out of the band fence, which put them beyond
# the macros' far edges (run 013). Each one outside
# the channel of the macros that it serves moves to the nearest place at
# least a margin inside it, so that legalization, which spreads the moved
# registers, keeps them in the channel. Under the two-port macros the band's
# cells crowd the channel, and legalization moved one register 4.5 rows
# beyond a margin of 4 rows, so the margin is 8 rows.
proc pull_into_channels {} {
  set moved [move_into_channels [served_channels]]
  puts "[llength $moved] of [dict size [served_channels]] registers at the macros' pins moved into their channels"
}

# Each register at a macro pin with the union of the channels that it serves
proc served_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set served [dict create]
  foreach macro [block_instances] {
    set box [lmap value [channel_box $macro] { expr {round($value * $dbu)} }]
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach register [pin_registers $iterm] {
        dict set served [$register getName] [$macro getName] $box
      }
    }
  }
  set union [dict create]
  dict for {name channels} $served {
    set boxes [dict values $channels]
    dict set union $name [list \
      [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
      [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
      [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
      [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
  }
  return $union
}

# Moves every register whose centre lies outside its channel to the nearest
# place a margin inside it, and returns the names of those moved. The margin
# is 30 um and eight rows times scale, at most the channel's middle, and
# every caller keeps the scale of 1.
proc move_into_channels {served {only {}} {scale 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set moved {}
  dict for {name box} $served {
    if {[llength $only] && $name ni $only} {
      continue
    }
    lassign $box c0 c1 c2 c3
    set margin_x [expr {min(round(30 * $scale * $dbu), ($c2 - $c0) / 2 - 2 * [$site getHeight])}]
    set margin_y [expr {min(8 * $scale * [$site getHeight], ($c3 - $c1) / 2 - [$site getHeight])}]
    set x0 [expr {$c0 + $margin_x}]
    set y0 [expr {$c1 + $margin_y}]
    set x1 [expr {$c2 - $margin_x}]
    set y1 [expr {$c3 - $margin_y}]
    set inst [$block findInst $name]
    set bbox [$inst getBBox]
    set x [expr {min(max([$bbox xMin], $x0), $x1 - [$bbox getDX])}]
    set y [expr {min(max([$bbox yMin], $y0), $y1 - [$bbox getDY])}]
    if {$x != [$bbox xMin] || $y != [$bbox yMin]} {
      $inst setLocation $x $y
      lappend moved $name
    }
  }
  return $moved
}

# Registers whose centre lies outside their channel, by the floorplan
# check's rule (flow/check_floorplan.tcl, register channels)
proc channel_astray {served} {
  set block [ord::get_db_block]
  set astray {}
  dict for {name box} $served {
    lassign $box c0 c1 c2 c3
    set bbox [[$block findInst $name] getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < $c0 || $x > $c2 || $y < $c1 || $y > $c3} {
      lappend astray $name
    }
  }
  return $astray
}

# Legalization that keeps the registers at the macro pins in their channels.
# detailed_placement moves cells to the nearest free site, and where the
# band's cells fill a channel it pushed a register out of it: in run 015,
# u_align_buffer.first_write_data[4] ended 9 um west of u_align_first. So
# after each legalization every register outside its channel goes back to a
# place a margin inside it, every other cell is locked, and a second
# legalization settles only the moved registers on the nearest free sites.
# Where the channel is full for tens of microns, the nearest free site lies
# outside it again (u_align_buffer.first_write_data[7] in release 1.3's first
# build). Such a register is then set on a site inside the channel that no
# fixed cell or other channel register covers, and held there while the
# legalizer moves the ordinary cells out of its way.
proc legalize {} {
  detailed_placement
  set served [served_channels]
  for {set round 1} {$round <= 3} {incr round} {
    set astray [channel_astray $served]
    if {![llength $astray]} {
      puts "legalize: all [dict size $served] registers at the macros' pins lie in their channels"
      return
    }
    puts "legalize: [llength $astray] registers pushed out of their channels: [lrange $astray 0 3]"
    if {$round == 3} {
      settle_in_channels $served $astray
      continue
    }
    move_into_channels $served $astray
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $astray} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  set astray [channel_astray $served]
  puts "legalize: [llength $astray] registers still outside their channels: [lrange $astray 0 3]"
}

# Sets each named register on the free site of its channel nearest to the
# place a margin inside it, with every channel register locked, and
# legalizes the other cells around them.
proc settle_in_channels {served names} {
  set block [ord::get_db_block]
  move_into_channels $served $names
  set held {}
  dict for {name box} $served {
    set inst [$block findInst $name]
    if {$name ni $names && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    lassign [dict get $served $name] c0 c1 c2 c3
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] want_x want_y
    set obstacles {}
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] eq "PLACED" || [$other getName] in $names} {
        continue
      }
      set bbox [$other getBBox]
      if {[$bbox xMax] > $c0 && [$bbox xMin] < $c2 && [$bbox yMax] > $c1 && [$bbox yMin] < $c3} {
        lappend obstacles [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      }
    }
    set best {}
    foreach row [$block getRows] {
      lassign [$row getOrigin] row_x row_y
      if {$row_y < $c1 || $row_y + $height > $c3} {
        continue
      }
      set site [[$row getSite] getWidth]
      set row_end [expr {$row_x + [$row getSiteCount] * $site}]
      set low [expr {max($c0, $row_x)}]
      set high [expr {min($c2, $row_end) - $width}]
      set blocked {}
      foreach box $obstacles {
        lassign $box o0 o1 o2 o3
        if {$o3 > $row_y && $o1 < $row_y + $height} {
          lappend blocked [list $o0 $o2]
        }
      }
      set start [expr {$row_x + int(ceil(double($low - $row_x) / $site)) * $site}]
      for {set x $start} {$x <= $high} {incr x $site} {
        set free 1
        foreach span $blocked {
          if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {abs($x - $want_x) + abs($row_y - $want_y)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $x $row_y [$row getOrient]]
          }
        }
      }
    }
    if {![llength $best]} {
      puts "legalize: no site in the channel of $name is free of fixed cells and channel registers"
      continue
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend held $inst
    puts "legalize: $name set at [expr {$x / 1000.0}] [expr {$y / 1000.0}] in its channel"
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
