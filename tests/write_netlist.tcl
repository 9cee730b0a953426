# Writes the Verilog netlist of a database for the simulation checks

source flow/lib/design.tcl
foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "write_netlist: $name is not set"
    exit 1
  }
}
if {![file exists $::env(NETLIST_DB)]} {
  puts "write_netlist: no database $::env(NETLIST_DB)"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
