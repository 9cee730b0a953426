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
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set margin_x [expr {round(30 * $dbu)}]
  set margin_y [expr {8 * [$site getHeight]}]

  # Channels that each register serves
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

  set moved 0
  dict for {name channels} $served {
    set boxes [dict values $channels]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] + $margin_x}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] + $margin_y}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] - $margin_x}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] - $margin_y}]
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
    set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "$moved of [dict size $served] registers at the single-port macros' pins moved into their channels"
}
