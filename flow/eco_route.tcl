# ============================================================================
# eco_route.tcl  Incremental routing of the nets that the ECO touched
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_supply.tcl]
set_thread_count $thread_count

set eco_dir   [setting_from_env ECO_DIR build/eco]
set start_drc [setting_from_env ECO_START_DRC build/release-1.0/src/build/oec_top/route/drc_check.rpt]
file mkdir $eco_dir/route
read_db $eco_dir/repair/$design.odb
source [file join [file dirname [info script]] corners.tcl]
read_constraints_on_tree
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
# Nets on a pin of an ECO cell, and nets that lost loads to the patch. Their
# wires are taken out and routed again. Every other wire stays as released.
set touched [dict create]
set file [open $eco_dir/patch/touched_nets.txt]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $file
set file [open $eco_dir/repair/eco_cells.txt]
foreach name [split [read $file] "\n"] {
  if {$name eq ""} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
close $file

global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: touched net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco_route: [dict size $touched] nets routed again"

set file [open $eco_dir/route/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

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
  error "eco_route: $antenna_count antenna violations on the routes"
}

global_connect
connect_region_supply
check_region_supply
write_db  $eco_dir/route/$design.odb
write_def $eco_dir/route/$design.def

# ----------------------------------------------------------------------------
# Rule check against the release
# ----------------------------------------------------------------------------
proc violation_count {file_name} {
  set file  [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

drt::check_drc -output_file $eco_dir/route/drc_check.rpt
set eco_count   [violation_count $eco_dir/route/drc_check.rpt]
set start_count [violation_count $start_drc]
puts "eco_route: $eco_count violations by the rule check, $start_count in the release after routing"
if {$eco_count > $start_count} {
  error "eco_route: the ECO adds rule violations, listed in $eco_dir/route/drc_check.rpt"
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $rc_rules_file
extract_parasitics -ext_model_file $rc_rules_file
write_spef $eco_dir/route/$design.spef
read_spef $eco_dir/route/$design.spef
report_corner_slack eco_route
