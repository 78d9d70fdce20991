# ============================================================================
# macro_clock_paths.tcl  SRAM clock arrival and slack at one corner
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

# ----------------------------------------------------------------------------
# SRAM macros and register means
# ----------------------------------------------------------------------------
proc is_memory {instance} {
  set cell [get_property $instance liberty_cell]
  expr {$cell ne "" && [get_property $cell is_memory]}
}

set macro_names {}
foreach instance [get_cells *] {
  if {[is_memory $instance]} {
    lappend macro_names [get_full_name $instance]
  }
}
if {[llength $macro_names] == 0} {
  error "macro_clock_paths: no memory cell in $netlist_file"
}

proc pin_arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    error "macro_clock_paths: no clock arrival at [get_full_name $pin]"
  }
  list $early $late [expr {($early + $late) / 2.0}]
}

# Clock gates and macros are no registers of the tree
proc register_mean {clock} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[is_memory $instance]} {
      continue
    }
    if {[llength [get_pins -of_objects $instance -filter "direction == output && is_clock == 1"]] > 0} {
      continue
    }
    set sum [expr {$sum + [lindex [pin_arrivals $pin] 2]}]
    incr count
  }
  if {$count == 0} {
    error "macro_clock_paths: [get_name $clock] reaches no register"
  }
  expr {$sum / $count}
}

# ----------------------------------------------------------------------------
# Worst slack of a set of paths
# ----------------------------------------------------------------------------
proc worst_path_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set rows     {}
set failures {}
set means    [dict create]
foreach name [lsort $macro_names] {
  set macro      [get_cells $name]
  set clock_pins [get_pins -of_objects $macro -filter "direction == input && is_clock == 1"]
  set data_pins  [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
  if {[llength $clock_pins] != 1 || [llength $data_pins] == 0} {
    error "macro_clock_paths: $name has [llength $clock_pins] clock pins and [llength $data_pins] data inputs"
  }
  set clocks [get_property $clock_pins clocks]
  if {[llength $clocks] != 1} {
    error "macro_clock_paths: [llength $clocks] clocks reach [get_full_name $clock_pins]"
  }
  set clock_name [get_name $clocks]
  if {![dict exists $means $clock_name]} {
    dict set means $clock_name [register_mean $clocks]
  }

  set slacks {}
  foreach {side selection} [list max [list -to $data_pins] min [list -to $data_pins] \
                                 max [list -from $clock_pins] min [list -from $clock_pins]] {
    set slack [worst_path_slack $side {*}$selection]
    if {$slack eq ""} {
      lappend failures "$name has no $side path [lindex $selection 0] its pins"
    }
    lappend slacks $slack
  }
  lappend rows [list $name $clock_name {*}[pin_arrivals $clock_pins] {*}$slacks]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc cell_text {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

puts "\nSRAM clock pins and macro paths at $corner, mode $mode (ps)\n"
dict for {clock mean} $means {
  puts [format "Register mean of %s: %.1f ps" $clock $mean]
}
puts ""
puts [format "%-36s %-5s %7s %7s %7s %7s  %9s %9s %9s %9s" \
  Macro Clock Early Late Mid Offset "In setup" "In hold" "Out setup" "Out hold"]
foreach row $rows {
  lassign $row name clock early late middle in_setup in_hold out_setup out_hold
  puts [format "%-36s %-5s %7.1f %7.1f %7.1f %+7.1f  %9s %9s %9s %9s" \
    $name $clock $early $late $middle [expr {$middle - [dict get $means $clock]}] \
    [cell_text $in_setup] [cell_text $in_hold] [cell_text $out_setup] [cell_text $out_hold]]
}
puts [format "\nWorst slack of the design at %s: setup %.1f ps, hold %.1f ps" \
  $corner [worst_slack -max] [worst_slack -min]]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
