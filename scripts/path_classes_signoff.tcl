# ============================================================================
# path_classes_signoff.tcl  Setup classes of one mode on sign-off parasitics
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

set table_file  [input_from_env CLASS_TABLE]
set report_file [input_from_env CLASS_REPORT]
set margin      [input_from_env CLASS_MARGIN]
set near        [input_from_env CLASS_DETAIL]

# ----------------------------------------------------------------------------
# Against the sign-off
# ----------------------------------------------------------------------------
# The table stands for the sign-off only if this session gives its worst
# setup slack, so a session that times the layout otherwise stops here.
package require json
if {![file exists $report_file]} {
  error "path_classes_signoff: $report_file not found"
}
set channel [open $report_file]
set report  [json::json2dict [read $channel]]
close $channel
set figure setup_slack_${mode}_${corner}_ns
if {![dict exists $report figures $figure]} {
  error "path_classes_signoff: $report_file has no $figure"
}
set signoff_worst [expr {[dict get $report figures $figure] * 1000.0}]
set session_worst [worst_slack -max]
if {abs($session_worst - $signoff_worst) > 0.05} {
  error [format "path_classes_signoff: worst setup slack %+.3f ps in mode %s, sign-off %+.3f ps" \
    $session_worst $mode $signoff_worst]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set classes {
  in_tx_tready "input tx_tready"
  in_rx        "input rx_*"
  in_act       "input act_*"
  in_cpl       "input cpl_tready"
  in_ring      "input ring_in_*"
  in_reset     "input rst_n, ring_rst_n"
  in_test      "input test_*, scan_*"
  out_tx       "output tx_*"
  out_rx       "output rx_tready"
  out_act      "output act_tready"
  out_cpl      "output cpl_*"
  out_ring     "output ring_out_*"
  out_test     "output scan_out*"
  sram         "into and out of the SRAMs"
  occupancy    "occupancy counter after the decision"
  action_hash  "action hash"
  report_hash  "report hash"
  window       "same-ID compare and newest-record select"
  crossbar     "bank crossbar and clamps across the fence"
  decision     "record decision and update"
  completion   "completion register"
  other        "other"
}

# A path from an input port takes the port's class, whatever it ends in
set port_classes {
  input  {tx_tready in_tx_tready rx_* in_rx act_* in_act cpl_tready in_cpl ring_in_* in_ring
          rst_n in_reset ring_rst_n in_reset test_* in_test scan_* in_test}
  output {tx_* out_tx rx_tready out_rx act_tready out_act cpl_* out_cpl ring_out_* out_ring
          scan_out* out_test}
}

proc port_class {direction name} {
  foreach {pattern key} [dict get $::port_classes $direction] {
    if {[string match $pattern $name]} {
      return $key
    }
  }
  error "path_classes_signoff: $direction port $name is in no class"
}

# The first class whose pattern matches the start or end point wins
proc path_class {start_pin end_pin} {
  set start [get_full_name $start_pin]
  set end   [get_full_name $end_pin]
  if {[get_property $start_pin is_port]} {
    return [port_class input $start]
  }
  if {[get_property $end_pin is_port]} {
    return [port_class output $end]
  }
  if {[regexp {u_macro/} $start] || [regexp {u_macro/} $end]} {
    return sram
  }
  if {[string match u_occupancy.* $end]} {
    return occupancy
  }
  if {[string match u_act_in.* $end]} {
    return action_hash
  }
  if {[string match u_rpt_decode.* $end]} {
    return report_hash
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

# ----------------------------------------------------------------------------
# Stages of a path
# ----------------------------------------------------------------------------
# Cells between launch and capture. A full adder whose sum follows its carry
# out on the path counts once.
proc path_depth {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  set depth [llength [lsort -unique $cells]]
  expr {[get_property [get_property $path_end startpoint] is_port] ? $depth : $depth - 1}
}

# A port's net carries the port's name
proc fanout {pin} {
  if {[get_property $pin is_port]} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

# Launch delay of a register or SRAM: its output against its clock pin
proc launch_delay {pin arrival} {
  foreach other [get_pins -quiet -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      set clock_arrival [get_property $other arrival_max_rise]
      if {[string is double -strict $clock_arrival] && abs($clock_arrival) < 1e6} {
        return [expr {$arrival - $clock_arrival}]
      }
    }
  }
  return ""
}

# Worst path from a start point into an endpoint: its slack, data arrival and
# stages, each {pin cell fanout wire delay arrival} with the net delay into
# it, from the start point to the end point. A pin arrival asked for
# afterwards discards the timer's path objects, so the path is read whole
# first.
proc worst_path {start_name end_pin} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -to $end_pin -group_path_count 1 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path_end startpoint]] ne $start_name} {
      continue
    }
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    error "path_classes_signoff: no path from $start_name into [get_full_name $end_pin]"
  }
  set slack    [get_property $worst slack]
  set arrival  [expr {[$worst data_arrival_time] * 1e12}]
  set required [expr {[$worst data_required_time] * 1e12}]
  set capture  [expr {[$worst target_clk_delay] * 1e12}]
  set setup    [expr {[$worst margin] * 1e12}]
  set start   [get_full_name [get_property $worst startpoint]]
  set points  [lmap point [get_property $worst points] { list [get_property $point pin] [get_property $point arrival] }]

  set stages {}
  set previous ""
  set wire     0.0
  foreach point $points {
    lassign $point pin at
    set name [get_full_name $pin]
    if {$previous eq ""} {
      if {[get_property $pin is_port]} {
        lappend stages [list $name port [fanout $pin] 0.0 "" $at]
      } else {
        lappend stages [list $name [get_property [$pin instance] ref_name] [fanout $pin] 0.0 [launch_delay $pin $at] $at]
      }
    } elseif {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      set wire [expr {$at - $previous}]
      set last $name
    } else {
      lappend stages [list $name [get_property [$pin instance] ref_name] [fanout $pin] $wire [expr {$at - $previous}] $at]
      set wire 0.0
    }
    set previous $at
  }
  set cells [lsort -unique [lmap stage [lrange $stages 1 end] { file dirname [lindex $stage 0] }]]
  lappend stages [list $last end 0 $wire "" $previous]
  dict create cells [llength $cells] start $start end [get_full_name $end_pin] slack $slack arrival $arrival \
    required $required capture $capture setup $setup stages $stages
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set path_ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $margin]
if {![llength $path_ends]} {
  error "path_classes_signoff: no endpoint within $margin ps in mode $mode"
}

set summary [dict create]
foreach {key title} $classes {
  dict set summary $key [dict create failing 0 near 0 within 0 worst "" start "" end "" depths {} groups {}]
}
foreach path_end $path_ends {
  set start_pin [get_property $path_end startpoint]
  set end_pin   [get_property $path_end endpoint]
  set key       [path_class $start_pin $end_pin]
  set slack     [get_property $path_end slack]
  set entry     [dict get $summary $key]
  dict incr entry within
  if {$slack < 0} {
    dict incr entry failing
  }
  if {$slack < $near} {
    dict incr entry near
    set depth [path_depth $path_end]
    dict lappend entry depths $depth
    regsub -all {\[[0-9]+\]} [get_full_name $end_pin] {[*]} group
    if {[dict exists $entry groups $group]} {
      lassign [dict get $entry groups $group] count worst shallow deep
      dict set entry groups $group [list [incr count] [expr {min($worst, $slack)}] \
        [expr {min($shallow, $depth)}] [expr {max($deep, $depth)}]]
    } else {
      dict set entry groups $group [list 1 $slack $depth $depth]
    }
  }
  if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
    dict set entry worst $slack
    dict set entry start [get_full_name $start_pin]
    dict set entry end   $end_pin
  }
  dict set summary $key $entry
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc ps {value} {
  if {$value eq ""} {
    return -
  }
  format %+.1f $value
}

proc depth_range {depths} {
  if {![llength $depths]} {
    return -
  }
  set low  [tcl::mathfunc::min {*}$depths]
  set high [tcl::mathfunc::max {*}$depths]
  expr {$low == $high ? $low : "$low-$high"}
}

set lines {}
set endpoints [llength [lsort -unique [lmap path_end $path_ends { get_full_name [get_property $path_end endpoint] }]]]
lappend lines [format "Mode %s at %s: %d endpoints within %s ps of setup slack, worst %+.3f ps (sign-off %+.3f ps)" \
  $mode $corner $endpoints $margin $session_worst $signoff_worst]
lappend lines "An endpoint that two path groups reach counts in the class of each group's worst path."
lappend lines ""
lappend lines [format "%-44s %7s %9s %10s %8s %11s" Class Failing "<$near ps" "<$margin ps" Worst "Cells <$near"]
foreach {key title} $classes {
  set entry [dict get $summary $key]
  lappend lines [format "%-44s %7d %9d %10d %8s %11s" $title [dict get $entry failing] [dict get $entry near] \
    [dict get $entry within] [ps [dict get $entry worst]] [depth_range [dict get $entry depths]]]
}

lappend lines "" "Worst path of each class" ""
foreach {key title} $classes {
  set entry [dict get $summary $key]
  if {[dict get $entry end] eq ""} {
    continue
  }
  set path   [worst_path [dict get $entry start] [dict get $entry end]]
  set stages [dict get $path stages]
  if {abs([dict get $path slack] - [dict get $entry worst]) > 0.01} {
    error "path_classes_signoff: worst path into [dict get $path end] has another slack"
  }
  set wire   0.0
  set cell   0.0
  set ranked {}
  foreach stage $stages {
    lassign $stage pin cell_name count wire_delay cell_delay
    set wire [expr {$wire + $wire_delay}]
    if {$cell_delay ne ""} {
      set cell [expr {$cell + $cell_delay}]
      lappend ranked [list [expr {$wire_delay + $cell_delay}] "[file dirname $pin] $cell_name"]
    }
  }
  set largest [lmap item [lrange [lsort -real -decreasing -index 0 $ranked] 0 2] {
    format "%s %.1f" [lindex $item 1] [lindex $item 0]
  }]
  lassign [lindex $stages 0] start_pin start_cell count wire_delay launch start_arrival
  set launch_clock [expr {$launch eq "" ? "" : [format "launch clock %.1f ps, " [expr {$start_arrival - $launch}]]}]
  lappend lines $title
  lappend lines "  [dict get $path start] -> [dict get $path end]"
  lappend lines [format "  slack %s ps, %d cells, cell %.1f ps, wire %.1f ps (%.1f %%)" \
    [ps [dict get $path slack]] [dict get $path cells] \
    $cell $wire [expr {$wire + $cell > 0 ? 100.0 * $wire / ($wire + $cell) : 0}]]
  set check [expr {[string first / [dict get $path end]] < 0 ? "output delay" : "setup"}]
  lappend lines [format "  %sstart %.1f ps, data arrival %.1f ps, capture clock %.1f ps, %s %.1f ps, required %.1f ps" \
    $launch_clock $start_arrival [dict get $path arrival] [dict get $path capture] $check [dict get $path setup] \
    [dict get $path required]]
  lappend lines "  largest stages (wire and cell, ps): [join $largest {, }]"
  lappend lines ""
  lappend lines [format "  %-60s %-22s %6s %7s %7s %9s" Pin Cell Fanout Wire Cell Arrival]
  foreach stage $stages {
    lassign $stage pin cell_name count wire_delay cell_delay arrival
    lappend lines [format "  %-60s %-22s %6s %7.1f %7s %9.1f" $pin $cell_name \
      [expr {$count ? $count : ""}] $wire_delay [expr {$cell_delay eq "" ? "" : [format %.1f $cell_delay]}] $arrival]
  }

  if {[dict get $entry near]} {
    lappend lines ""
    lappend lines [format "  %-60s %6s %8s %11s" "Endpoints under $near ps" Count Worst Cells]
    set groups [lsort -real -index 2 [lmap {group values} [dict get $entry groups] { list $group {*}$values }]]
    foreach row $groups {
      lassign $row group count worst shallow deep
      lappend lines [format "  %-60s %6d %8s %11s" $group $count [ps $worst] [depth_range [list $shallow $deep]]]
    }
  }
  lappend lines ""
}

# Written whole at the end, so that a session that stops leaves no table
set channel [open $table_file.part w]
puts $channel [join $lines \n]
close $channel
file rename -force $table_file.part $table_file
puts [join $lines \n]
