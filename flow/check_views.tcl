# Hand-off views read back as the top reads them: the LEF abstract in
# openroad (CHECK_VIEW=lef) or a Liberty model in sta (CHECK_VIEW=slow, typ
# or fast). CHECK_FILE names another copy of the view.

source flow/lib/design.tcl
set view $::env(CHECK_VIEW)
set netlist $build_dir/6_final.v
set def $build_dir/6_final.def
set file [expr {$view eq "lef" ? "$build_dir/views/$flow_design.lef" : "$build_dir/views/${flow_design}_$view.lib"}]
if {[info exists ::env(CHECK_FILE)]} {
  set file $::env(CHECK_FILE)
}
set failures 0

proc verdict {passed item detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc finish {file} {
  puts "CHECK VIEWS [expr {$::failures ? "FAIL" : "PASS"}] $file"
  exit [expr {$::failures ? 1 : 0}]
}

foreach needed [list $file $netlist $def] {
  if {![file exists $needed]} {
    verdict 0 read "no file $needed"
    finish $file
  }
}

if {$view eq "lef"} {
  read_lef $tech_lef
  if {[catch {read_lef $file} message]} {
    verdict 0 lef/read "$file: $message"
    finish $file
  }
  set master [[ord::get_db] findMaster $design_top]
  if {$master eq "NULL"} {
    verdict 0 lef/macro "$file has no macro $design_top"
    finish $file
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Size against the DEF's die
  set handle [open $def]
  while {[gets $handle line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      break
    }
  }
  close $handle
  if {![info exists def_units] || ![info exists x1]} {
    verdict 0 lef/size "no UNITS or DIEAREA in $def"
    finish $file
  }
  set die [format "%.3f x %.3f" [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
  set size [format "%.3f x %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  verdict [expr {$size eq $die && [$master isBlock]}] lef/size "macro $size um, CLASS [$master getType], die $die um"

  # Supply pins
  foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    set layers {}
    set shapes 0
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          incr shapes
        }
      }
    }
    set layers [lsort -unique $layers]
    verdict [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && $layers eq $supply_top_layer}] lef/supply \
      "$net: [expr {$mterm eq "NULL" ? "no pin" : "[$mterm getSigType], $shapes shapes on $layers"}]"
  }

  # Obstructions
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  set blocked [lsort -unique $blocked]
  verdict [expr {$blocked eq {Metal1 Metal2 Metal3 Metal4 Metal5}}] lef/obstructions "on [expr {[llength $blocked] ? $blocked : "no layer"}]"

  # A pin for every port of the netlist
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design_top
  set missing {}
  set wrong {}
  set ports [get_ports *]
  foreach port $ports {
    set name [get_name $port]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || ![llength [$mterm getMPins]]} {
      lappend missing $name
    } elseif {[string tolower [$mterm getIoType]] ne [get_property $port direction]} {
      lappend wrong "$name [$mterm getIoType]"
    }
  }
  verdict [expr {![llength $missing]}] lef/pins "[llength $ports] ports in $netlist, [llength $missing] without a pin [lrange $missing 0 9]"
  verdict [expr {![llength $wrong]}] lef/directions "[llength $wrong] pins of another direction [lrange $wrong 0 9]"
  finish $file
}

# Liberty model
set corner $view
if {[catch {read_liberty $file} message]} {
  verdict 0 liberty/read "$file: $message"
  finish $file
}
set library [sta::find_liberty ${flow_design}_$corner]
if {$library eq "NULL"} {
  verdict 0 liberty/read "$file has no library ${flow_design}_$corner"
  finish $file
}
set model [$library find_liberty_cell $design_top]
if {$model eq "NULL"} {
  verdict 0 liberty/cell "$file has no cell $design_top"
  finish $file
}

# The netlist at the same corner gives the ports, and the clocks that time
# each one in the functional mode as the model sees it.
dict set corner_cells typ typ_1p20V_25C
dict set corner_macros typ typ_1p20V_25C
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_top
# The model's own SDC, in which the bus ports count from clk (flow/lib/timing_model.tcl)
set model_sdc $build_dir/func_model.sdc
if {![file exists $model_sdc]} {
  verdict 0 read "no file $model_sdc"
  finish $file
}
set ::clock_tree_built 1
read_sdc $model_sdc

# Ports
set missing {}
set wrong {}
set ports [get_ports *]
foreach port $ports {
  set name [get_name $port]
  set pin [$model find_liberty_port $name]
  if {$pin eq "NULL"} {
    lappend missing $name
  } elseif {[get_property $pin direction] ne [get_property $port direction]} {
    lappend wrong "$name [get_property $pin direction]"
  }
}
verdict [expr {![llength $missing]}] liberty/pins "[llength $ports] ports in $netlist, [llength $missing] without a pin [lrange $missing 0 9]"
verdict [expr {![llength $wrong]}] liberty/directions "[llength $wrong] pins of another direction [lrange $wrong 0 9]"

# Arcs of the model
set arcs {}
foreach arc_set [$model timing_arc_sets] {
  set from [$arc_set from]
  if {$from ne "NULL"} {
    dict set arcs [[$arc_set to] name] [$from name] [$arc_set role] 1
  }
}

# Each check on a register that an input reaches needs a setup or hold arc
# from the clock's port, and each clocked output an arc from that port. A
# clock generated inside the block has no port, so its ports are listed.
set present [dict create]
set absent {}
set inner [dict create]
foreach port $ports {
  set name [get_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  set ends [find_timing_paths {*}[expr {$input ? "-from" : "-to"}] $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 1]
  foreach end $ends {
    set clock [$end target_clk]
    set role [expr {$input ? [$end check_role] : "Reg Clk to Q"}]
    if {$clock eq "NULL" || $role ni {setup hold recovery removal "Reg Clk to Q"}} {
      continue
    }
    set clock_port ""
    foreach source [get_property $clock sources] {
      if {[$source is_top_level_port]} {
        set clock_port [get_full_name $source]
      }
    }
    if {$clock_port eq ""} {
      dict set inner [get_name $clock] $name 1
    } elseif {![dict exists $arcs $name $clock_port $role]} {
      lappend absent "$name $role"
    } else {
      dict set present "$name $role" 1
    }
  }
}
set absent [lsort -unique $absent]
verdict [expr {[dict size $present] && ![llength $absent]}] liberty/arcs \
  "[dict size $present] arcs of ports timed on a clock port, [llength $absent] missing [lrange $absent 0 9]"
dict for {clock_name names} $inner {
  verdict 0 liberty/generated "[dict size $names] ports timed on $clock_name, a clock generated inside the block, have no arc: [lrange [dict keys $names] 0 9]"
}
finish $file
