# Synthesis of the block to the kit's slow corner

yosys -import
source flow/lib/design.tcl

set netlist $build_dir/1_synth.v
set cell_lib [lindex [corner_libs slow] 0]
set macro_libs [lrange [corner_libs slow] 1 end]
set dont_use [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]
file mkdir $reports_dir

# Kit cells and SRAMs as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$macro_libs

# Sources
read_slang -D SYNTHESIS --top $design_top --keep-hierarchy {*}$::env(DESIGN_FILES)
hierarchy -check -top $design_top

# Generic synthesis
synth -top $design_top -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Registers keep the names of the nets they drive, which the equivalence proofs match on.
splitnets
yosys rename -wire t:*DFF*

# Mapping
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $abc_script -liberty $cell_lib {*}$dont_use -constr $constraints -D [expr {round($clock_period_ns * 1000)}]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# Checks and reports
tee -o $reports_dir/synth_check.txt check
check -assert -mapped
set stat_libs [concat {*}[lmap lib [list $cell_lib {*}$macro_libs] { list -liberty $lib }]]
tee -o $reports_dir/synth_stat.txt stat {*}$stat_libs

# Cell count without ABC's buffers and the ties, which the floorplan stage removes or spreads
set stat [tee -q -s result.json stat -json {*}$stat_libs]
set tally [dict create logic 0 logic_area 0.0 buffer 0 buffer_area 0.0 tie 0 tie_area 0.0 macro 0 macro_area 0.0]
dict for {type count} [dict get $stat design num_cells_by_type] {
  set area [expr {$count * [rtlil::get_attr -mod -string $type area]}]
  switch -glob $type {
    sg13g2_buf_* { set kind buffer }
    sg13g2_tie* { set kind tie }
    RM_IHPSG13_* { set kind macro }
    default { set kind logic }
  }
  dict incr tally $kind $count
  dict set tally ${kind}_area [expr {[dict get $tally ${kind}_area] + $area}]
}
set summary [join [lmap kind {logic buffer tie macro} {
  format "%-8s %8d cells %12.1f um2" $kind [dict get $tally $kind] [dict get $tally ${kind}_area]
}] \n]
set handle [open $reports_dir/synth_cells.txt w]
puts $handle $summary
close $handle
log $summary

write_verilog -noattr -noexpr -nohex -nodec $netlist
