# ============================================================================
# pins.tcl  Signal pins at the positions of release 1.1
# ============================================================================

# The chip holds the pins of release 1.1, so every build puts each signal pin
# on its handed-off shape, generated from that release's final DEF into
# pin_positions.txt, and fixes it there.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set pin_file [file join [file dirname [info script]] pin_positions.txt]

set placed [dict create]
set file [open $pin_file]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6} {
    error "pins: unparsed line in $pin_file: $line"
  }
  lassign $line name layer_name llx lly urx ury
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "pins: $name on $layer_name in $pin_file is not in the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [$block micronsToDbu $llx] [$block micronsToDbu $lly] \
    [$block micronsToDbu $urx] [$block micronsToDbu $ury]
  $bpin setPlacementStatus FIRM
  dict set placed $name 1
}
close $file

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: [llength $missing] signal pins have no position in $pin_file, such as [lindex $missing 0]"
}
puts "pins: [dict size $placed] signal pins at the positions of release 1.1"
