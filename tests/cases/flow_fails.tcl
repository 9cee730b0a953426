# Shows that the flow's own checks stop it on each kind of bad input, and pass the good one

source flow/lib/common.tcl

# Here a failed check raises an error that the cases catch, where the flow would exit.
proc fail {message} {
  error "FLOW FAIL: $message"
}

set outcomes {}
proc expect {label wanted script} {
  set failed [catch {uplevel 1 $script} message]
  set flow_failed [expr {$failed && [string match "FLOW FAIL:*" $message]}]
  if {$failed && !$flow_failed} {
    puts "ERROR $label: $message"
    lappend ::outcomes 0
    return
  }
  set right [expr {$wanted eq "fails" ? $flow_failed : !$failed}]
  puts "[expr {$right ? "PASS" : "FAIL"}] $label [expr {$failed ? "stopped the flow: $message" : "passed"}]"
  lappend ::outcomes $right
}

read_views
read_db $build_dir/3_place.odb
layer_settings

# Outputs with no delay: func.sdc less the north edge's delays
set handle [open $sdc_func]
set lines [split [read $handle] \n]
close $handle
file mkdir $build_dir/tests
set reduced $build_dir/tests/func_without_lag.sdc
set handle [open $reduced w]
puts $handle [join [lsearch -all -inline -not $lines {*$lag_out*}] \n]
close $handle
expect read_reduced passes { read_constraints $reduced }
expect unconstrained fails { check_constraints flow_fails }

# The good database and constraints
expect constraints passes { read_constraints }
expect check_setup passes { check_constraints flow_fails }
expect legal passes { check_legal flow_fails }
expect macros passes { check_macros }
expect supplies passes { check_supplies }

# A constraint that names nothing
expect unmatched fails { read_constraints tests/cases/unmatched_port.sdc }

# A cell moved onto another
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend cells $inst
  }
  if {[llength $cells] == 2} {
    break
  }
}
lassign $cells mover target
set home [$mover getLocation]
$mover setLocation {*}[$target getLocation]
expect overlapping_cells fails { check_legal flow_fails }
$mover setLocation {*}$home
expect legal_again passes { check_legal flow_fails }

# A macro moved onto its neighbour
foreach inst [block_instances] {
  if {[string match *u_store_l0_odd.* [$inst getName]]} {
    set moved $inst
  }
}
lassign [$moved getOrigin] x y
$moved setPlacementStatus PLACED
$moved setOrigin [expr {$x - 100000}] $y
expect overlap fails { check_macros }
$moved setOrigin [expr {$x + 1}] $y
expect off_grid fails { check_macros }
$moved setOrigin $x $y
$moved setPlacementStatus LOCKED
expect restored passes { check_macros }

# A macro cut off from the grid: its straps and vias go
set box [$moved getBBox]
set cut 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape yMin] >= [$box yMin] - 5000 && [$shape yMax] <= [$box yMax] + 5000 && [$shape xMin] >= [$box xMin] - 5000 && [$shape xMax] <= [$box xMax] + 5000} {
        odb::dbSBox_destroy $shape
        incr cut
      }
    }
  }
}
puts "removed $cut supply shapes over [$moved getName]"
expect supply fails { check_supplies }

set passed [llength [lsearch -all $outcomes 1]]
puts "FLOW CHECKS $passed passed, [expr {[llength $outcomes] - $passed}] failed"
exit [expr {$passed == [llength $outcomes] ? 0 : 1}]
