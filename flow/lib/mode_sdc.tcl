# SDC of one mode (SDC_MODE) for hand-off, written out by the tool so that
# the port budgets, which the project's SDC computes from the layout's mean
# clock arrival, stand as plain numbers and reference pins

source flow/lib/common.tcl
set mode $::env(SDC_MODE)
read_views
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
file mkdir $build_dir/views
write_sdc -no_timestamp -digits 4 $build_dir/views/$mode.sdc
