# Floorplan stage: netlist to a floorplan with macros, pins and the power grid

source flow/lib/common.tcl
read_views
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints

# ABC's buffers
remove_buffers

# Scan flops
# scan_replace crashes on this kit once the power grid exists, so it runs first.
scan_replace

source $design_dir/floorplan.tcl
layer_settings

# Ties
# The revision field's tie cells are dont_touch from here on, so that tie
# repair, which gives each load a tie cell of its own, leaves both cells of
# each bit in place (doc/plan.rst, Spare cells and metal-only changes). The
# supplies are connected first, since global_connect passes over them then.
global_connect
revision_protect
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}
adopt_cells

# Checks
check_macros
check_supplies 1
check_constraints floorplan
report_stage floorplan

write_db $build_dir/2_floorplan.odb
