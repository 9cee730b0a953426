# Wagtail floorplan: SRAM strips on the north and south edges, align buffers on the east side

# Lookups
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc site_size {name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [list [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
    }
  }
  fail "no site $name"
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

proc snap_row {y rounding} {
  set rows [expr {($y - $::core_bottom) / $::row_height}]
  set rows [expr {$rounding eq "ceil" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {round(($::core_bottom + $rows * $::row_height) * 1000) / 1000.0}]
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

# Outline
# The core holds the macros and the routed cells at the utilization limit, and
# the die around it is 3:2. Core width W and height H then solve
# W x H = A / limit + macros and W + 2 margin = aspect x (H + 2 margin).
# The margin, W and H are whole multiples of the site and track grids, so
# that every core corner lies on both track pitches.
set macro_area 0.0
foreach inst [block_instances] {
  set macro_area [expr {$macro_area + [::tcl::mathop::* {*}[master_size [[$inst getMaster] getName]]]}]
}
set core_total [expr {$routed_cell_area * 100.0 / $outline_utilization + $macro_area}]
set linear [expr {2 * $core_margin * ($die_aspect - 1)}]
set core_height [expr {(sqrt($linear * $linear + 4 * $die_aspect * $core_total) - $linear) / (2 * $die_aspect)}]
set core_width [expr {$core_total / $core_height}]

lassign [site_size $site_name] site_width row_height
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set step_x [lcm [to_dbu $site_width] [to_dbu $track_pitch_x]]
set step_y [lcm [to_dbu $row_height] [to_dbu $track_pitch_y]]
set corner_step [lcm $step_x $step_y]
set margin [expr {int(ceil($core_margin * $dbu / double($corner_step))) * $corner_step}]
set width [expr {int(ceil($core_width * $dbu / double($step_x))) * $step_x}]
set height [expr {int(ceil($core_height * $dbu / double($step_y))) * $step_y}]

# Shrunk revision
# The north edge comes down by one eighth of the base's placeable area over
# the core's width, in whole steps of the row and track grids.
if {$shrink_revision} {
  set depth [shrink_step $width $height [expr {$macro_area * $dbu * $dbu}] $step_y]
  set height [expr {$height - $depth}]
  puts [format "shrunk revision: north edge %.2f um lower" [expr {$depth / double($dbu)}]]
}
set die_area [lmap value [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] { expr {$value / double($dbu)} }]
set core_area [lmap value [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] { expr {$value / double($dbu)} }]
puts [format "outline: core %.2f x %.2f um for %.0f um2 of routed cells, die %.2f x %.2f um" \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $routed_cell_area [lindex $die_area 2] [lindex $die_area 3]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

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
lassign [master_size $tp_macro] tp_width tp_height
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

# Band fence
# The interpolator and combiner are fenced into the band between the align
# buffers' pin edges, which reaches as far west as the units' area at the
# band's density needs. Left free at L = 9, the placer spread them into the
# south register channel as well, and their nets then detoured around
# u_align_first. The fence is one rectangle, because the global placer
# spreads a group over its region's bounding box, and the place stage
# dissolves it after global placement.
set band_members [unit_members $band_units]
set band_area 0.0
foreach inst $band_members {
  set master [$inst getMaster]
  set band_area [expr {$band_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign [macro_box *u_align_first.*] first_left - - first_top
lassign [macro_box *u_align_second.*] - second_bottom - -
set band_low [snap_row [expr {$first_top + $macro_halo}] ceil]
set band_high [snap_row [expr {$second_bottom - $macro_halo}] floor]
set band_left [expr {min($first_left - $macro_halo, $core_right - $band_area / $band_density / ($band_high - $band_low))}]
set band_left [expr {$core_left + floor(($band_left - $core_left) / $site_width) * $site_width}]
set band_region [odb::dbRegion_create $block band]
$band_region setRegionType EXCLUSIVE
odb::dbBox_create $band_region {*}[lmap value [list $band_left $band_low $core_right $band_high] { expr {round($value * $dbu)} }]
odb::dbStringProperty_create $block fence_band [list $band_left $band_low $core_right $band_high]
set band_group [odb::dbGroup_create $band_region band]
foreach inst $band_members {
  $band_group addInst $inst
}
puts [format "band fence: %d cells, %.0f um2, x %.2f to %.2f, y %.2f to %.2f" [llength $band_members] $band_area $band_left $core_right $band_low $band_high]

# Pins
# The streams enter and leave in the band between the align buffers as the
# shrunk revision places them, where u_align_second and the north strip's
# register channel sit lower by the shrink depth, so that no west or east
# pin lies beside a macro in either revision. The lag outputs leave through
# the north gap in order, and every other port through the south gap.
if {$shrink_revision} {
  source $design_dir/pins.tcl
} else {
  set shrink [shrink_depth]
  set band_bottom [expr {$first_y + $tp_height + 10.0}]
  set band_top [expr {min($second_y, $core_top - $sp_height - $register_channel) - $shrink - 10.0}]
  puts [format "pins: west and east between y %.2f and %.2f, shrink depth %.2f um" $band_bottom $band_top $shrink]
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
}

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
