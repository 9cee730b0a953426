# Prints the kit views that the stages read, for the stage stamps

source flow/lib/design.tcl
set views [list $tech_lef $cell_lef {*}$macro_lefs $platform_dir/setRC.tcl $abc_script]
foreach corner $corner_names {
  lappend views {*}[corner_libs $corner]
}
puts [join [lsort -unique $views] " "]
