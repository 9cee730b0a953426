# Pins of the shrunk revision (SHRINK_DB) against the base's (BASE_DB)

proc load {file} {
  if {![file exists $file]} {
    puts "FAIL pins/read no database $file"
    puts "CHECK PINS FAIL"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# Signal pins only: the supply pins are the grid's stripes, which follow the die.
proc signal_pins {block} {
  set pins [dict create]
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$term getName] [list [$term getIoType] [lsort $shapes]]
  }
  return $pins
}

proc describe {pin} {
  lassign $pin direction shapes
  set text [string tolower $direction]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    append text [format " %s (%.3f %.3f) (%.3f %.3f)" $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($::dbu)} }]]
  }
  return $text
}

set base_file $::env(BASE_DB)
set shrink_file $::env(SHRINK_DB)
set base [load $base_file]
set shrink [load $shrink_file]
set dbu [$base getDbUnitsPerMicron]
set failures 0

proc report {passed item detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $detail"
  if {!$passed} {
    incr ::failures
  }
}

# Outline
# Only the north edge may move, and the dp_ pins move with it.
set base_die [$base getDieArea]
set shrink_die [$shrink getDieArea]
set shift [expr {[$base_die yMax] - [$shrink_die yMax]}]
set same_sides [expr {[$base_die xMin] == [$shrink_die xMin] && [$base_die xMax] == [$shrink_die xMax] && [$base_die yMin] == [$shrink_die yMin]}]
report [expr {$same_sides && $shift >= 0}] pins/outline [format "north edge %.3f um lower, west, east and south edges %s" \
  [expr {$shift / double($dbu)}] [expr {$same_sides ? "as in the base" : "moved"}]]

# Pins
set base_pins [signal_pins $base]
set shrink_pins [signal_pins $shrink]
set kept 0
set lowered 0
foreach name [lsort [dict keys $base_pins]] {
  if {![dict exists $shrink_pins $name]} {
    report 0 pins/missing "$name is not in $shrink_file"
    continue
  }
  lassign [dict get $base_pins $name] direction shapes
  if {[string match dp_* $name]} {
    set north {}
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$y1 != [$base_die yMax]} {
        report 0 pins/north "$name does not reach the base's north edge"
      }
      lappend north [list $layer $x0 [expr {$y0 - $shift}] $x1 [expr {$y1 - $shift}]]
    }
    set shapes [lsort $north]
    incr lowered
  } else {
    incr kept
  }
  set wanted [list $direction $shapes]
  set found [dict get $shrink_pins $name]
  if {$found ne $wanted} {
    report 0 pins/moved "$name should be [describe $wanted], is [describe $found]"
  }
}
foreach name [lsort [dict keys $shrink_pins]] {
  if {![dict exists $base_pins $name]} {
    report 0 pins/extra "$name is not in $base_file"
  }
}
if {!$lowered} {
  report 0 pins/north "no dp_ pin in $base_file"
}
report [expr {$failures == 0}] pins/all [format "%d signal pins compared, %d in place, %d dp_ pins %.3f um lower" \
  [dict size $base_pins] $kept $lowered [expr {$shift / double($dbu)}]]
puts "CHECK PINS [expr {$failures ? "FAIL ($failures)" : "PASS"}] $shrink_file against $base_file"
exit [expr {$failures ? 1 : 0}]
