# Liberty timing model of the final database at one corner (TIMING_CORNER)
# Each corner is written in a session of its own. With slow and fast loaded,
# the fast model took the slow corner's clock to output (1.95 to 2.19 ns on
# run 015, against 0.86 to 0.95 ns alone).

source flow/lib/common.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set corner $::env(TIMING_CORNER)
set final_db $build_dir/6_final.odb
set views_dir $build_dir/views
file mkdir $views_dir
dict set corner_cells typ typ_1p20V_25C
dict set corner_macros typ typ_1p20V_25C
if {![dict exists $corner_cells $corner]} {
  fail "no corner $corner, only [dict keys $corner_cells]"
}

# Parasitics of this database only
set spef $build_dir/final_$corner.spef
set source $build_dir/final_spef.source
foreach file [list $spef $source] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
set handle [open $source]
set recorded [string trim [read $handle]]
close $handle
set db_hash [lindex [exec sha256sum $final_db] 0]
if {$recorded ne $db_hash} {
  fail "$spef was extracted from another database (hash $recorded, $final_db has $db_hash)"
}

# Views
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $final_db

# Constraints
# write_timing_model counts each input's driving cell into its arcs, the
# clock's too, which the top then counts a second time. With the SDC's
# sg13g2_buf_4 the fast model's clock to output was 77 ps longer and its
# holds up to 68 ps, so the model is written from a copy without it.
#
# write_timing_model gives arcs only against clocks on ports, so the AXI
# ports, timed on the generated clk_axi, would get none. clk_axi is clk
# through the divider's gate, whose edges are every second clk edge, so the
# model drops the generated clock and times the bus ports against clk. Their
# arcs then hold the real clock path through the gate, and the chip states
# the two-cycle relation on its side.
set handle [open $sdc_func]
set lines [split [read $handle] \n]
close $handle
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set generated [lsearch -all -regexp $lines {^\s*create_generated_clock\s.*-name clk_axi\s}]
set bus [lsearch -all $lines {*\[at_mean_arrival clk_axi\]*}]
if {[llength $generated] != 1 || [llength $bus] != 1} {
  fail "$sdc_func: expected one clk_axi generated clock and one bus budget on it, found [llength $generated] and [llength $bus]"
}
set lines [lreplace $lines [lindex $generated 0] [lindex $generated 0]]
set lines [lmap line $lines { string map {{[at_mean_arrival clk_axi]} {[at_mean_arrival clk]}} $line }]
set model_sdc $build_dir/func_model.sdc
set handle [open $model_sdc w]
puts $handle [join $lines \n]
close $handle
# The SDC picks the port budgets' reference register from the clock arrivals
# when it is read, so it is read after the parasitics, as sign-off reads it.
read_spef $spef
set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]

# Model
set model $views_dir/${flow_design}_$corner.lib
write_timing_model -library_name ${flow_design}_$corner -cell_name $design_top $model
report_worst_slack -max
report_worst_slack -min
puts "wrote $model"
