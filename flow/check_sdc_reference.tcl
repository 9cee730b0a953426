# Hand-off SDC reference check: every -reference_pin register that a hand-off
# SDC names must sit at its clock's mean arrival, from which sign-off counts
# the port budgets, within REFERENCE_LIMIT_PS (default 10 ps). One mode and one
# corner a session (REFERENCE_SESSION="MODE CORNER"), on the final database and
# that corner's final SPEF, as sign-off times them.
#
# Prints "PASS reference MODE CORNER CLOCK PIN: offset X ps" or FAIL for each
# register, and "FAIL sdc_reference ..." where the check cannot run; exits 1 on
# any FAIL.

source flow/lib/common.tcl
source /opt/signoff/sdc.tcl
lassign $::env(REFERENCE_SESSION) mode corner
set sdc [expr {[info exists ::env(REFERENCE_SDC)] ? $::env(REFERENCE_SDC) : "$build_dir/views/$mode.sdc"}]
set limit_ps [expr {[info exists ::env(REFERENCE_LIMIT_PS)] ? $::env(REFERENCE_LIMIT_PS) : 10.0}]
set final_db $build_dir/6_final.odb
dict set corner_cells typ typ_1p20V_25C
dict set corner_macros typ typ_1p20V_25C

proc stop {message} {
  puts "FAIL sdc_reference $::mode $::corner: $message"
  exit 1
}

foreach file [list $sdc $final_db $build_dir/final_$corner.spef $build_dir/final_spef.source] {
  if {![file exists $file]} {
    stop "no $file"
  }
}
set handle [open $build_dir/final_spef.source]
set recorded [string trim [read $handle]]
close $handle
if {$recorded ne [lindex [exec sha256sum $final_db] 0]} {
  stop "the final SPEF was extracted from another database"
}

# The registers that the SDC names, with their clocks
set handle [open $sdc]
set text [read $handle]
close $handle
set references {}
foreach line [split $text \n] {
  if {![string match {*-reference_pin*} $line]} {
    continue
  }
  # write_sdc braces a name with brackets: -reference_pin [get_pins {a.b[3]$_DFF_P_/CLK}]
  if {![regexp {\-clock \[get_clocks \{?([^\]\}\s]+)\}?\]} $line -> clock]
      || !([regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]
           || [regexp {\-reference_pin \[get_pins ([^\s\{\}\[\]]+)\]} $line -> pin])} {
    stop "unparsed line: $line"
  }
  dict set references "$clock $pin" 1
}
if {[dict size $references] == 0} {
  stop "$sdc names no -reference_pin"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $final_db
read_spef $build_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set failed 0
foreach key [dict keys $references] {
  lassign $key clock name
  lassign [::clock_arrival::measure $clock] clock_name pins means
  if {![dict size $means]} {
    stop "no register arrival of $clock"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    stop "no pin $name"
  }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival $clock_name]} {
    stop "$name has no rising arrival of $clock"
  }
  dict for {sta_corner time} [dict get $arrival $clock_name] {
    set offset [expr {($time - [dict get $means $sta_corner]) * 1e12}]
    set verdict [expr {abs($offset) <= $limit_ps ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s reference %s %s %s %s: offset %+.1f ps from the mean arrival %.4f ns (limit %.1f ps)" \
      $verdict $mode $corner $clock $name $offset [expr {[dict get $means $sta_corner] * 1e9}] $limit_ps]
  }
}
exit $failed
