# Wagtail floorplan: SRAM strips on the north and south edges, align buffers on the east side

# Die and core
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Lookups
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_box {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [block_instances] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  fail "no macro matches $pattern"
}

# Tracks
# The platform's tracks on Metal1 to Metal5 miss the cells' pin grid, so these pitches replace them.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM strips
# Lines 0 and 1 sit flush with the north edge and lines 2 and 3 flush with the
# south edge, mirrored, so that every pin edge faces the middle band. Each
# line's even and odd macros abut, and a centre gap splits the two lines of a
# strip. Gaps are whole tracks wide, so that place_macro's snap to the track
# grid moves all four macros of a strip alike.
lassign [master_size $sp_macro] sp_width sp_height
set strip_gap [dict create \
  north [expr {ceil($north_gap / $track_pitch_x) * $track_pitch_x}] \
  south [expr {ceil($south_gap / $track_pitch_x) * $track_pitch_x}]]
set strip_left [dict create]
dict for {strip gap} $strip_gap {
  set width [expr {4 * $sp_width + $gap}]
  set left [expr {($core_left + $core_right - $width) / 2}]
  dict set strip_left $strip [expr {$core_left + floor(($left - $core_left) / $track_pitch_x) * $track_pitch_x}]
}

set sp_instances [instances_of $sp_macro]
if {[llength $sp_instances] != 8} {
  fail "expected 8 instances of $sp_macro, found [llength $sp_instances]"
}
foreach inst $sp_instances {
  set name [$inst getName]
  if {![regexp {u_store_l([0-3])_(even|odd)\.} $name -> line parity]} {
    fail "$name does not name its line and parity"
  }
  set strip [expr {$line < 2 ? "north" : "south"}]
  set slot [expr {2 * ($line % 2) + ($parity eq "odd")}]
  set x [expr {[dict get $strip_left $strip] + $slot * $sp_width + ($slot >= 2 ? [dict get $strip_gap $strip] : 0)}]
  if {$strip eq "north"} {
    place_macro -macro_name $name -location [list $x [expr {$core_top - $sp_height}]] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX
  }
}

# Align buffers
# Both sit against the east edge, each just inside a strip's register channel,
# pins facing each other across the band that holds the interpolator and
# combiner. The second-pulse buffer moves south with the north strip in the
# shrunk revision. place_macro snaps right by less than a track, so the start
# is one track in.
lassign [master_size $tp_macro] tp_width tp_height
set tp_x [expr {$core_right - $tp_width - $track_pitch_x}]
set first_y [expr {$core_bottom + $sp_height + $register_channel + $macro_halo}]
set first_y [expr {$core_bottom + ceil(($first_y - $core_bottom) / $track_pitch_y) * $track_pitch_y}]
set second_y [expr {$core_top - $sp_height - $register_channel - $macro_halo - $tp_height}]
set second_y [expr {$core_bottom + floor(($second_y - $core_bottom) / $track_pitch_y) * $track_pitch_y}]
set tp_instances [instances_of $tp_macro]
if {[llength $tp_instances] != 2} {
  fail "expected 2 instances of $tp_macro, found [llength $tp_instances]"
}
foreach inst $tp_instances {
  set name [$inst getName]
  if {[string match *u_align_first.* $name]} {
    place_macro -macro_name $name -location [list $tp_x $first_y] -orientation MX
  } elseif {[string match *u_align_second.* $name]} {
    place_macro -macro_name $name -location [list $tp_x $second_y] -orientation R0
  } else {
    fail "$name is neither align buffer"
  }
}

# Rows and keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The strips' centre gaps carry the north and south pins' wiring. Their rows
# go, so that no cell, rail or rail via stack stands in that wiring.
set north_gap_box [list [lindex [macro_box *u_store_l0_odd.*] 2] [expr {$core_top - $sp_height}] [lindex [macro_box *u_store_l1_even.*] 0] $core_top]
set south_gap_box [list [lindex [macro_box *u_store_l2_odd.*] 2] $core_bottom [lindex [macro_box *u_store_l3_even.*] 0] [expr {$core_bottom + $sp_height}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach gap [list $north_gap_box $south_gap_box] {
    lassign $gap x0 y0 x1 y1
    if {[$box xMin] >= $x0 * $dbu && [$box xMax] <= $x1 * $dbu && [$box yMax] > $y0 * $dbu && [$box yMin] < $y1 * $dbu} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# Pins
# The streams enter and leave in the band between the align buffers, below
# the north strip's register channel of the shrunk revision. The lag outputs
# leave through the north gap in order, and every other port through the
# south gap.
set band_bottom [expr {$first_y + $tp_height + 10.0}]
set band_top [expr {min($second_y, $core_top - $sp_height - $shrink_north - $register_channel) - 10.0}]
set north_pins [get_ports {dp_valid dp_weak dp_line[*] dp_segment[*] dp_lag[*] dp_quality[*]}]
set west_pins [get_ports {bf_*}]
set east_pins [get_ports {hf_*}]
set south_pins {}
foreach port [get_ports *] {
  if {![regexp {^(bf|hf|dp)_} [get_name $port]]} {
    lappend south_pins $port
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east_pins -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names $north_pins -region top:[expr {[lindex $north_gap_box 0] + 2.0}]-[expr {[lindex $north_gap_box 2] - 2.0}]
set_io_pin_constraint -pin_names $north_pins -group -order
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {[lindex $south_gap_box 0] + 2.0}]-[expr {[lindex $south_gap_box 2] - 2.0}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Every TopMetal1 strap is a block pin, so the chip's TopMetal2 can feed the
# grid anywhere over the block. Metal5 straps run in the SRAM grid only. Over
# the cells they would lie parallel to the rails, join nothing and block the
# rails' via stacks, and pdngen then fails its channel repair (PDN-0179).
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid, Metal5 straps across the macros' upright Metal4 supply pins
define_pdn_grid -name sram_grid -macro -cells $macro_names -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
