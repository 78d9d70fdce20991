# ============================================================================
# eco_repair.tcl  Setup and hold repair on the cone of the change
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_supply.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $thread_count

set eco_dir [setting_from_env ECO_DIR build/eco]
file mkdir $eco_dir/repair
read_db $eco_dir/place/$design.odb
set timing_corners $report_corners
source [file join [file dirname [info script]] corners.tcl]
read_constraints_on_tree
set block [ord::get_db_block]

set file [open $eco_dir/patch/new_cells.txt]
set new_names [regexp -inline -all {\S+} [read $file]]
close $file

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------
# The start's wires are kept. Global routes of every net give the estimate, on
# which the release's own figure at this point is the reference.
global_route -start_incremental
estimate_parasitics -global_routing
lassign [report_corner_slack eco_place] setup_slack hold_slack

set new_pins [get_pins -of_objects [get_cells $new_names]]
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -through $new_pins -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes $corner -through $new_pins -fields {fanout cap slew} -digits 1
}

# ----------------------------------------------------------------------------
# Repair inside the cone
# ----------------------------------------------------------------------------
# Every start cell is held, so that repair resizes only new cells and buffers
# only nets of the cone, and no start cell changes size or place.
set cone [change_cone $block $new_names]
set start_names [start_cell_names $eco_dir]
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set cone_net_names [dict create]
dict for {inst -} $cone {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set cone_net_names [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $cone_net_names [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco_repair: cone of [dict size $cone] cells and [dict size $cone_net_names] nets"

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing $inst 1
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
assign_new_cells $existing

set held [hold_start_cells $block [start_cell_names $eco_dir]]
detailed_placement -max_displacement $max_displacement
check_placement
release_start_cells $held eco_repair
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

global_route -end_incremental
global_connect
connect_region_supply
check_region_supply

estimate_parasitics -global_routing
report_corner_slack eco_repair
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -through $new_pins -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes $corner -through $new_pins -fields {fanout cap slew} -digits 1
}

# ----------------------------------------------------------------------------
# Cells of the ECO
# ----------------------------------------------------------------------------
# New cells are those that the start lacks: the patch's and repair's
set file [open $eco_dir/repair/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file

write_db $eco_dir/repair/$design.odb
