# ============================================================================
# region_assign_by_pin_name.tcl  Bad input of region_assign.tcl
# ============================================================================
# Brings back the rule of the earlier flow, which took a clamp's pin A for its
# data input whatever drove it. region_assign.tcl must fail with it, on the
# clamps whose inputs it swaps.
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
      set clamp [regexp $::clamp_pattern [string map {\\ {}} [$load_inst getName]]]
      if {$clamp && [[$load getMTerm] getName] ne "A"} {
        return 0
      }
      if {!$clamp && ![dict exists $members $load_inst]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}
