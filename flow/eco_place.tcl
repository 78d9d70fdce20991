# ============================================================================
# eco_place.tcl  New cells into free sites beside their nets
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_supply.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $thread_count

set eco_dir [setting_from_env ECO_DIR build/eco]
file mkdir $eco_dir/place
read_db $eco_dir/patch/$design.odb
set block [ord::get_db_block]

set file [open $eco_dir/patch/new_cells.txt]
set new_names [regexp -inline -all {\S+} [read $file]]
close $file

# ----------------------------------------------------------------------------
# Start positions
# ----------------------------------------------------------------------------
# Each new cell starts at the mean position of the placed cells on its nets,
# its fan-in and fan-out. Cells whose nets reach only other new cells are
# placed after those, so the loop runs until every one has a position.
set pending $new_names
while {[llength $pending] > 0} {
  set waiting {}
  foreach name $pending {
    set inst [$block findInst $name]
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr x_sum $x
        incr y_sum $y
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $name
      continue
    }
    $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $pending]} {
    error "eco_place: no placed neighbour for [join $waiting {, }]"
  }
  set pending $waiting
}

# ----------------------------------------------------------------------------
# Legal sites, start cells held
# ----------------------------------------------------------------------------
# Every start cell is locked while the legalizer runs, so that only the new
# cells move, and gets its own status back afterwards.
set held [hold_start_cells $block [start_cell_names $eco_dir]]
detailed_placement -max_displacement $max_displacement
check_placement
release_start_cells $held eco_place

# ----------------------------------------------------------------------------
# Supply and domain
# ----------------------------------------------------------------------------
global_connect
connect_region_supply
check_region_supply

set units [$block getDefUnits]
set file [open $eco_dir/place/locations.txt w]
foreach name $new_names {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file [format "%-24s %-24s %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $file
puts "eco_place: [llength $new_names] cells placed, no start cell moved"

write_db $eco_dir/place/$design.odb
