# ============================================================================
# break_placed.tcl  Placed database with one planted fault
# ============================================================================
# FAULT selects the fault: macro (two banks overlap) or supply (a cell's VDD
# pin left open). The result goes to $BAD_DIR/place_global/<design>.odb, DESIGN
# naming the top (oec_top unless given).

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "oec_top"}]
read_db $::env(PLACED_DIR)/place_global/$design.odb
set block [ord::get_db_block]
set fault $::env(FAULT)

if {$fault eq "macro"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend banks $inst
    }
  }
  lassign [[lindex $banks 0] getLocation] x y
  [lindex $banks 1] setPlacementStatus PLACED
  [lindex $banks 1] setLocation $x $y
  [lindex $banks 1] setPlacementStatus FIRM
} elseif {$fault eq "supply"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
      }
    }
    break
  }
} else {
  error "break_placed: no fault $fault"
}

file mkdir $::env(BAD_DIR)/place_global
write_db $::env(BAD_DIR)/place_global/$design.odb
