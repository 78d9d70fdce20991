# ============================================================================
# place_global.tcl  Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_supply.tcl]
set_thread_count $thread_count

read_db $results_dir/scan/$design.odb
source [file join [file dirname [info script]] timing.tcl]

set existing [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set existing $inst 1
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density
assign_new_cells $existing

estimate_parasitics -placement
report_worst_slack -max
report_tns

source [file join [file dirname [info script]] spare_cells.tcl]

file mkdir $results_dir/place_global
write_db $results_dir/place_global/$design.odb
