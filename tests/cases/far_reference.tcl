# A broken hand-off SDC for make check-sdc-reference-fails: a copy of
# views/func.sdc whose clk budgets count from the register farthest from the
# mean clock arrival at the slow corner (FAR_SDC names the copy).

source flow/lib/common.tcl
source /opt/signoff/sdc.tcl
set final_db $build_dir/6_final.odb
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners slow
foreach lib [corner_libs slow] {
  read_liberty -corner slow $lib
}
read_db $final_db
read_spef $build_dir/final_slow.spef
set ::clock_tree_built 1
read_sdc $build_dir/views/func.sdc
set_propagated_clock [all_clocks]

lassign [::clock_arrival::measure clk] name pins means
set mean [dict get $means [lindex [dict keys $means] 0]]
set far ""
set far_offset 0
dict for {pin corners} $pins {
  dict for {corner time} $corners {
    if {abs($time - $mean) > $far_offset} {
      set far_offset [expr {abs($time - $mean)}]
      set far [sta::get_full_name $pin]
    }
  }
}
if {$far eq ""} {
  puts "far_reference: no register of clk"
  exit 1
}
set handle [open $build_dir/views/func.sdc]
set text [read $handle]
close $handle
set lines {}
set changed 0
foreach line [split $text \n] {
  if {[regexp {\-clock \[get_clocks \{?clk\}?\]} $line] && [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> old]} {
    set line [string map [list "{$old}" "{$far}"] $line]
    incr changed
  }
  lappend lines $line
}
if {$changed == 0} {
  puts "far_reference: no clk budget with a reference pin in views/func.sdc"
  exit 1
}
set handle [open $::env(FAR_SDC) w]
puts -nonewline $handle [join $lines \n]
close $handle
puts [format "far_reference: %d budgets now count from %s, %.1f ps from the mean" $changed $far [expr {$far_offset * 1e12}]]
