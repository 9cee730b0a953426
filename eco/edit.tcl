# Release 1.2's edit of the register file, in release 1.1's instance and pin names

# The edit's data (eco/edit.json)
# Bits 16 to 31 of the flattened counter array are FRAMING and bits 0 to 15
# ORPHANS. The pins are the inputs of the counter adders that read the pending
# tally's two bits and the clear, found in release 1.1's synthesized netlist.
# In both final databases the tally pins sit behind the hold delay cells.
package require json
set handle [open eco/edit.json]
set edit [json::json2dict [read $handle]]
close $handle
set saturating_counters [dict get $edit counters]
set revision_bits [concat {*}[dict get $edit revision]]

proc fail_edit {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail_edit "no instance $name"
  }
  return $inst
}

proc find_iterm {pin_name} {
  set slash [string last / $pin_name]
  set inst [find_inst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    fail_edit "no pin $pin_name"
  }
  return $iterm
}

proc register_q {name} {
  set iterm [[find_inst "$name\$_DFF_PN0_"] findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    fail_edit "$name has no Q net"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The net that feeds a tally pin must come from that tally register through
# buffers and delay cells alone.
proc tally_net {pins register} {
  set net [[find_iterm [lindex $pins 0]] getNet]
  foreach pin $pins {
    if {[[find_iterm $pin] getNet] ne $net} {
      fail_edit "the tally pins $pins are on different nets"
    }
  }
  set source $net
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL"} {
      fail_edit "[$source getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string first $register [string map [list "\\" ""] [$inst getName]]] == 0} {
      return $net
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      fail_edit "[$net getName] comes from [$inst getName], not from $register"
    }
    set source [[$inst findITerm A] getNet]
  }
  fail_edit "[$net getName] is more than eight buffers from $register"
}

# Islands
proc islands {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
      dict lappend cells $island [centre $inst]
    }
  }
  set result [dict create]
  dict for {island points} $cells {
    dict set result $island [mean $points]
  }
  return $result
}

proc nearest_island {point} {
  set best ""
  set best_distance 1e18
  dict for {island centre} [islands] {
    if {$island in $::used} {
      continue
    }
    set distance [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $island
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail_edit "no free spare island"
  }
  lappend ::used $best
  return $best
}

# Spare pins
# Spares and their tie nets are dont_touch so that repair passes them by,
# which odb also enforces on connections: the flag is lifted for the edit
# and set again after it.
set spare_log {}
proc spare {island kind function} {
  set inst [[ord::get_db_block] findInst spare_${island}_$kind]
  if {$inst eq "NULL"} {
    fail_edit "no spare_${island}_$kind"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} {
      fail_edit "spare_${island}_$kind is already used"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      fail_edit "spare_${island}_$kind already drives [$net getName]"
    }
  }
  lappend ::spare_log "spare_${island}_$kind [[$inst getMaster] getName] $function"
  return $inst
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail_edit "[$inst getName] has no pin $pin"
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    fail_edit "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# Islands for the counters
# Each counter's near island takes the clear and the tally and drives the
# adders, so the two near islands are chosen first, nearest to what they
# read. The far islands AND the low bits and only the counter registers
# reach them.
proc counter_nets {counter} {
  set first [dict get $counter first]
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set nets c$bit [register_q "u_axi_regs.counter\[[expr {$first + $bit}]\]"]
  }
  set pending [dict get $counter pending]
  dict set nets pending0 [tally_net [dict get $counter pending0] "u_axi_regs.event_pending\[$pending\]"]
  dict set nets pending1 [tally_net [dict get $counter pending1] "u_axi_regs.event_pending\[[expr {$pending + 1}]\]"]
  dict set nets clear [[find_iterm [dict get $counter clear]] getNet]
  return $nets
}

proc driver_point {net} {
  return [centre [[$net getFirstOutput] getInst]]
}

proc choose_islands {counters} {
  set choice [dict create]
  foreach counter $counters {
    set nets [counter_nets $counter]
    set points {}
    foreach signal {c15 c14 c13 c12 c11 c10 c0 clear} {
      lappend points [driver_point [dict get $nets $signal]]
    }
    foreach pin [concat [dict get $counter pending0] [dict get $counter pending1]] {
      lappend points [centre [[find_iterm $pin] getInst]]
    }
    dict set choice [dict get $counter name] near [nearest_island [mean $points]]
  }
  foreach counter $counters {
    set nets [counter_nets $counter]
    set points {}
    foreach signal {c9 c8 c7 c6 c5 c4 c3 c2 c1} {
      lappend points [driver_point [dict get $nets $signal]]
    }
    dict set choice [dict get $counter name] far [nearest_island [mean $points]]
  }
  return $choice
}

# One counter
proc edit_counter {counter islands} {
  set name [dict get $counter name]
  set nets [counter_nets $counter]
  set near [dict get $islands $name near]
  set far [dict get $islands $name far]
  puts "$name: near island spare_$near, far island spare_$far"

  # gates
  # The far island ANDs bits 9 to 1, and the near one ANDs bits 15 to 10 with
  # that and with the inverted clear, which is the near-full flag (0xFFFE and
  # up after the clear). At near-full the amount is one if any event is
  # pending and bit 0 is low, else zero.
  foreach gate [dict get $::edit gates] {
    lassign [dict get $gate output] pin signal
    dict set nets $signal [new_net eco_${name}_$signal]
  }
  foreach gate [dict get $::edit gates] {
    set island $far
    if {[dict get $gate island] eq "near"} {
      set island $near
    }
    set inst [spare $island [dict get $gate spare] "$name: [dict get $gate function]"]
    if {[[$inst getMaster] getName] ne [dict get $gate cell]} {
      fail_edit "[$inst getName] is not an [dict get $gate cell]"
    }
    dict for {pin signal} [dict get $gate inputs] {
      if {$signal eq "tie_low"} {
        set tie [[$inst findITerm $pin] getNet]
        if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]]} {
          fail_edit "[$inst getName]/$pin is not on its island's tie"
        }
        continue
      }
      hook $inst $pin [dict get $nets $signal]
    }
    lassign [dict get $gate output] pin signal
    hook $inst $pin [dict get $nets $signal]
  }
  set counted0 [dict get $nets counted0]
  set counted1 [dict get $nets counted1]

  # the adders read the limited amount
  foreach pin [dict get $counter pending0] {
    set iterm [find_iterm $pin]
    hook [$iterm getInst] [[$iterm getMTerm] getName] $counted0
  }
  foreach pin [dict get $counter pending1] {
    set iterm [find_iterm $pin]
    hook [$iterm getInst] [[$iterm getMTerm] getName] $counted1
  }
}

# Revision field
# Each bit keeps its loads on its net, and the net takes the other tie cell of the pair as its driver.
proc revision_swap {bits} {
  foreach {bit side} $bits {
    set other [expr {$side eq "low" ? "high" : "low"}]
    set new_driver [find_inst "u_axi_regs.u_revision.g_bit\[$bit\].u_$side"]
    set old_driver [find_inst "u_axi_regs.u_revision.g_bit\[$bit\].u_$other"]
    set new_pin [expr {$side eq "low" ? "L_LO" : "L_HI"}]
    set old_pin [expr {$side eq "low" ? "L_HI" : "L_LO"}]
    set loads [[$old_driver findITerm $old_pin] getNet]
    set spare_net [[$new_driver findITerm $new_pin] getNet]
    if {$loads eq "NULL" || [llength [$loads getITerms]] < 2} {
      fail_edit "revision bit $bit: [$old_driver getName] drives no load"
    }
    if {$spare_net ne "NULL" && [llength [$spare_net getITerms]] > 1} {
      fail_edit "revision bit $bit: [$new_driver getName] already drives a load"
    }
    hook $new_driver $new_pin $loads
    if {$spare_net ne "NULL"} {
      hook $old_driver $old_pin $spare_net
    } else {
      set touch [$old_driver isDoNotTouch]
      $old_driver setDoNotTouch 0
      [$old_driver findITerm $old_pin] disconnect
      $old_driver setDoNotTouch $touch
    }
    lappend ::spare_log "[$new_driver getName] [[$new_driver getMaster] getName] revision bit $bit"
  }
}

# Pins of every signal net, with their instances' places
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend list "port/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Antenna mends for the nets that check_antennas lists: for each, the
# island of its first breaking pin (or the island nearest that pin) gives its
# diode, else as gate area one input of its XOR or of its buffer. One input
# keeps the net within the fanout limit of 8.
proc antenna_loads {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set result {}
  foreach chunk [lrange [split [string map {"\nNet: " \x01} "\n$text"] \x01] 1 end] {
    set name [lindex [split $chunk \n] 0]
    set pin ""
    foreach part [lrange [split [string map {"\n  Pin: " \x02} $chunk] \x02] 1 end] {
      if {[string match *VIOLATED* $part]} {
        set pin [lindex $part 0]
        break
      }
    }
    if {$pin eq ""} {
      continue
    }
    set fanout 0
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      incr fanout [$iterm isInputSignal]
    }
    if {$fanout >= 8} {
      fail_edit "net $name breaks the antenna ratio at $pin and already drives $fanout inputs"
    }
    set gate [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set islands {}
    if {[regexp {^spare_(\d+)_} [$gate getName] -> island]} {
      lappend islands $island
    }
    set point [centre $gate]
    set distances {}
    dict for {island centre} [islands] {
      lappend distances [list $island [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]]
    }
    foreach entry [lsort -real -index 1 $distances] {
      lappend islands [lindex $entry 0]
    }
    set found ""
    foreach island $islands {
      foreach {kind pins} {diode_0 {A} xor2_0 {A} buf_0 {A}} {
        set inst [[ord::get_db_block] findInst spare_${island}_$kind]
        if {$inst eq "NULL" || [lsearch -exact $::antenna_used [$inst getName]] >= 0} {
          continue
        }
        set free 1
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {[$term isInputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} {
            set free 0
          }
        }
        if {$free} {
          set found [list $inst $pins]
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      fail_edit "net $name breaks the antenna ratio at $pin and no island has a free diode or gate"
    }
    lappend ::antenna_used [[lindex $found 0] getName]
    lappend result $name {*}$found
  }
  if {![llength $result]} {
    fail_edit "check_antennas counted violations that $report does not show"
  }
  return $result
}
set antenna_used {}

# Shapes of the grid's special nets, to compare a round's end with its start
proc special_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer "via [$via getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
