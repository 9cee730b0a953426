# Holds a placed database and the flow's settings to the floorplan plan

source flow/lib/common.tcl
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
read_views
read_db $db_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
# signoff accepts one list of open items, in tb/pending or signoff/pending.
if {[info exists ::env(PENDING_FILE)]} {
  set pending_files [list $::env(PENDING_FILE)]
} else {
  set pending_files [lmap name {tb/pending signoff/pending} { if {![file exists $name]} continue; set name }]
}
set pending_file [lindex $pending_files 0]
set items {}

proc item {passed name detail} {
  lappend ::items [list $passed $name $detail]
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Tolerance for place_macro's snap to the track grid
set snap [expr {$track_pitch_x + 0.01}]
lassign [box_um $core] core_left core_bottom core_right core_top
lassign [box_um $die] die_left die_bottom die_right die_top

# Outline
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_width / $die_height}]
if {$shrink_revision} {
  # The shrunk die is the base's, less the fewest whole 3.78 um steps at the
  # north edge that take at least one eighth of the base's placeable area.
  set handle [open $base_pins]
  regexp {^die (\d+) (\d+) (\d+) (\d+)$} [gets $handle] -> - - base_right base_top
  close $handle
  set base_width [um $base_right]
  set base_height [um $base_top]
  set macros 0.0
  foreach inst [block_instances] {
    set macros [expr {$macros + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  set core_width [expr {$core_right - $core_left}]
  set margin_height [expr {$die_height - ($core_top - $core_bottom)}]
  set base_free [expr {$core_width * ($base_height - $margin_height) - $macros}]
  set free [expr {$core_width * ($core_top - $core_bottom) - $macros}]
  set share [expr {1.0 - $free / $base_free}]
  set step [expr {3.78 * $core_width / $base_free}]
  item [expr {abs($die_width - $base_width) < 0.001 && $share >= $shrink_share && $share < $shrink_share + $step}] outline/shrink \
    "die [format %.2f $die_width] x [format %.2f $die_height] um, [format %.2f [expr {$base_height - $die_height}]] um below the base's [format %.2f $base_width] x [format %.2f $base_height], placeable area [format %.2f [expr {100 * $share}]] % smaller, wanted at least [expr {100 * $shrink_share}] % and under one more step"
} else {
  item [expr {abs($aspect - $die_aspect) <= 0.01}] outline/aspect "die [format %.2f $die_width] x [format %.2f $die_height] um, [format %.3f $aspect] to 1, wanted $die_aspect"
}
set margins [list [expr {$core_left - $die_left}] [expr {$core_bottom - $die_bottom}] [expr {$die_right - $core_right}] [expr {$die_top - $core_top}]]
set margin_low [tcl::mathfunc::min {*}$margins]
item [expr {$margin_low >= $core_margin}] outline/margin "core margin [format %.2f $margin_low] um at least, planned $core_margin um"

# Settings
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
item [expr {$top_signal eq "Metal5" && $top_clock eq "Metal5"}] layers/signal "signals route up to $top_signal, clocks up to $top_clock"
item [expr {$supply_top_layer eq "TopMetal1"}] layers/supply "the grid ends on $supply_top_layer"

# Shapes above the signal layers
set on_top2 0
set high_signal 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr on_top2
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} {
        incr high_signal
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr on_top2
      }
      if {[$term getSigType] ni {POWER GROUND} && $layer ni [list $pin_layer_vertical $pin_layer_horizontal]} {
        incr high_signal
      }
    }
  }
}
item [expr {$on_top2 == 0}] layers/TopMetal2 "$on_top2 shapes on TopMetal2"

# Every TopMetal1 strap of the grid is a block pin.
set pin_boxes {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pin_boxes [list [$term getName] {*}[box_um $box]]
        }
      }
    }
  }
}
set straps 0
set bare {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} {
        continue
      }
      incr straps
      lassign [box_um $box] x0 y0 x1 y1
      set covered 0
      foreach pin $pin_boxes {
        lassign $pin net p0 p1 p2 p3
        if {$net eq $name && $p0 <= $x0 && $p2 >= $x1 && $p1 <= $y0 && $p3 >= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend bare "$name at x [format %.2f $x0]"
      }
    }
  }
}
item [expr {$straps > 0 && ![llength $bare]}] grid/pins "[llength $bare] of $straps upright TopMetal1 straps are no block pin [lrange $bare 0 3]"
item [expr {$high_signal == 0}] layers/signal_shapes "$high_signal signal shapes or pins above Metal5 or off the pin layers"

# Macros
foreach problem [macro_problems] {
  item 0 macros $problem
}
set macros [dict create]
foreach inst [block_instances] {
  dict set macros [$inst getName] $inst
}
item [expr {[dict size $macros] == 10}] macros/count "[dict size $macros] macros"

proc macro {pattern} {
  foreach {name inst} $::macros {
    if {[string match $pattern $name]} {
      return $inst
    }
  }
  return ""
}

# Orientations and strips
proc master_size_um {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size_um $sp_macro] sp_width sp_height
lassign [master_size_um $tp_macro] tp_width tp_height
foreach line {0 1 2 3} {
  set wanted [expr {$line < 2 ? "R0" : "MX"}]
  foreach parity {even odd} {
    set inst [macro *u_store_l${line}_$parity.*]
    if {$inst eq ""} {
      item 0 orientation "u_store_l${line}_$parity is missing"
      continue
    }
    set orient [$inst getOrient]
    item [expr {$orient eq $wanted}] orientation "[$inst getName] $orient, wanted $wanted"
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$line < 2} {
      item [expr {abs($y1 - $core_top) < 0.01}] strips/flush "[$inst getName] top at $y1, core top at $core_top"
    } else {
      item [expr {abs($y0 - $core_bottom) < 0.01}] strips/flush "[$inst getName] bottom at $y0, core bottom at $core_bottom"
    }
  }
  set even [macro *u_store_l${line}_even.*]
  set odd [macro *u_store_l${line}_odd.*]
  if {$even ne "" && $odd ne ""} {
    set joint [expr {[um [[$odd getBBox] xMin]] - [um [[$even getBBox] xMax]]}]
    item [expr {abs($joint) < 0.01}] strips/abut "line $line: odd starts [format %.2f $joint] um after even ends"
  }
}
foreach {strip first second gap} [list north 0 1 $north_gap south 2 3 $south_gap] {
  set left [macro *u_store_l${first}_odd.*]
  set right [macro *u_store_l${second}_even.*]
  set start [macro *u_store_l${first}_even.*]
  set end [macro *u_store_l${second}_odd.*]
  if {$left eq "" || $right eq "" || $start eq "" || $end eq ""} {
    continue
  }
  set width [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
  item [expr {$width >= $gap && $width < $gap + $snap}] strips/gap "$strip gap [format %.2f $width] um, planned $gap"
  set centre [expr {([um [[$start getBBox] xMin]] + [um [[$end getBBox] xMax]]) / 2}]
  set offset [expr {$centre - ($core_left + $core_right) / 2}]
  item [expr {abs($offset) < $snap}] strips/centred "$strip strip centre [format %.2f $offset] um off the core's"
  set strip_box($strip) [list [um [[$start getBBox] xMin]] [um [[$start getBBox] yMin]] [um [[$end getBBox] xMax]] [um [[$start getBBox] yMax]]]
  set gap_box($strip) [list [um [[$left getBBox] xMax]] [um [[$left getBBox] yMin]] [um [[$right getBBox] xMin]] [um [[$left getBBox] yMax]]]
}

set first [macro *u_align_first.*]
set second [macro *u_align_second.*]
foreach {inst wanted label} [list $first MX u_align_first $second R0 u_align_second] {
  if {$inst eq ""} {
    item 0 orientation "$label is missing"
    continue
  }
  item [expr {[$inst getOrient] eq $wanted}] orientation "[$inst getName] [$inst getOrient], wanted $wanted"
  set right [um [[$inst getBBox] xMax]]
  item [expr {$core_right - $right < $snap && $right <= $core_right}] align/east "[$inst getName] ends [format %.2f [expr {$core_right - $right}]] um from the east core edge"
}
if {$first ne "" && $second ne ""} {
  item [expr {[[$second getBBox] yMin] > [[$first getBBox] yMax]}] align/order "u_align_second lies above u_align_first"
}

# Keep-outs
set row_boxes [lmap row [$block getRows] { box_um [$row getBBox] }]
foreach strip {north south} {
  if {![info exists gap_box($strip)]} {
    continue
  }
  set crossing [llength [lmap box $row_boxes { if {![overlaps $box $gap_box($strip)]} continue; set box }]]
  item [expr {$crossing == 0}] keepout/gap "$crossing rows in the $strip strip's centre gap"
}
set crowded {}
foreach {name inst} $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set halo [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
  foreach box $row_boxes {
    if {[overlaps $box $halo]} {
      lappend crowded $name
      break
    }
  }
}
item [expr {![llength $crowded]}] keepout/halo "rows within $macro_halo um of [llength $crowded] macros [lrange $crowded 0 3]"

# The register channel under each strip's pin edge must stay placeable.
foreach strip {north south} {
  if {![info exists strip_box($strip)]} {
    continue
  }
  lassign $strip_box($strip) x0 y0 x1 y1
  lassign $gap_box($strip) g0 - g1
  if {$strip eq "north"} {
    set channel [list $x0 [expr {$y0 - $register_channel}] $x1 [expr {$y0 - $macro_halo}]]
  } else {
    set channel [list $x0 [expr {$y1 + $macro_halo}] $x1 [expr {$y1 + $register_channel}]]
  }
  lassign $channel c0 c1 c2 c3
  set covered 0.0
  foreach box $row_boxes {
    lassign $box r0 r1 r2 r3
    set width [expr {min($r2, $c2) - max($r0, $c0)}]
    set height [expr {min($r3, $c3) - max($r1, $c1)}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + $width * $height}]
    }
  }
  set share [expr {100.0 * $covered / (($c2 - $c0) * ($c3 - $c1))}]
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [overlaps [box_um [$blockage getBBox]] $channel]} {
      incr blocked
    }
  }
  item [expr {$share >= 90.0 && $blocked == 0}] keepout/channel "$strip register channel [format %.1f $share] % rows, $blocked hard blockages"
}

# Utilization by the plan: standard cells without fill or decap over the core less the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {[info exists ::env(UTILIZATION_LIMIT)]} {
  set utilization_limit $::env(UTILIZATION_LIMIT)
}
# On the routed database the plan's figure must be met, not only bounded
if {[info exists ::env(UTILIZATION_BAND)]} {
  set low [expr {$utilization_limit - $::env(UTILIZATION_BAND)}]
  item [expr {$utilization <= $utilization_limit + $::env(UTILIZATION_BAND) && $utilization >= $low}] utilization \
    "[format %.1f $utilization] % of [format %.0f $free_area] um2, wanted $utilization_limit +/- $::env(UTILIZATION_BAND) %"
} else {
  item [expr {$utilization <= $utilization_limit}] utilization "[format %.1f $utilization] % of [format %.0f $free_area] um2, at most $utilization_limit %"
}

# Pins
# West and east pins stay below the shrunk revision's u_align_second and north channel
set shrink [expr {$flow_design eq "wagtail_shrink" ? 0.0 : [shrink_depth]}]
lassign [macro_box *u_align_second.*] - second_bottom - -
set ceiling [expr {min($second_bottom, $core_top - $sp_height - $register_channel) - $shrink}]
set north_order {}
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set side [expr {$x0 <= $die_left ? "west" : $x1 >= $die_right ? "east" : $y0 <= $die_bottom ? "south" : $y1 >= $die_top ? "north" : "inside"}]
  switch -glob -- $name {
    bf_* { set wanted west }
    hf_* { set wanted east }
    dp_* { set wanted north }
    default { set wanted south }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on the $side edge, wanted $wanted"
    continue
  }
  switch $side {
    west - east {
      if {$y >= $ceiling} {
        lappend misplaced "$name at y [format %.2f $y], above the shrunk revision's limit of [format %.2f $ceiling]"
      }
    }
    north {
      lassign $gap_box(north) g0 - g1
      if {$x <= $g0 || $x >= $g1} {
        lappend misplaced "$name at x [format %.2f $x], outside the north gap"
      }
      lappend north_order [list $x $name]
    }
    south {
      lassign $gap_box(south) g0 - g1
      if {$x <= $g0 || $x >= $g1} {
        lappend misplaced "$name at x [format %.2f $x], outside the south gap"
      }
    }
  }
}
set placed [lmap entry [lsort -real -index 0 $north_order] { lindex $entry 1 }]
set wanted [lmap port [get_ports {dp_valid dp_weak dp_line[*] dp_segment[*] dp_lag[*] dp_quality[*]}] { get_name $port }]
item [expr {$placed eq $wanted}] pins/order "north pins west to east: [lrange $placed 0 5] ..."
foreach problem $misplaced {
  item 0 pins $problem
}
if {![llength $misplaced]} {
  item 1 pins "every signal pin on its edge and in its window"
}

# Register channels
# Every register that takes an SRAM's read data, or drives its address, data
# or enables, directly or through buffers, has its centre in the 80 um
# channel under that macro's pin edge.
# A register that serves both macros of a line may sit under either of them.
set channels [dict create]
foreach {name inst} $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    set channel [list $x0 [expr {$y0 - $register_channel}] $x1 $y0]
  } else {
    set channel [list $x0 $y1 $x1 [expr {$y1 + $register_channel}]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach register [pin_registers $iterm] {
      dict set channels [$register getName] $name $channel
    }
  }
}
set in_channel 0
set astray {}
dict for {register served} $channels {
  set boxes [dict values $served]
  set c0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set c1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set c2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set c3 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  lassign [box_um [[$block findInst $register] getBBox]] r0 r1 r2 r3
  set x [expr {($r0 + $r2) / 2}]
  set y [expr {($r1 + $r3) / 2}]
  if {$c3 - $c1 <= $register_channel + 0.01 && $x >= $c0 && $x <= $c2 && $y >= $c1 && $y <= $c3} {
    incr in_channel
  } else {
    lappend astray "$register at [format "%.1f %.1f" $r0 $r1]"
  }
}
item [expr {$in_channel > 0 && ![llength $astray]}] channels/registers "$in_channel registers at the SRAM pins in their channels, [llength $astray] outside [lrange $astray 0 3]"

# Band fence
# The interpolator's and combiner's cells stay in the box that the floorplan
# fenced them into for global placement.
set fence [odb::dbStringProperty_find $block fence_band]
if {$fence eq "NULL"} {
  item 0 band/fence "the database has no fence_band box"
} else {
  lassign [$fence getValue] f0 f1 f2 f3
  set members [unit_members $band_units]
  set inside 0
  set outside {}
  foreach inst $members {
    lassign [box_um [$inst getBBox]] b0 b1 b2 b3
    if {$b0 >= $f0 - $snap && $b2 <= $f2 + $snap && $b1 >= $f1 - $snap && $b3 <= $f3 + $snap} {
      incr inside
    } else {
      lappend outside [$inst getName]
    }
  }
  set share [expr {[llength $members] ? 100.0 * $inside / [llength $members] : 0.0}]
  item [expr {[llength $members] > 0 && $share >= 99.0}] band/fence "[format %.2f $share] % of [llength $members] cells of $band_units inside [format "%.1f %.1f %.1f %.1f" $f0 $f1 $f2 $f3], outside [lrange $outside 0 3]"
}

# Scan
set flops 0
set plain {}
set open 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  incr flops
  if {![string match $scan_cell_pattern $master]} {
    lappend plain [$inst getName]
    continue
  }
  foreach pin {SCD SCE} {
    set term [$inst findITerm $pin]
    if {[$term getNet] eq "NULL"} {
      incr open
    }
  }
}
item [expr {![llength $plain]}] scan/flops "[llength $plain] of $flops flip-flops are not scan flops [lrange $plain 0 3]"
item [expr {$open == 0}] scan/chains [expr {$open ? "not stitched: $open scan inputs and enables of $flops flops have no net" : "every scan flop is on a chain"}]

# Spares
# Every island holds the whole mix, fixed, its inputs on its own tie nets and
# its outputs open, and its gates and ties are dont_touch.
# A metal-only change lists the spares that it wires into the design
# (USED_SPARES): every input of theirs must be on a driven net, which an
# unused input's island tie is.
set used_spares {}
if {[info exists ::env(USED_SPARES)]} {
  set handle [open $::env(USED_SPARES)]
  set used_spares [split [string trim [read $handle]]]
  close $handle
}
set islands [dict create]
set spare_faults {}
foreach inst [spare_instances] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> island kind index]} {
    lappend spare_faults "[$inst getName] is named outside the pattern"
    continue
  }
  dict lappend islands $island $inst
}
set wanted_mix [dict create]
foreach entry $spare_mix {
  lassign $entry master count kind
  dict set wanted_mix $kind [list $master $count]
}
dict for {island members} $islands {
  set mix [dict create]
  foreach inst $members {
    regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
    dict incr mix $kind
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend spare_faults "[$inst getName] is not fixed"
    }
    if {$kind ne "dff" && ![$inst isDoNotTouch]} {
      lappend spare_faults "[$inst getName] is not dont_touch"
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$term getNet]
      if {[$inst getName] in $used_spares} {
        if {[$term isInputSignal] && ($net eq "NULL" || [$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]])} {
          lappend spare_faults "[$inst getName]/[[$term getMTerm] getName] of a used spare is on no driven net"
        }
        continue
      }
      if {$kind in $spare_open_kinds} {
        if {$net ne "NULL"} {
          lappend spare_faults "[$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
        }
        continue
      }
      if {[$term isInputSignal] && ($net eq "NULL" || ![string match spare_${island}_low_* [$net getName]])} {
        lappend spare_faults "[$inst getName]/[[$term getMTerm] getName] is not on its island's tie"
      }
      if {[$term isOutputSignal] && $kind ne "tie" && $net ne "NULL"} {
        lappend spare_faults "[$inst getName]/[[$term getMTerm] getName] drives [$net getName]"
      }
    }
  }
  dict for {kind entry} $wanted_mix {
    if {![dict exists $mix $kind] || [dict get $mix $kind] != [lindex $entry 1]} {
      lappend spare_faults "island $island has [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}] $kind, not [lindex $entry 1]"
    }
  }
}
set spare_area [expr {[dict size $islands] * [spare_island_area]}]
foreach name $used_spares {
  if {[[ord::get_db_block] findInst $name] eq "NULL" || ![string match spare_* $name]} {
    lappend spare_faults "no used spare $name"
  }
}
item [expr {[dict size $islands] == $spare_islands && ![llength $spare_faults]}] spares/islands \
  "[dict size $islands] islands of $spare_islands, [llength [spare_instances]] cells, [llength $used_spares] used, [format %.1f $spare_area] um2[expr {[llength $spare_faults] ? ", [llength $spare_faults] faults: [lrange $spare_faults 0 3]" : ""}]"

# Revision field: each bit's pair abuts in one row, fixed and dont_touch, and
# the bit reads the cell that the revision selects: the REVISION of
# rtl/axi_regs.sv, unless the environment's REVISION says otherwise.
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
} else {
  set handle [open rtl/axi_regs.sv]
  set rtl_text [read $handle]
  close $handle
  if {![regexp {localparam logic \[7:0\]\s+REVISION = 8'h([0-9A-Fa-f]{2});} $rtl_text -> hex]} {
    puts "FAIL revision: no REVISION in rtl/axi_regs.sv"
    exit 1
  }
  set revision 0x$hex
}
set revision_faults {}
if {[catch {revision_cells} cells]} {
  lappend revision_faults $cells
  set cells {}
}
foreach {high low} $cells {
  set hb [$high getBBox]
  set lb [$low getBBox]
  if {[$hb yMin] != [$lb yMin] || [$hb xMax] != [$lb xMin]} {
    lappend revision_faults "[$high getName] and [$low getName] do not abut"
  }
  foreach inst [list $high $low] {
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      lappend revision_faults "[$inst getName] is not fixed and dont_touch"
    }
  }
  regexp {g_bit\\?\[(\d+)} [$high getName] -> bit
  set used [expr {($revision >> $bit) & 1 ? $high : $low}]
  set unused [expr {($revision >> $bit) & 1 ? $low : $high}]
  foreach {inst wanted} [list $used 1 $unused 0] {
    set connected 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
        set connected 1
      }
    }
    if {$connected != $wanted} {
      lappend revision_faults "bit $bit: [$inst getName] [expr {$wanted ? "drives nothing" : "drives a load"}]"
    }
  }
}
item [expr {[llength $cells] == 16 && ![llength $revision_faults]}] spares/revision \
  "[llength $cells] tie cells of the revision field[expr {[llength $revision_faults] ? ", [llength $revision_faults] faults: [lrange $revision_faults 0 3]" : ", each bit's pair abutting, revision [format 0x%02X $revision]"}]"

# Open items
# The project's own rows of the pending list have keys without a colon. A
# row floorplan_NAME stands for the item NAME with / read as _, so that
# floorplan_scan_chains covers scan/chains. A listed miss prints as OPEN, and
# a row whose item passes is stale and fails.
set listed [dict create]
set failures 0
if {[llength $pending_files] > 1} {
  puts "FAIL pending there are two lists of open items, [join $pending_files { and }]"
  incr failures
}
if {$pending_file ne "" && [file exists $pending_file]} {
  if {[catch {set handle [open $pending_file]; set text [read $handle]; close $handle} message]} {
    puts "FAIL pending cannot read $pending_file: $message"
    incr failures
  } else {
    set number 0
    foreach line [split $text \n] {
      incr number
      if {[string trim $line] eq "" || [regexp {^\s*#} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(\S.*)$} [string trim $line] -> key reason]} {
        puts "FAIL pending $pending_file line $number has no reason: $line"
        incr failures
        continue
      }
      if {[string first : $key] < 0 && [string match floorplan_* $key]} {
        dict set listed $key $reason
      }
    }
  }
}

# CHECK_ITEMS keeps only the items under the names it lists (CI's floorplan-level check of the shrunk revision)
if {[info exists ::env(CHECK_ITEMS)]} {
  set prefixes $::env(CHECK_ITEMS)
  set items [lsearch -all -inline -regexp $items "^\\S+ (?:[join $prefixes |])(?:/|\\s)"]
  set listed [dict filter $listed script {key reason} {
    expr {[llength [lmap prefix $prefixes { expr {[string match floorplan_${prefix}* $key] ? 1 : [continue]} }]] > 0}
  }]
  if {![llength $items]} {
    puts "FAIL items no item matches CHECK_ITEMS $prefixes"
    incr failures
  }
}

set missed [dict create]
foreach entry $items {
  lassign $entry passed name detail
  set key floorplan_[string map {/ _} $name]
  if {$passed} {
    puts "PASS $name $detail"
  } elseif {[dict exists $listed $key]} {
    puts "OPEN $name $detail ($pending_file: [dict get $listed $key])"
    dict set missed $key 1
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}
dict for {key reason} $listed {
  if {![dict exists $missed $key]} {
    puts "FAIL pending $key is listed in $pending_file, but nothing under it fails"
    incr failures
  }
}

set open [dict size $missed]
puts "CHECK FLOORPLAN [expr {$failures ? "FAIL ($failures)" : "PASS"}][expr {$open ? ", $open open" : ""}] $db_file"
exit [expr {$failures ? 1 : 0}]
