# ============================================================================
# region_supply.tcl  Switched supply of cells in the fence
# ============================================================================

# ----------------------------------------------------------------------------
# Region membership
# ----------------------------------------------------------------------------
# A part without a switched region (region_name empty) has no fence and no
# region members, and all its supply pins go on VDD and VSS.
proc inside_fence {inst} {
  if {$::region_name eq ""} {
    return 0
  }
  set block [ord::get_db_block]
  set fence [lindex [[$block findRegion $::region_name] getBoundaries] 0]
  set box   [$inst getBBox]
  expr {[$inst isPlaced] &&
        [$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
        [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}
}

# A cell belongs to the region when it is in the region's group or, once
# placed, lies inside the fence (taps and fill join no group).
proc region_members {} {
  set block   [ord::get_db_block]
  set members [dict create]
  if {$::region_name eq ""} {
    return $members
  }
  foreach inst [[$block findGroup $::region_name] getInsts] {
    dict set members $inst 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $members $inst] && [inside_fence $inst]} {
      dict set members $inst 1
    }
  }
  return $members
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
# global_connect puts every VDD pin on VDD, so run this after each call
proc connect_region_supply {} {
  if {$::region_name eq ""} {
    return
  }
  set block    [ord::get_db_block]
  set switched [$block findNet VDD_SW]
  set members  [region_members]
  foreach inst [dict keys $members] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne $switched} {
        $iterm connect $switched
      }
    }
  }
}

# Count supply pins by net and stop on any pin off its planned net, or on a
# logic cell placed on the wrong side of the fence edge
proc check_region_supply {} {
  set block   [ord::get_db_block]
  set group   [$block findGroup $::region_name]
  set members [region_members]
  set counts  [dict create VDD 0 VDD_SW 0 VSS 0]
  set wrong   0

  foreach inst [dict keys $members] {
    if {[$inst getGroup] ne $group && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      puts "region supply: always-on [$inst getName] lies inside the fence"
      incr wrong
    }
  }
  foreach inst [expr {$group eq "NULL" ? {} : [$group getInsts]}] {
    if {[$inst isPlaced] && ![inside_fence $inst]} {
      puts "region supply: [$inst getName] of $::region_name lies outside the fence"
      incr wrong
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set sig_type [[$iterm getMTerm] getSigType]
      if {$sig_type eq "POWER"} {
        set expected [expr {[dict exists $members $inst] ? "VDD_SW" : "VDD"}]
      } elseif {$sig_type eq "GROUND"} {
        set expected VSS
      } else {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {$wrong < 10} {
          puts "region supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
        incr wrong
        continue
      }
      dict incr counts $expected
    }
  }
  puts [format "region supply: %d instances in the region, pins on VDD %d, VDD_SW %d, VSS %d" \
    [dict size $members] [dict get $counts VDD] [dict get $counts VDD_SW] [dict get $counts VSS]]
  if {$wrong > 0} {
    error "region supply: $wrong cells or supply pins off their planned domain"
  }
}

# ----------------------------------------------------------------------------
# Clamp inputs
# ----------------------------------------------------------------------------
# A clamp's two inputs are told apart by the netlist, never by pin name, since
# timing repair may swap them. Each input is traced back through buffers and
# inverters to the cell that drives it: the data input is the one that a
# region cell drives, the enable the one that an always-on cell drives.
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return NULL
}

# Returns a dict from each clamp to the name of its data input pin, and stops
# on a clamp whose inputs do not come one from the region and one from outside
proc clamp_data_pins {members} {
  set block [ord::get_db_block]
  set pins  [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $::clamp_pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set data {}
    set enable {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set root [input_root $iterm]
      if {$root ne "NULL" && [dict exists $members $root]} {
        lappend data [[$iterm getMTerm] getName]
      } else {
        lappend enable [[$iterm getMTerm] getName]
      }
    }
    if {[llength $data] != 1 || [llength $enable] != 1} {
      error "region supply: clamp [$inst getName] has inputs {$data} from $::region_name and {$enable} from outside"
    }
    dict set pins $inst [lindex $data 0]
  }
  if {[dict size $pins] == 0} {
    error "region supply: no clamp matches $::clamp_pattern"
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Cells added by placement and repair
# ----------------------------------------------------------------------------
# Cells that placement and repair add join a group by their name, or none.
# A new cell belongs to the region when every load it drives is a region cell
# or the data input of a clamp, which also holds along chains of new buffers.
# Every other new cell is always-on and is legalized outside the fence. A
# buffer of the clamp enable stays always-on, since the enable must hold the
# clamps while VDD_SW is off.
proc drives_region_only {inst members data_pins} {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst} {
        continue
      }
      if {[dict exists $data_pins $load_inst]} {
        if {[[$load getMTerm] getName] ne [dict get $data_pins $load_inst]} {
          return 0
        }
      } elseif {![dict exists $members $load_inst]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

proc assign_new_cells {existing} {
  if {$::region_name eq ""} {
    return
  }
  set block   [ord::get_db_block]
  set group   [$block findGroup $::region_name]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing $inst]} {
      lappend new_cells $inst
      dict unset members $inst
    }
  }
  set data_pins [clamp_data_pins $members]

  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $new_cells {
      if {![dict exists $members $inst] && [drives_region_only $inst $members $data_pins]} {
        dict set members $inst 1
        set changed 1
      }
    }
  }

  set inside 0
  set moved 0
  foreach inst $new_cells {
    set in_region [dict exists $members $inst]
    set in_group  [expr {[$inst getGroup] eq $group}]
    if {$in_region && !$in_group} {
      $group addInst $inst
      incr moved
    } elseif {!$in_region && $in_group} {
      $group removeInst $inst
      incr moved
    }
    incr inside $in_region
  }
  puts "region supply: [llength $new_cells] new cells, $inside of them in $::region_name, $moved regrouped"
}
