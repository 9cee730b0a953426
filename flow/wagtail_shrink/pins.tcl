# Pins of the shrunk revision, from the base's pin list

set handle [open $base_pins]
set die_line [gets $handle]
if {![regexp {^die (\d+) (\d+) (\d+) (\d+)$} $die_line -> - - - base_top]} {
  fail "$base_pins does not begin with the base's die"
}
set shift [expr {$base_top - [[$block getDieArea] yMax]}]
set placed 0
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name layer x0 y0 x1 y1]} {
    fail "$base_pins: cannot read '$line'"
  }
  if {[string match dp_* $name]} {
    set y0 [expr {$y0 - $shift}]
    set y1 [expr {$y1 - $shift}]
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
  incr placed
}
close $handle
set signal_terms [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] { $term getSigType }] {POWER|GROUND}]]
if {$placed != $signal_terms} {
  fail "$base_pins places $placed pins, the design has $signal_terms"
}
puts [format "pins: %d placed as in the base, dp_ pins %.2f um lower" $placed [expr {$shift / double($dbu)}]]
