# Units of the flat netlist

# Registers keep their unit's instance name, or the name of the top-level net
# that they drive. Those nets are listed here by the unit that drives them.
set top_net_units {
  align_buffer {second_read_data* first_read_data* second_pairs* first_pairs* combined_rows* lag_rows*}
  combiner_out {hf_* issue_row*}
  correlator {snapshot_*}
  lag_estimator {dp_* result_* centre_*}
}

proc register_unit {name} {
  if {[regexp {^u_([a-z_]+)\.} $name -> unit]} {
    if {[string match u_combiner_out.u_interpolator.* $name]} {
      return interpolator
    }
    return $unit
  }
  foreach {unit patterns} $::top_net_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return top
}

proc is_register {master} {
  return [expr {![$master isBlock] && [$master isSequential]}]
}

# Each gate gets the units of the registers whose input cones hold it, so a
# gate with one unit serves that unit alone.
proc gate_units {} {
  set units [dict create]
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register [$inst getMaster]]} {
      lappend queue $inst [register_unit [$inst getName]]
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach {inst unit} $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set gate [$driver getInst]
          set master [$gate getMaster]
          if {[$master isBlock] || [is_register $master]} {
            continue
          }
          set name [$gate getName]
          if {[dict exists $units $name] && $unit in [dict get $units $name]} {
            continue
          }
          dict lappend units $name $unit
          lappend next $gate $unit
        }
      }
    }
    set queue $next
  }
  return $units
}

# Unit of every placed cell: its own for a register, the only one for a gate,
# "shared" for a gate in several units' cones and "none" outside every cone
proc cell_units {} {
  set gates [gate_units]
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[is_register $master]} {
      dict set result $name [register_unit $name]
    } elseif {[dict exists $gates $name]} {
      set list [dict get $gates $name]
      dict set result $name [expr {[llength $list] == 1 ? [lindex $list 0] : "shared"}]
    } else {
      dict set result $name none
    }
  }
  return $result
}

# Registers of the given units, and gates that only those registers use
proc unit_members {units} {
  set gates [gate_units]
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[is_register $master]} {
      if {[register_unit $name] in $units} {
        lappend members $inst
      }
    } elseif {[dict exists $gates $name]} {
      set outside 0
      foreach unit [dict get $gates $name] {
        if {$unit ni $units} {
          set outside 1
          break
        }
      }
      if {!$outside} {
        lappend members $inst
      }
    }
  }
  return $members
}

# Registers that a macro pin reads or drives, directly or through buffers
proc pin_registers {iterm} {
  set found {}
  set seen [dict create]
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [$current getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] == [$current isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [$inst getMaster]
      if {[is_register $master]} {
        lappend found $inst
      } elseif {[transparent $inst]} {
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] != [$other isOutputSignal] && [$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL"} {
            lappend queue $next
          }
        }
      }
    }
  }
  return $found
}

# Ties and port buffers, which the tools add, join no group, and the global
# placer then keeps them out of the fence. Each one joins a group when every
# cell that it reaches through other such cells belongs to that group.
proc transparent {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs <= 1 && $outputs == 1}]
}

proc reached_groups {inst} {
  set groups {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set group [$neighbour getGroup]
        if {$group ne "NULL"} {
          dict set groups [$group getName] 1
        } elseif {[transparent $neighbour]} {
          lappend queue $neighbour
        } else {
          return {}
        }
      }
    }
  }
  return [dict keys $groups]
}

proc adopt_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![transparent $inst]} {
      continue
    }
    set groups [reached_groups $inst]
    if {[llength $groups] == 1} {
      [$block findGroup [lindex $groups 0]] addInst $inst
      incr adopted
    }
  }
  puts "$adopted added cells joined their group"
}

# The fences shape global placement only. They go before repair and
# legalization, whose buffers would join no group and be pulled out of the
# fence, and the legalizer's handling of groups failed on cells inside it
# (DPL-0017). The band's box stays on the block as property fence_band.
proc dissolve_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
