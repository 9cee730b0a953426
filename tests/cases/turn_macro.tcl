# Writes a copy of the placed design with u_store_l0_even turned to R180, which check_floorplan must fail

source flow/wagtail/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $build_dir/3_place.odb

set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_store_l0_even.* [$inst getName]]} {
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
file mkdir $build_dir/broken
write_db $build_dir/broken/3_place.odb
