# ============================================================================
# rail_ends.tcl  Follow-pin rail ends clear of obstruction corners
# ============================================================================

# pdngen stops a follow-pin rail one spacing (18 nm) short of an obstruction,
# but the kit's M2 end-of-line keep-out reaches 31 nm ahead of a line end and
# 12.5 nm to its sides. A rail end beside an obstruction corner is pulled back
# by the whole keep-out, since the router does not count this violation.
# A follow-pin via array under a pulled rail loses the cuts beyond the new
# end, since its own enclosure would keep the old end.
proc trim_rail_vias {swire layer low high bottom top} {
  set block [ord::get_db_block]
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
      continue
    }
    set via [$box getBlockVia]
    if {[$via getTopLayer] ne $layer || [$box yMin] < $bottom || [$box yMax] > $top ||
        ([$box xMax] <= $high && [$box xMin] >= $low)} {
      continue
    }
    set params [$via getViaParams]
    set pitch  [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set east   [expr {max(0, [$box xMax] - $high)}]
    set west   [expr {max(0, $low - [$box xMin])}]
    set east_cuts [expr {($east + $pitch - 1) / $pitch}]
    set west_cuts [expr {($west + $pitch - 1) / $pitch}]
    set columns [expr {[$params getNumCutCols] - $east_cuts - $west_cuts}]
    if {$columns < 1} {
      error "rail ends: via [$via getName] at y [$box yMin] has no cut left"
    }
    $params setNumCutCols $columns
    set trimmed [odb::dbVia_create $block "[$via getName]_trim[$box xMin]"]
    $trimmed setViaGenerateRule [$via getViaGenerateRule]
    $trimmed setViaParams $params
    lassign [$box getViaXY] x y
    set x [expr {$x + ($west_cuts - $east_cuts) * $pitch / 2}]
    odb::dbSBox_create $swire $trimmed $x $y [$box getWireShapeType]
    odb::dbSBox_destroy $box
    puts [format "rail ends: via %s at y %.3f keeps %d cuts" [$via getName] \
      [$block dbuToMicrons $y] $columns]
  }
}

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
  set trims  {}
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
        lappend trims [list $swire $low $high [$box yMin] [$box yMax]]
        odb::dbSBox_destroy $box
        incr pulled
      }
    }
  }
  foreach trim $trims {
    trim_rail_vias [lindex $trim 0] $layer {*}[lrange $trim 1 end]
  }
  puts "rail ends: $pulled on $layer_name pulled back from obstruction corners"
}
