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

# Diodes at the macros' pins
# The macros' LEFs give each pin's gate area and partial metal area on
# Metal2 alone, so neither check_antennas nor sign-off's antenna check counts
# the macro's own wire (up to 41% of the limit of 200 at an SRAM input) or a
# long Metal3 or Metal4 run that reaches the pin before its driver joins from
# a higher layer. check-antenna-strict counts both on the GDS. So every
# macro input that a logic cell or the clock tree drives gets an
# sg13g2_antennanp beside its pin, and every gate that a macro output drives
# gets one beside it, whether or not its present route needs it, since a new
# route moves such a fault to another net. An input driven by a tie cell has
# none: repair_tie_fanout gives each such pin a tie cell of its own, whose
# output diffusion joins the net from Metal1, and with move_ties each tie
# cell that lies more than 10 um from its pin moves beside it, where a diode
# would go (the global-route stage; an ECO round moves none).
# The diode is set outside the macro's halo under the pin, or at the gate's
# cell, and the caller's legalization moves it to the nearest free site. A
# pin keeps the diode that its net already has within 20 um, or a diode of
# this proc that legalization moved up to 100 um away, so the ECO rounds add
# one only where a new buffer took the pin onto a new net. A net that reaches
# two macros gets one at each pin (such pins lie over 400 um apart).
# Returns the count of diodes added.
proc macro_diodes {prefix {move_ties 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::antenna_cell]
  if {$master eq "NULL"} {
    fail "no master $::antenna_cell"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {round($::macro_halo * $dbu)}]
  set near [expr {20 * $dbu}]
  set moved_near [expr {100 * $dbu}]
  set protect {}
  set ties {}
  foreach macro [block_instances] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
        if {$driver eq "" && ![llength [$net getBTerms]]} {
          fail "macro_diodes: no driver on [$net getName] at [$macro getName]/[[$iterm getMTerm] getName]"
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          fail "macro_diodes: no pin shape for [$macro getName]/[[$iterm getMTerm] getName]"
        }
        if {abs($y - [$box yMin]) <= abs($y - [$box yMax])} {
          set place_y [expr {[$box yMin] - $halo - $row_height}]
        } else {
          set place_y [expr {[$box yMax] + $halo}]
        }
        if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend ties [list $driver $x $y $place_y]
          continue
        }
        lappend protect [list $net $x $y [expr {$x - [$master getWidth] / 2}] $place_y]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if {![$sink isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::antenna_cell} {
            continue
          }
          lassign [$sink getAvgXY] ok x y
          if {!$ok} {
            fail "macro_diodes: no pin shape for [$inst getName]/[[$sink getMTerm] getName]"
          }
          set cell [$inst getBBox]
          lappend protect [list $net $x $y [$cell xMax] [$cell yMin]]
        }
      }
    }
  }
  set added 0
  set index 0
  foreach item $protect {
    lassign $item net x y place_x place_y
    set covered 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq $::antenna_cell} {
        set location [[$other getInst] getLocation]
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$distance <= $near || ($distance <= $moved_near && [string match *_macro_diode_* [[$other getInst] getName]])} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      continue
    }
    while {[$block findInst ${prefix}_macro_diode_$index] ne "NULL"} {
      incr index
    }
    set name ${prefix}_macro_diode_$index
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $place_x $place_y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  # A tie cell more than 10 um from the only pin that it drives moves beside it
  set moved 0
  foreach item [expr {$move_ties ? $ties : {}}] {
    lassign $item tie x y place_y
    set inst [$tie getInst]
    lassign [$tie getAvgXY] - tie_x tie_y
    if {abs($tie_x - $x) + abs($tie_y - $y) <= 10 * $dbu || [$inst isDoNotTouch]
        || [llength [[$tie getNet] getITerms]] != 2 || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $place_y
    incr moved
  }
  puts "macro_diodes: $added diodes at the macros' pins, [llength $protect] such pins in all; $moved of [llength $ties] tie cells moved beside their macro pins"
  return $added
}
