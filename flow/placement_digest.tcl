# Placement list of a revision's final database (PLACEMENT_LIST): every
# instance, fill included, with its master, place, orientation and status

source flow/lib/design.tcl
set final_db $build_dir/6_final.odb
if {![file exists $final_db]} {
  puts "FAIL placement_digest: no $final_db"
  exit 1
}
read_db $final_db
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
if {![llength $lines]} {
  puts "FAIL placement_digest: $final_db holds no instances"
  exit 1
}
set handle [open $::env(PLACEMENT_LIST) w]
puts $handle [join [lsort $lines] \n]
close $handle
puts "placement_digest: [llength $lines] instances"
