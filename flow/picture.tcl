# Writes the table for flow/picture.py: outline, macros, regions, soft blockages and each cell with its unit

source flow/lib/common.tcl
source flow/lib/units.tcl
set db_file [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build_dir/3_place.odb"}]
set table [expr {[info exists ::env(PICTURE_TABLE)] ? $::env(PICTURE_TABLE) : "$reports_dir/picture.tsv"}]
read_views
read_db $db_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box_line {kind name box} {
  return [join [list $kind $name {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.2f [expr {$value / $::dbu}] }]] \t]
}

set handle [open $table w]
puts $handle [box_line die die [$block getDieArea]]
puts $handle [box_line core core [$block getCoreArea]]
foreach inst [block_instances] {
  puts $handle [box_line macro [$inst getName] [$inst getBBox]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle [box_line region [$region getName] $box]
  }
}
set fence [odb::dbStringProperty_find $block fence_band]
if {$fence ne "NULL"} {
  puts $handle [join [list region band {*}[$fence getValue]] \t]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    puts $handle [box_line blockage soft [$blockage getBBox]]
  }
}
dict for {name unit} [cell_units] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  puts $handle [join [list cell $unit [format %.2f [expr {[$box xMin] / $dbu}]] [format %.2f [expr {[$box yMin] / $dbu}]]] \t]
}

# Overflowing gcells from the trial route's congestion report
set report [expr {[info exists ::env(PICTURE_CONGESTION)] ? $::env(PICTURE_CONGESTION) : ""}]
if {$report ne ""} {
  set congestion [open $report]
  foreach line [split [read $congestion] \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      puts $handle [join [list overflow $x0 $y0 $x1 $y1] \t]
    }
  }
  close $congestion
}
close $handle
puts "picture table $table"
