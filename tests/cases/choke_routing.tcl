# Copy of the clock-tree database with every routing layer blocked across the middle of the core, for route.tcl's overflow stop

source flow/lib/common.tcl
set in_db [expr {[info exists ::env(CHOKE_IN)] ? $::env(CHOKE_IN) : "$build_dir/4_cts.odb"}]
set out_db [expr {[info exists ::env(CHOKE_OUT)] ? $::env(CHOKE_OUT) : "$build_dir/broken/4_cts.odb"}]
read_views
read_db $in_db

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set half [expr {50 * [$block getDbUnitsPerMicron]}]
lassign [lmap name [split $signal_layers -] { [$tech findLayer $name] getRoutingLevel }] bottom top
set blocked {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $bottom && $level <= $top && [$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [$core xMin] [expr {$middle - $half}] [$core xMax] [expr {$middle + $half}]
    lappend blocked [$layer getName]
  }
}
puts "blocked [join $blocked {, }] over 100 um across the core at y = [expr {$middle / double([$block getDbUnitsPerMicron])}] um"

file mkdir [file dirname $out_db]
write_db $out_db
