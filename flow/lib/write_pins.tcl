# Pin list of a floorplan for the shrunk revision: the die, then each signal pin's layer and box in database units

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set handle [open $::env(PIN_FILE) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    puts "[$term getName] has [llength $pins] pins, wanted one box"
    exit 1
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  puts $handle "[$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
