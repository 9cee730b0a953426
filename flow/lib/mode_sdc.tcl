# SDC of one mode (SDC_MODE) for hand-off, written out by the tool so that
# the port budgets, which the project's SDC computes from the layout's mean
# clock arrival, stand as plain numbers and reference pins.
#
# The SDC picks each budget's reference register from the clock arrivals when
# it is read, so it is read after the final parasitics of the slow and the fast
# corner, as sign-off reads it, and the register is the one nearest the mean
# at both. make check-sdc-reference measures the written register against
# each corner's mean in a session of its own.

source flow/lib/common.tcl
set mode $::env(SDC_MODE)
set final_db $build_dir/6_final.odb
read_views
read_db $final_db

# Parasitics of this database only
set source $build_dir/final_spef.source
if {![file exists $source]} {
  fail "no $source"
}
set handle [open $source]
set recorded [string trim [read $handle]]
close $handle
set db_hash [lindex [exec sha256sum $final_db] 0]
if {$recorded ne $db_hash} {
  fail "the final SPEF was extracted from another database (hash $recorded, $final_db has $db_hash)"
}
foreach corner $corner_names {
  set spef $build_dir/final_$corner.spef
  if {![file exists $spef]} {
    fail "no $spef"
  }
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
file mkdir $build_dir/views
write_sdc -no_timestamp -digits 4 $build_dir/views/$mode.sdc
