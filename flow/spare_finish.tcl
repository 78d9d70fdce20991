# ============================================================================
# spare_finish.tcl  Final checks and views of the metal-only ECO
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_supply.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
set_thread_count $thread_count

# The chains of the release are the reference, since the ECO rewires no flop
set eco_dir         [setting_from_env ECO_DIR build/g900eco]
set route_dir       $eco_dir/route
set stitched_chains [setting_from_env STITCHED_CHAINS build/g900/final/scan_chains.txt]
read_db $route_dir/$design.odb
set timing_corners $report_corners
source [file join [file dirname [info script]] corners.tcl]
read_constraints_on_tree
set block [ord::get_db_block]
set final_dir $eco_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Supplies and placement
# ----------------------------------------------------------------------------
# Fill stays as the release placed it: a metal-only change places none.
global_connect
connect_region_supply
check_region_supply
check_placement

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
proc violation_count {file_name} {
  set file  [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
drt::check_drc -output_file $final_dir/drc.rpt
set drc_count [violation_count $final_dir/drc.rpt]
puts "spare_finish: $drc_count violations by the rule check"
if {$drc_count > 0} {
  error "spare_finish: rule violations, listed in $final_dir/drc.rpt"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced again on the final netlist and must keep the length and
# inversion of the stitched chains, which the scan shift simulation reads.
write_scan_chains $final_dir/scan_chains.txt $final_dir/scan_order.txt

proc chain_rows {file_name} {
  set rows [dict create]
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    dict set rows [lindex $line 0] [lrange $line 1 4]
  }
  close $file
  return $rows
}

set stitched [chain_rows $stitched_chains]
set traced   [chain_rows $final_dir/scan_chains.txt]
if {$stitched ne $traced} {
  error "spare_finish: final scan chains differ from the release:\n$stitched\n$traced"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db  $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $netlist_removed_cells $final_dir/$design.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $rc_rules_file
extract_parasitics -ext_model_file $rc_rules_file
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef

report_clock_skew
report_clock_latency
report_corner_slack spare_finish
set report_file $final_dir/timing.rpt
file delete $report_file
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report_file
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Cell figures
# ----------------------------------------------------------------------------
set counts [dict create logic 0 slvt 0 fill 0 tap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    continue
  } elseif {$type eq "CORE_SPACER"} {
    dict incr counts fill
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts tap
  } else {
    dict incr counts logic
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
  }
}
report_design_area
puts [format "spare_finish: %d cells without fill and taps, %d fill, %d taps, SLVT %.1f %%" \
  [dict get $counts logic] [dict get $counts fill] [dict get $counts tap] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]
