# ============================================================================
# path_classes.tcl  Setup endpoints at SS grouped by path class
# ============================================================================

foreach name {CLASS_DB CLASS_SDC CLASS_MARGIN} {
  if {![info exists ::env($name)]} {
    error "path_classes: $name is not set"
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set margin       $::env(CLASS_MARGIN)

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------
read_db $::env(CLASS_DB)
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

set ::clock_tree_built 1
foreach file $::env(CLASS_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The first class whose pattern matches the start or end point wins
set classes {
  ports      "ports"
  sram       "into and out of the SRAMs"
  occupancy  "occupancy counter after the decision"
  hash       "action hash"
  window     "same-ID compare and newest-record select"
  crossbar   "bank crossbar and clamps across the fence"
  decision   "record decision and update"
  completion "completion register"
  other      "other"
}

proc path_class {path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin   [get_property $path_end endpoint]
  set start     [get_full_name $start_pin]
  set end       [get_full_name $end_pin]
  if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
    return ports
  }
  if {[regexp {u_macro/} $start] || [regexp {u_macro/} $end]} {
    return sram
  }
  if {[string match u_occupancy.* $end]} {
    return occupancy
  }
  if {[string match u_act_in.* $end]} {
    return hash
  }
  if {[regexp {^u_(window|merge)\.} $end]} {
    return window
  }
  if {[regexp {^u_(bank_region|read_mux|issue|lane[0-3])[./]} $start] ||
      [regexp {^u_(bank_region|read_mux|issue|lane[0-3])[./]} $end]} {
    return crossbar
  }
  if {[string match u_modify.* $end]} {
    return decision
  }
  if {[string match u_cpl_build.* $end]} {
    return completion
  }
  return other
}

# Cells between launch and capture
proc path_depth {path_end} {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  expr {[get_property [get_property $path_end startpoint] is_port] ? $depth : $depth - 1}
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin]
set summary [dict create]
foreach {key title} $classes {
  dict set summary $key [dict create failing 0 near 0 worst "" depth 0 start "" end ""]
}
foreach path_end $path_ends {
  set key   [path_class $path_end]
  set slack [get_property $path_end slack]
  set entry [dict get $summary $key]
  if {$slack < 0} {
    dict incr entry failing
  } else {
    dict incr entry near
  }
  if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
    dict set entry worst $slack
    dict set entry depth [path_depth $path_end]
    dict set entry start [get_full_name [get_property $path_end startpoint]]
    dict set entry end   [get_full_name [get_property $path_end endpoint]]
  }
  dict set summary $key $entry
}

puts [format "path_classes: %d endpoints under %.1f ps of setup slack at SS" [llength $path_ends] $margin]
puts [format "%-44s %7s %7s %9s %6s  %s" class failing near worst depth "worst path"]
foreach {key title} $classes {
  set entry [dict get $summary $key]
  set worst [dict get $entry worst]
  puts [format "%-44s %7d %7d %9s %6s  %s" $title [dict get $entry failing] [dict get $entry near] \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [expr {$worst eq "" ? "-" : [dict get $entry depth]}] \
    [expr {$worst eq "" ? "" : "[dict get $entry start] -> [dict get $entry end]"}]]
}

# Worst path of the design, with its cells
report_checks -path_delay max -fields {fanout cap slew} -digits 1
