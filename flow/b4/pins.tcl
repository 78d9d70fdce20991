# ============================================================================
# pins.tcl  Signal pins of oec_top_b4 in the pin order of oec_top
# ============================================================================

# Each edge keeps the pins, shapes and spacing of oec_top (pin_positions.txt)
# and moves them as one group along its edge, by whole tracks: the north
# group ends a micron short of the keep-out, the south group is centred, and
# the west group keeps its distance from the die's top edge.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set pin_file [file join [file dirname [info script]] .. pin_positions.txt]

set die      [$block getDieArea]
set die_urx  [$block dbuToMicrons [$die xMax]]
set die_ury  [$block dbuToMicrons [$die yMax]]
set pin_step 0.048

# oec_top's die, from its pins
set pins [list]
set old_ury 0.0
set file [open $pin_file]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6} {
    error "pins: unparsed line in $pin_file: $line"
  }
  lappend pins $line
  set old_ury [expr {max($old_ury, [lindex $line 5])}]
}
close $file

# Edge of each pin and the span of each edge's group
set spans [dict create]
foreach line $pins {
  lassign $line name layer_name llx lly urx ury
  if {$lly == 0.0} {
    set edge south
    set span [list $llx $urx]
  } elseif {$ury == $old_ury} {
    set edge north
    set span [list $llx $urx]
  } elseif {$llx == 0.0} {
    set edge west
    set span [list $lly $ury]
  } else {
    error "pins: $name in $pin_file is on no edge that oec_top_b4 uses"
  }
  if {[dict exists $spans $edge]} {
    lassign [dict get $spans $edge] low high
    set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
  }
  dict set spans $edge $span
}

proc whole_steps {value} {
  return [expr {round($value / $::pin_step) * $::pin_step}]
}

set keepout_llx $die_urx
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set keepout_llx [expr {min($keepout_llx, [$block dbuToMicrons [$box xMin]])}]
}
lassign [dict get $spans north] low high
set shift(north) [whole_steps [expr {$keepout_llx - 1.0 - $high}]]
lassign [dict get $spans south] low high
set shift(south) [whole_steps [expr {$die_urx / 2.0 - ($low + $high) / 2.0}]]
set shift(west)  [whole_steps [expr {$die_ury - $old_ury}]]

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
set placed [dict create]
foreach line $pins {
  lassign $line name layer_name llx lly urx ury
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "pins: $name on $layer_name in $pin_file is not in the design"
  }
  if {$lly == 0.0} {
    set box [list [expr {$llx + $shift(south)}] $lly [expr {$urx + $shift(south)}] $ury]
  } elseif {$ury == $old_ury} {
    set box [list [expr {$llx + $shift(north)}] [expr {$die_ury - ($ury - $lly)}] \
      [expr {$urx + $shift(north)}] $die_ury]
  } else {
    set box [list $llx [expr {$lly + $shift(west)}] $urx [expr {$ury + $shift(west)}]]
  }
  lassign $box new_llx new_lly new_urx new_ury
  if {$new_llx < 0 || $new_lly < 0 || $new_urx > $die_urx || $new_ury > $die_ury} {
    error "pins: $name falls off the die at $box"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[lmap value $box {$block micronsToDbu $value}]
  $bpin setPlacementStatus FIRM
  dict set placed $name 1
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: [llength $missing] signal pins have no position in $pin_file, such as [lindex $missing 0]"
}
puts [format "pins: %d signal pins in the order of oec_top, moved north %.3f, south %.3f, west %.3f um" \
  [dict size $placed] $shift(north) $shift(south) $shift(west)]
