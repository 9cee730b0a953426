# Parasitics of a routed database at the slow and fast corners, extracted as sign-off extracts them, and its timing

source flow/lib/common.tcl
source $design_dir/clock.tcl
source flow/lib/routing.tcl
set stage $::env(EXTRACT_STAGE)
read_views
read_db $::env(IN_DB)

# Sign-off extracts with the kit's own OpenRCX rules and the technology LEF's
# cut resistances, and scales the capacitance by 1.12 at the slow corner and
# 0.88 at the fast one. The platform's rules read 0.36 ns more setup slack
# than sign-off on run 012. Extraction rewrites the router's patches, so it
# runs in a session of its own and the database is not written.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
# The final stage's extraction also gives the typical corner (factor 1) for
# the hand-off views and the insertion check. A file beside the SPEF records
# the hash of the database that it was extracted from, so that a reader can
# refuse a SPEF of another database.
define_process_corner -ext_model_index 0 X
set factors {slow 1.12 fast 0.88}
if {$stage eq "final"} {
  set factors {slow 1.12 typ 1.0 fast 0.88}
}
foreach {corner factor} $factors {
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $build_dir/${stage}_$corner.spef
  # adjust_rc scales by the new factor over the last one, and a new
  # extraction does not reset it, so the next corner starts from 1.
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}
set handle [open $build_dir/${stage}_spef.source w]
puts $handle [lindex [exec sha256sum $::env(IN_DB)] 0]
close $handle
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${stage}_$corner.spef
}
# The SDC picks the port budgets' reference register from the clock arrivals
# when it is read, so it is read after the parasitics, as sign-off reads it.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage $stage
report_timing $stage
