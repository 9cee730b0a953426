# LEF abstract of the final database

source flow/lib/design.tcl
set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/6_final.odb

# Abstract
set lef $views_dir/$flow_design.lef
write_abstract_lef -bloat_occupied_layers $lef

# Supply layer
# The writer also covers the whole die with a TopMetal1 obstruction. It is
# taken out, so that the top can land its TopMetal2 grid on the VDD and VSS
# stripes, and Metal1 to Metal5 stay blocked. Every TopMetal1 shape of the
# block, via pads included, lies inside those pins.
set handle [open $lef]
set text [read $handle]
close $handle
set removed [regsub -all {\n    LAYER TopMetal1 ;\n(?:     RECT [^\n]*\n)+} $text "\n" text]
if {$removed != 1} {
  puts "FLOW FAIL: expected one TopMetal1 obstruction in $lef, found $removed"
  exit 1
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "wrote $lef"
