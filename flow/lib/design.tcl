# The revision's settings: FLOW_DESIGN names it, wagtail (the base) or
# wagtail_shrink, whose setup.tcl reads the base's and changes the outline.
set flow_design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "wagtail"}]
source flow/$flow_design/setup.tcl

# A trial's changed settings, for runs outside make
if {[info exists ::env(FLOW_TRIAL_SETTINGS)]} {
  source $::env(FLOW_TRIAL_SETTINGS)
}
