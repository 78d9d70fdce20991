# ============================================================================
# rail_ends.tcl  Follow-pin rail ends clear of obstruction corners
# ============================================================================

# pdngen stops a follow-pin rail one spacing (18 nm) short of an obstruction,
# but the kit's M2 end-of-line keep-out reaches 31 nm ahead of a line end and
# 12.5 nm to its sides. A rail end beside an obstruction corner is pulled back
# by the whole keep-out, since the router does not count this violation.
proc pull_back_rail_ends {layer_name keepout side} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set reach [$block micronsToDbu $keepout]
  set widen [$block micronsToDbu $side]

  set walls {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set pulled 0
  foreach net_name {VDD VDD_SW VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer ||
            [$box getWireShapeType] ne "FOLLOWPIN"} {
          continue
        }
        set low    [$box xMin]
        set high   [$box xMax]
        set bottom [expr {[$box yMin] - $widen}]
        set top    [expr {[$box yMax] + $widen}]
        foreach wall $walls {
          lassign $wall wall_llx wall_lly wall_urx wall_ury
          if {($wall_lly < $bottom || $wall_lly > $top) &&
              ($wall_ury < $bottom || $wall_ury > $top)} {
            continue
          }
          if {$wall_llx >= $high && $wall_llx - $high < $reach} {
            set high [expr {$wall_llx - $reach}]
          }
          if {$wall_urx <= $low && $low - $wall_urx < $reach} {
            set low [expr {$wall_urx + $reach}]
          }
        }
        if {$low == [$box xMin] && $high == [$box xMax]} {
          continue
        }
        puts [format "rail ends: %s on %s at y %.3f now runs %.3f to %.3f um" \
          $net_name $layer_name \
          [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]] \
          [$block dbuToMicrons $low] [$block dbuToMicrons $high]]
        odb::dbSBox_create $swire $layer $low [$box yMin] $high [$box yMax] FOLLOWPIN
        odb::dbSBox_destroy $box
        incr pulled
      }
    }
  }
  puts "rail ends: $pulled on $layer_name pulled back from obstruction corners"
}
