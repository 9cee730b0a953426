# Writes a copy of a final database (IN_DB) to OUT_DB with the west edge's
# bf_valid one Metal3 track higher, which compare_pins.tcl must fail.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set term [$block findBTerm bf_valid]
if {$term eq "NULL"} {
  puts "no pin bf_valid"
  exit 1
}
set step [expr {round(0.42 * [$block getDbUnitsPerMicron])}]
set bpin [lindex [$term getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$corners
file mkdir [file dirname $::env(OUT_DB)]
write_db $::env(OUT_DB)
puts "bf_valid moved [expr {$step / double([$block getDbUnitsPerMicron])}] um north in $::env(OUT_DB)"
