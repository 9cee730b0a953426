# A copy of a final database with its first filler cell one site to the right

read_db $::env(IN_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    puts "moved [$inst getName] from $x $y"
    write_db $::env(OUT_DB)
    exit 0
  }
}
puts "no filler cell in $::env(IN_DB)"
exit 1
