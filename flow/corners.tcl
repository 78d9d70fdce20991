# ============================================================================
# corners.tcl  Libraries of several corners and constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------------
# define_corners must come ahead of every read_liberty of the session
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}

# A constraint that matches nothing stops the stage
proc read_flow_constraints {} {
  if {![file exists $::sdc_file]} {
    error "corners: constraints $::sdc_file not found"
  }
  with_output_to_variable sdc_log {read_sdc $::sdc_file}
  puts -nonewline $sdc_log
  if {[regexp {not found|does nothing} $sdc_log]} {
    error "corners: constraints in $::sdc_file match nothing"
  }
}
read_flow_constraints

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# Timing repair after the tree may take the threshold voltages that
# placement and the tree were kept from
proc allow_repair_threshold {} {
  if {$::repair_threshold_cells eq ""} {
    return
  }
  unset_dont_use [get_lib_cells $::repair_threshold_cells]
  set_dont_use [lsearch -all -inline -not -exact $::dont_use_cells $::repair_threshold_cells]
}

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
# Prints the worst and total slack of each corner and returns the worst
# setup and hold slack over all corners
proc report_corner_slack {stage} {
  set worst_setup ""
  set worst_hold  ""
  foreach corner $::timing_corners {
    set line [format "%s: %-3s" $stage $corner]
    foreach {side word} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set slack [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]
      append line [format "  %s WNS %7.1f ps TNS %9.1f ps (%d ends)" $word $slack $total [llength $paths]]
      set variable worst_$word
      if {[set $variable] eq "" || $slack < [set $variable]} {
        set $variable $slack
      }
    }
    puts $line
  }
  list $worst_setup $worst_hold
}
