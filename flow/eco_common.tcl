# ============================================================================
# eco_common.tcl  Procedures shared by the ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Start cells held
# ----------------------------------------------------------------------------
# Locks every cell that the start database holds, so that the legalizer moves
# only cells of the ECO, and returns their status and place
proc hold_start_cells {block start_names} {
  set held [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
      continue
    }
    dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
  return $held
}

# Gives the held cells their status back and stops if one has moved
proc release_start_cells {held stage} {
  set moved 0
  dict for {inst state} $held {
    lassign $state status location
    if {[$inst getLocation] ne $location} {
      incr moved
    }
    $inst setPlacementStatus $status
  }
  if {$moved > 0} {
    error "$stage: $moved start cells moved"
  }
}

# Names of the cells of the start database, which eco_patch lists
proc start_cell_names {eco_dir} {
  set names [dict create]
  set file [open $eco_dir/patch/start_cells.txt]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $file
  return $names
}

# ----------------------------------------------------------------------------
# Cone of the change
# ----------------------------------------------------------------------------
# The new cells, the cells that drive them and every combinational cell that
# their outputs reach before a register, macro or port. Timing repair may
# change these and nothing else.
proc change_cone {block new_names} {
  set cone [dict create]
  set queue {}
  foreach name $new_names {
    set inst [$block findInst $name]
    dict set cone $inst 1
    lappend queue $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT" && ![is_sequential [$other getInst]]} {
          dict set cone [$other getInst] 1
        }
      }
    }
  }
  while {[llength $queue] > 0} {
    set inst  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {[$other getIoType] ne "INPUT" || [dict exists $cone $load] || [is_sequential $load]} {
          continue
        }
        dict set cone $load 1
        lappend queue $load
      }
    }
  }
  return $cone
}

# Flops, latches, clock gates and macros end the cone
proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]}
}
