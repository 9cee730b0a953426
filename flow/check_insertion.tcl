# Clock insertion delay and SRAM clock lead, one openroad session per mode and corner

source flow/lib/design.tcl
source $design_dir/clock.tcl
set modes {func constraints/func.sdc shift constraints/shift.sdc}
set corners {slow typ fast}
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : $insertion_limit_ns}]
set lead_min [expr {[info exists ::env(SRAM_LEAD_MIN)] ? $::env(SRAM_LEAD_MIN) : $sram_lead_min_ns}]
set report [expr {[info exists ::env(INSERTION_REPORT)] ? $::env(INSERTION_REPORT) : "$reports_dir/check_insertion.txt"}]

# Sessions
# With two corners loaded, OpenSTA mixes them in a generated clock's latency
# (clk_axi read 1.30 ns at the fast corner, 0.98 alone), so each corner gets
# a session of its own, as in signoff.
set spef_prefix [expr {[info exists ::env(INSERTION_SPEF)] ? $::env(INSERTION_SPEF) : "$build_dir/final"}]
if {![info exists ::env(INSERTION_SESSION)]} {
  file mkdir [file dirname $report]
  if {![file exists $check_db]} {
    # The verdict goes into the report as well, so that no earlier run's figures stand there.
    set message "INSERTION CHECK FAIL: no database $check_db"
    set handle [open $report w]
    puts $handle $message
    close $handle
    puts $message
    exit 1
  }
  set ::env(INSERTION_DB_HASH) [lindex [exec sha256sum $check_db] 0]
  set lines {}
  set failed 0
  foreach {mode sdc} $modes {
    foreach corner $corners {
      set ::env(INSERTION_SESSION) [list $mode $corner $sdc]
      set status [catch {exec openroad -no_init -exit [info script] 2>@1} output]
      unset ::env(INSERTION_SESSION)
      set results [regexp -all -inline -line {^(?:PASS|FAIL|INFO) .*$} $output]
      if {[llength [lsearch -all -inline $results {FAIL parasitics*}]]} {
        lappend lines {*}$results
        set failed 1
        continue
      }
      if {$status || ![llength [lsearch -all -inline -regexp $results {^(PASS|FAIL) }]]} {
        lappend lines "FAIL session $mode $corner ended without results:"
        lappend lines {*}[lrange [split [string trim $output] \n] end-9 end]
        set failed 1
        continue
      }
      if {[llength [lsearch -all -inline $results FAIL*]]} {
        set failed 1
      }
      lappend lines {*}$results
    }
  }
  lappend lines [format "INSERTION CHECK %s (limit %.3f ns, SRAM lead at least %.3f ns, %s sha256 %s)" \
    [expr {$failed ? "FAIL" : "PASS"}] $limit $lead_min $check_db $::env(INSERTION_DB_HASH)]
  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  exit $failed
}

# One mode at one corner
lassign $::env(INSERTION_SESSION) mode corner sdc
source flow/lib/common.tcl
source /opt/signoff/sdc.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
dict set corner_cells typ typ_1p20V_25C
dict set corner_macros typ typ_1p20V_25C
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $check_db
layer_settings

# Parasitics: a routed database is timed on the ECO stage's SPEF of its
# corner, and only when the hash recorded beside it (flow/lib/extract.tcl) is
# that of the database; a missing or foreign SPEF fails the check. A database
# without wires is timed on placement estimates.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef ${spef_prefix}_$corner.spef
  set source ${spef_prefix}_spef.source
  if {![file exists $spef]} {
    puts "FAIL parasitics $mode $corner: no SPEF $spef"
    exit 1
  }
  if {![file exists $source]} {
    puts "FAIL parasitics $mode $corner: no record $source of the database that $spef was extracted from"
    exit 1
  }
  set handle [open $source]
  set recorded [string trim [read $handle]]
  close $handle
  if {$recorded ne $::env(INSERTION_DB_HASH)} {
    puts "FAIL parasitics $mode $corner: $spef was written from another database (hash $recorded, $check_db has $::env(INSERTION_DB_HASH))"
    exit 1
  }
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# The SDC picks the port budgets' reference register from the clock arrivals
# when it is read, so it is read after the parasitics, as sign-off reads it.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Late arrival of a clock pin's active edge, per clock, in ns
proc late_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set found {}
  if {$edge eq ""} {
    return $found
  }
  dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock_name key_corner key_edge
    if {$key_edge eq $edge} {
      dict set found $clock_name [expr {$seconds * 1e9}]
    }
  }
  return $found
}

proc stats {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# Insertion delay by clock
set late [dict create]
set slews [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict for {clock_name time} [late_arrivals $pin] {
    dict lappend late $clock_name $time
    dict lappend slews $clock_name [expr {1000 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
}
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $late $name]} {
    puts "FAIL insertion $mode $corner $name reaches no register"
    continue
  }
  lassign [stats [dict get $late $name]] earliest mean latest
  dict set means $name $mean
  set verdict [expr {$latest <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s insertion %-5s %-4s %-9s %5d pins  late arrival %.3f to %.3f ns, mean %.3f, limit %.3f  (%s)" \
    $verdict $mode $corner $name [llength [dict get $late $name]] $earliest $latest $mean $limit $parasitics]
  puts [format "INFO slew      %-5s %-4s %-9s clock pins up to %.0f ps" $mode $corner $name [tcl::mathfunc::max {*}[dict get $slews $name]]]
}
if {[dict exists $means clk] && [dict exists $means clk_axi]} {
  puts [format "INFO balance   %-5s %-4s clk_axi mean minus clk mean %+.3f ns" $mode $corner [expr {[dict get $means clk_axi] - [dict get $means clk]}]]
}

# SRAM clock lead
# Each macro clock pin that feeds a capture bank must arrive no later than
# the earliest register of that bank, on the midpoint of early and late.
proc midpoint {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock_name corners} $found {
    return [expr {[lindex [dict values $corners] 0] * 1e9}]
  }
  return ""
}

proc capture_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[capture_pins [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock] && [$inst findITerm CLK] ne "NULL"} {
      lappend found [sta::find_pin "[$inst getName]/CLK"]
    }
  }
  return $found
}

if {$mode eq "func"} {
  set checked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach clock_name $sram_clock_pins data_name $sram_data_pins {
      if {[$inst findITerm $clock_name] eq "NULL"} {
        continue
      }
      set captures {}
      foreach iterm [$inst getITerms] {
        if {[string match "$data_name*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend captures {*}[capture_pins [$iterm getNet]]
        }
      }
      if {![llength $captures]} {
        continue
      }
      set own [midpoint [sta::find_pin "[$inst getName]/$clock_name"]]
      set earliest [tcl::mathfunc::min {*}[lmap pin [lsort -unique $captures] { midpoint $pin }]]
      set lead [expr {$earliest - $own}]
      set verdict [expr {$lead >= $lead_min ? "PASS" : "FAIL"}]
      puts [format "%s sram_lead %-5s %-4s %-40s %s at %.3f ns, capture bank from %.3f ns, lead %+.3f ns" \
        $verdict $mode $corner [$inst getName] $clock_name $own $earliest $lead]
      incr checked
    }
  }
  if {!$checked} {
    puts "FAIL sram_lead $mode $corner no SRAM clock pin with a capture bank"
  }
}
