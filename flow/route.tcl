# ============================================================================
# route.tcl  Global and detailed routing with repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_supply.tcl]
set_thread_count $thread_count

read_db $results_dir/cts/$design.odb
source [file join [file dirname [info script]] corners.tcl]
read_constraints_on_tree
allow_repair_threshold
set block [ord::get_db_block]
file mkdir $results_dir/route

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router goes on from a route that keeps overflow and only lists the
# congested gcells in its report, so the report is read after every global
# route and any entry stops the stage ahead of detailed routing.
set congestion_file $results_dir/route/congestion.rpt

proc check_overflow {file_name} {
  set count 0
  if {[file exists $file_name]} {
    set file [open $file_name]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  if {$count > 0} {
    error "route: global route leaves overflow, $count congested gcells listed in $file_name"
  }
  puts "route: global route without overflow"
}

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
file delete $congestion_file
global_route -verbose -congestion_report_file $congestion_file
check_overflow $congestion_file

estimate_parasitics -global_routing
report_corner_slack global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing $inst 1
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
assign_new_cells $existing
detailed_placement -max_displacement $max_displacement
check_placement
file delete $congestion_file
global_route -end_incremental
check_overflow $congestion_file

global_connect
connect_region_supply
check_region_supply

estimate_parasitics -global_routing
report_corner_slack repair

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules and the kit has no diode
# cell, so any violation found here stops the flow.
set antenna_count [check_antennas -report_file $results_dir/route/antenna.rpt]
if {$antenna_count > 0} {
  error "route: $antenna_count antenna violations on global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
proc route_in_detail {} {
  detailed_route \
    -output_drc $::results_dir/route/drc.rpt \
    -bottom_routing_layer [lindex $::signal_layers 0] \
    -top_routing_layer [lindex $::signal_layers end] \
    -verbose 1

  set antenna_count [check_antennas -report_file $::results_dir/route/antenna.rpt]
  if {$antenna_count > 0} {
    error "route: $antenna_count antenna violations on detailed routes"
  }

  # Saved before extraction, which drops the router's patches
  write_db  $::results_dir/route/$::design.odb
  write_def $::results_dir/route/$::design.def
}

# The router leaves supplies against blockages out of its own count and
# report, so the separate rule check decides, and any violation stops the stage.
proc check_rules {file_name} {
  file delete $file_name
  drt::check_drc -output_file $file_name
  if {![file exists $file_name]} {
    error "route: the rule check wrote no report $file_name"
  }
  set file  [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$count > 0} {
    error "route: $count violations by the rule check, listed in $file_name"
  }
  puts "route: no violation by the rule check"
}

proc extract_and_report {stage} {
  extract_parasitics -ext_model_file $::rc_rules_file
  write_spef $::results_dir/route/$::design.spef
  read_spef $::results_dir/route/$::design.spef
  report_clock_skew
  report_corner_slack $stage
}

route_in_detail
check_rules $results_dir/route/drc_check.rpt

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $rc_rules_file
lassign [extract_and_report route] setup_slack hold_slack

# Slack under a margin on extracted wires is repaired once, with the changed
# nets routed again. The hold margin is held here too, because sign-off times
# each corner alone, and at ff its port budgets count from another reference
# register than the two corners of the flow give (0.6 ps short on scan_in[7]
# with 8 ps in the flow). Extraction has dropped the patches of the first
# route, so the round is checked again.
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing $inst 1
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  assign_new_cells $existing
  detailed_placement -max_displacement $max_displacement
  check_placement
  file delete $congestion_file
  global_route -end_incremental
  check_overflow $congestion_file

  global_connect
  connect_region_supply
  check_region_supply

  route_in_detail
  check_rules $results_dir/route/drc_check.rpt
  extract_and_report route_repair
}

foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes $corner -fields {fanout cap slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
