# ============================================================================
# spare_route.tcl  Incremental route of the nets that the rewire touched
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_supply.tcl]
set_thread_count $thread_count

set eco_dir [setting_from_env ECO_DIR build/g900eco]
file mkdir $eco_dir/route
read_db $eco_dir/rewire/$design.odb
source [file join [file dirname [info script]] corners.tcl]
read_constraints_on_tree
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
# Nets on a rewired spare pin and nets that lost loads. Their wires are taken
# out and routed again; the tie nets keep theirs unless a pin left them.
set touched {}
set file [open $eco_dir/rewire/touched_nets.txt]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    lappend touched $name
  }
}
close $file

global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare_route: touched net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "spare_route: [llength $touched] nets routed again"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $eco_dir/route/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1

set antenna_count [check_antennas -report_file $eco_dir/route/antenna.rpt]
if {$antenna_count > 0} {
  error "spare_route: $antenna_count antenna violations on the routes"
}

# The release routed with no violation of the separate rule check, and the
# ECO must keep it so
proc violation_count {file_name} {
  set file  [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
drt::check_drc -output_file $eco_dir/route/drc_check.rpt
set drc_count [violation_count $eco_dir/route/drc_check.rpt]
puts "spare_route: $drc_count violations by the rule check"
if {$drc_count > 0} {
  error "spare_route: rule violations after routing, listed in $eco_dir/route/drc_check.rpt"
}

write_db  $eco_dir/route/$design.odb
write_def $eco_dir/route/$design.def

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $rc_rules_file
extract_parasitics -ext_model_file $rc_rules_file
write_spef $eco_dir/route/$design.spef
read_spef $eco_dir/route/$design.spef
report_corner_slack spare_route
