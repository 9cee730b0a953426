# Placement stage: global placement, repair and legalization

source flow/lib/common.tcl
read_views
read_db $build_dir/2_floorplan.odb
read_constraints
layer_settings
set_dont_use $dont_use_cells

# Port buffers
# buffer_ports passes over inputs under case analysis, so those get theirs here.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [all_inputs -no_clocks] {
  set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
  set masters [lsort -unique [lmap load [$net getITerms] { [[$load getInst] getMaster] getName }]]
  if {[llength $masters] && $masters ne $port_buffer} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name input_[get_name $port] -net_name [get_name $port]_buffered
  }
}

adopt_cells

# Global placement
set lower_bound [gpl::get_global_placement_uniform_density]
set density [expr {$lower_bound + (1.0 - $lower_bound) * $place_density_addon}]
puts [format "placement density %.3f over a lower bound of %.3f" $density $lower_bound]
# The routability mode reads the router's layer adjustments and inflates the
# fenced band by a third though global routing overflows nowhere, so it is off.
global_placement -density $density -timing_driven {*}$gpl_options
dissolve_fences
pull_into_channels
estimate_parasitics -placement

# Spare islands and the revision field, fixed before repair
# (doc/plan.rst, Spare cells and metal-only changes)
spare_place $spare_islands $reports_dir/spares.txt
revision_place $reports_dir/spares.txt
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
global_connect

# Legalization
legalize
optimize_mirroring
estimate_parasitics -placement

# Checks
check_legal place
check_macros
check_supplies
check_constraints place
report_stage place
report_timing place

write_db $build_dir/3_place.odb
