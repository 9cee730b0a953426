# Release 1.2 in metal: FRAMING and ORPHANS saturate, and the ID reads revision 0x02

source flow/lib/common.tcl
source flow/lib/routing.tcl
source eco/edit.tcl
set in_db $::env(IN_DB)
set out_db $::env(OUT_DB)
set digest_file $::env(PLACEMENT_DIGEST)
read_views
read_db $in_db
layer_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set run_times {}
set stage_start [clock seconds]

# Start database
# The change starts only from release 1.1's layout: its placement must be
# the one that was released, and its final DEF the one that run 028 wrote.
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
set handle [open $reports_dir/metal_start_placement.txt w]
puts $handle [join [lsort $lines] \n]
close $handle
set start_digest [lindex [exec sha256sum $reports_dir/metal_start_placement.txt] 0]
set released [lindex [split [string trim [exec grep -v {^#} $digest_file]] \n] 0]
if {$start_digest ne $released} {
  fail "the start database's placement digest $start_digest is not the released $released ($digest_file)"
}
puts "start placement matches $digest_file: [llength $lines] instances"
set release_def [file rootname $in_db].def
set wanted ""
foreach line [split [exec cat eco/release_1.1.sha256] \n] {
  if {[lindex $line 1] eq $flow_design} {
    set wanted [lindex $line 0]
  }
}
if {$wanted eq ""} {
  fail "eco/release_1.1.sha256 has no digest for $flow_design"
}
if {![file exists $release_def] || [lindex [exec sha256sum $release_def] 0] ne $wanted} {
  fail "$release_def is not release 1.1's final DEF of $flow_design"
}

# Grid and pins before
set special_before [special_shapes]
set pins_before [net_pins]

# Edits
global_route -start_incremental
set used {}
set islands [choose_islands $saturating_counters]
foreach counter $saturating_counters {
  edit_counter $counter $islands
}
revision_swap $revision_bits

# Rewiring
# Every net whose pins changed loses its wiring and is routed again.
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "nets with changed pins: [llength $changed]"
tee -variable route_log "global_route -end_incremental -verbose -congestion_report_file $reports_dir/metal_congestion.rpt"
set overflow [route_overflow $route_log]
if {$overflow != 0} {
  fail "global route overflow of $overflow after the metal change"
}

mark global_route
tee -variable detail_log "detailed_route -output_drc $reports_dir/metal_drc.rpt -verbose 1"
set violations [router_violations $detail_log]
if {$violations != 0} {
  fail "$violations routing violations after the metal change, see $reports_dir/metal_drc.rpt"
}
set antennas [antenna_violations metal]
mark detailed_route

# Antennas
# A long new wire that ends at a small spare gate can break the ratio. The
# net then takes the island's diode, or as gate area the inputs of an unused
# gate of that island, and is routed again.
set mended {}
for {set round 1} {$antennas > 0} {incr round} {
  if {$round > 3} {
    fail "$antennas nets still break the antenna ratio after three rounds"
  }
  global_route -start_incremental
  foreach {net_name inst pins} [antenna_loads $reports_dir/metal_antennas.txt] {
    set net [$block findNet $net_name]
    foreach pin $pins {
      hook $inst $pin $net
    }
    odb::dbWire_destroy [$net getWire]
    lappend mended "$net_name [$inst getName] $pins"
    lappend spare_log "[$inst getName] [[$inst getMaster] getName] antenna load of $net_name"
    puts "antenna: $net_name takes [$inst getName] $pins"
  }
  tee -variable route_log "global_route -end_incremental -verbose -congestion_report_file $reports_dir/metal_congestion.rpt"
  tee -variable detail_log "detailed_route -output_drc $reports_dir/metal_drc.rpt -verbose 1"
  set violations [router_violations $detail_log]
  if {$violations != 0} {
    fail "$violations routing violations after antenna round $round"
  }
  set antennas [antenna_violations metal]
  mark antenna_round_$round
}

# Grid after
# Nothing in sign-off's frozen check holds the grid's shapes on Metal1 and Metal5.
set special_after [special_shapes]
if {$special_after ne $special_before} {
  fail "the grid's special wiring changed: [llength $special_before] shapes before, [llength $special_after] after"
}
puts "grid unchanged: [llength $special_after] special shapes"

# Results
write_db $out_db
set handle [open $reports_dir/metal_spares.txt w]
foreach line $spare_log {
  if {[string match spare_* $line]} {
    puts $handle [lindex $line 0]
  }
}
close $handle
set handle [open $reports_dir/metal.txt w]
puts $handle "start digest           $start_digest"
puts $handle "nets with changed pins [llength $changed]"
puts $handle "special shapes         [llength $special_after]"
foreach line $mended {
  puts $handle "antenna mend           $line"
}
foreach line $spare_log {
  puts $handle "spare                  $line"
}
foreach name [lsort $changed] {
  puts $handle "changed net            $name"
}
foreach {name seconds} $run_times {
  puts $handle [format "%-22s %d s" $name $seconds]
}
close $handle
