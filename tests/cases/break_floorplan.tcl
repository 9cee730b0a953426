# Writes a copy of the placed design that check_floorplan must fail six ways: u_store_l0_even turned to R180,
# one read capture register moved out of its channel, a twentieth of the band's cells moved out of the band,
# a spare freed and cut from its tie, a revision tie moved from its pair, and a die 120 um wider than 3:2

source flow/lib/common.tcl
read_views
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# Turned macro
set turned 0
foreach inst [block_instances] {
  if {[string match *u_store_l0_even.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus LOCKED
    incr turned
  }
}
if {$turned != 1} {
  puts "expected one u_store_l0_even macro, found $turned"
  exit 1
}

# A capture register in the middle of the core
set register [$block findInst {u_pulse_store.captured\[0\]$_DFF_PN0_}]
if {$register eq "NULL"} {
  puts "no capture register u_pulse_store.captured\[0\]"
  exit 1
}
$register setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]

# Band cells at the west core edge
set members [unit_members $band_units]
foreach inst [lrange $members 0 [expr {[llength $members] / 20}]] {
  $inst setLocation [$core xMin] [$core yMin]
}

# A spare freed and cut from its tie, and a revision bit's pair split
set spare [$block findInst spare_00_nand2_0]
set tie [$block findInst {u_axi_regs.u_revision.g_bit\[3\].u_low}]
if {$spare eq "NULL" || $tie eq "NULL"} {
  puts "no spare_00_nand2_0 or revision tie of bit 3"
  exit 1
}
$spare setDoNotTouch 0
[[$spare findITerm A] getNet] setDoNotTouch 0
$spare setPlacementStatus PLACED
[$spare findITerm A] disconnect
$tie setDoNotTouch 0
$tie setPlacementStatus PLACED
$tie setLocation [expr {[[$tie getBBox] xMin] + 4 * [$block getDbUnitsPerMicron]}] [[$tie getBBox] yMin]

# Die wider than 3:2
set die [$block getDieArea]
$die set_xhi [expr {[$die xMax] + 120 * [$block getDbUnitsPerMicron]}]
$block setDieArea $die

file mkdir $build_dir/broken
write_db $build_dir/broken/3_place.odb
