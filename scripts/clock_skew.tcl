# ============================================================================
# clock_skew.tcl  Clock latency spread and port register skew
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set database [setting_from_env SKEW_DB   $results_dir/final/$design.odb]
set spef     [setting_from_env SKEW_SPEF $results_dir/final/$design.spef]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# A port register passes within 5 % of its clock period or within 30 ps of
# the mean arrival, so it fails only where it is further off than both.
set port_skew_share  0.05
set port_skew_floor  30.0
set port_levels      6

# scan_en and test_mode are held by case analysis in every sign-off mode, and
# scan_en alone would make every flop a port register.
set static_ports     {scan_en test_mode}

# ----------------------------------------------------------------------------
# Design and timing at the slow corner
# ----------------------------------------------------------------------------
foreach file [list $database $spef $sdc_file] {
  if {![file exists $file]} {
    error "clock_skew: $file not found"
  }
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $database

set ::clock_tree_built 1
read_sdc $sdc_file
if {[llength [all_clocks]] == 0} {
  error "clock_skew: $sdc_file creates no clock"
}
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------
# The macros' Liberty marks no macro, so the database master decides
proc is_macro {inst} {
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  expr {$master ne "NULL" && [$master isBlock]}
}

# Latency of a rising edge at a clock pin, midway between early and late
proc pin_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    error "clock_skew: no clock arrival at [get_full_name $pin] ($early, $late)"
  }
  expr {($early + $late) / 2.0}
}

set failures     {}
set clock_names  {}
set clock_ports  {}
set register_pin [dict create]
set macro_pins   {}

puts "\nClock latency at the slow corner (ps)\n"
puts [format "%-10s %8s %9s %8s %8s %8s %8s %10s %10s" \
  Clock Period Registers Min Max Mean Spread "Tree cells" "On port"]

foreach clock [all_clocks] {
  set name   [get_name $clock]
  set period [get_property $clock period]
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  lappend clock_names $name
  lappend clock_ports $source
  dict set period_of $name $period

  set latencies [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[is_macro $inst]} {
      lappend macro_pins [list $name $pin]
      continue
    }
    dict set latencies [get_full_name $pin] [pin_latency $pin]
    dict set register_pin [get_full_name $inst] [list $name [get_full_name $pin]]
  }
  if {[dict size $latencies] == 0} {
    lappend failures "$name reaches no register"
    continue
  }
  set values [dict values $latencies]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low    [tcl::mathfunc::min {*}$values]
  set high   [tcl::mathfunc::max {*}$values]
  dict set latency_of $name $latencies
  dict set mean_of    $name $mean

  # A built tree has buffers below the port, and no register on the port net
  set tree_cells 0
  foreach cell [get_fanout -from [get_ports $source] -only_cells] {
    if {[get_full_name $cell] ne "" &&
        ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      incr tree_cells
    }
  }
  set on_port 0
  foreach pin [get_fanout -from [get_ports $source] -pin_levels 1] {
    if {![get_property $pin is_port] && [dict exists $latencies [get_full_name $pin]]} {
      incr on_port
    }
  }
  if {![get_property $clock is_propagated] || $tree_cells == 0 || $on_port > 0} {
    lappend failures "$name has no propagated tree ($tree_cells tree cells, $on_port registers on the port net)"
  }

  puts [format "%-10s %8.1f %9d %8.1f %8.1f %8.1f %8.1f %10d %10d" \
    $name $period [llength $values] $low $high $mean [expr {$high - $low}] $tree_cells $on_port]
}

# ----------------------------------------------------------------------------
# Latency by power domain
# ----------------------------------------------------------------------------
# Reported only. Registers of the fence hang on the region clock gate, so
# their spread is given apart from the always-on registers. A part without
# a switched region has always-on registers only.
set region_members [dict create]
if {$region_name ne ""} {
  set region_group [[ord::get_db_block] findGroup $region_name]
  if {$region_group eq "NULL"} {
    error "clock_skew: no group $region_name in $database"
  }
  # The database escapes the brackets of bus indices, the timer's names do not
  foreach inst [$region_group getInsts] {
    dict set region_members [string map {\\ {}} [$inst getName]] 1
  }
}

puts "\nClock latency by power domain at the slow corner (ps)\n"
puts [format "%-10s %-10s %9s %8s %8s %8s %8s" Clock Domain Registers Min Max Mean Spread]
foreach clock $clock_names {
  if {![dict exists $latency_of $clock]} {
    continue
  }
  set by_domain [dict create]
  dict for {pin latency} [dict get $latency_of $clock] {
    set inst [get_full_name [get_cells -of_objects [get_pins $pin]]]
    set domain [expr {[dict exists $region_members $inst] ? $region_name : "always-on"}]
    dict lappend by_domain $domain $latency
  }
  dict for {domain values} $by_domain {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-10s %-10s %9d %8.1f %8.1f %8.1f %8.1f" \
      $clock $domain [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers whose data pins an input reaches, or whose output reaches an
# output, through at most port_levels cells. The walks also end at pins
# of other cells (tie inputs, loop cuts), which are passed over.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set port_of [dict create]
proc add_port_register {pin port} {
  if {[get_property $pin is_port]} {
    return
  }
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {[dict exists $::registers $name] && ![is_macro $inst]} {
    dict lappend ::port_of $name $port
  }
}

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $static_ports || $name in $clock_ports} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -levels $port_levels] {
    add_port_register $pin $name
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach pin [get_fanin -to $port -startpoints_only -levels $port_levels] {
    add_port_register $pin $name
  }
}

set skews [dict create]
foreach inst [dict keys $port_of] {
  if {![dict exists $register_pin $inst]} {
    lappend failures "port register $inst is no rising-edge register of a clock"
    continue
  }
  lassign [dict get $register_pin $inst] clock pin
  set skew [expr {[dict get $latency_of $clock $pin] - [dict get $mean_of $clock]}]
  dict lappend skews $clock [list $skew $pin [lindex [dict get $port_of $inst] 0]]
}

puts "\nPort registers against the mean arrival of their clock (ps)\n"
puts [format "%-10s %9s %8s %8s %8s" Clock Registers Min Max Limit]
foreach clock $clock_names {
  if {![dict exists $skews $clock]} {
    puts [format "%-10s %9d" $clock 0]
    continue
  }
  set limit [expr {max($port_skew_share * [dict get $period_of $clock], $port_skew_floor)}]
  set rows  [lsort -real -index 0 [dict get $skews $clock]]
  puts [format "%-10s %9d %+8.1f %+8.1f %8.1f" $clock [llength $rows] \
    [lindex $rows 0 0] [lindex $rows end 0] $limit]
  dict set limit_of $clock $limit
}
if {[dict size $skews] == 0} {
  lappend failures "no port register found"
}

puts "\nPort registers furthest from the mean (ps)\n"
puts [format "%-10s %8s %8s  %-20s %s" Clock Skew Limit Port "Clock pin"]
foreach clock [dict keys $skews] {
  set limit [dict get $limit_of $clock]
  set rows  [lsort -real -decreasing -index 0 [lmap row [dict get $skews $clock] {
    linsert $row 0 [expr {abs([lindex $row 0])}]
  }]]
  foreach row [lrange $rows 0 4] {
    lassign $row size skew pin port
    puts [format "%-10s %+8.1f %8.1f  %-20s %s" $clock $skew $limit $port $pin]
  }
  foreach row $rows {
    lassign $row size skew pin port
    if {$size > $limit} {
      lappend failures [format "%s port register %s (%s) is %+.1f ps from the mean, limit %.1f ps" \
        $clock $pin $port $skew $limit]
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Reported only, because the flow clocks the macros early on purpose
puts "\nSRAM clock pins against the register mean (ps)\n"
puts [format "%-10s %8s %8s  %s" Clock Latency Offset Pin]
foreach item $macro_pins {
  lassign $item clock pin
  if {[dict exists $mean_of $clock]} {
    set latency [pin_latency $pin]
    set offset  [expr {$latency - [dict get $mean_of $clock]}]
    puts [format "%-10s %8.1f %+8.1f  %s" $clock $latency $offset [get_full_name $pin]]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAIL and [expr {[llength $failures] - 20}] more"
  }
  puts "FAIL clock skew, failures: [llength $failures]"
  exit 1
}
puts "PASS clock skew"
