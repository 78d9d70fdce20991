# ============================================================================
# cts.tcl  Clock trees, timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_supply.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
set_thread_count $thread_count

read_db $results_dir/scan_stitch/$design.odb
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing $inst 1
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers. Their clock pins are taken off before the tree and hung on
# the register tree of their own branch after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: clock pin [get_full_name $pin] is open"
    }
    lappend macro_clocks $iterm $net
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew
read_constraints_on_tree
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macros on the register tree
# ----------------------------------------------------------------------------
# Each macro clock pin is driven by a tap buffer at the pin, hung on the
# branch above its nearest leaf that brings the macro clock nearest to
# macro_clock_lead ahead of that leaf's registers at ss, and never further
# ahead. That early clock covers much of the 50 ps hold of the macro inputs,
# and the write paths can spare it, but a larger lead comes off the read
# paths. Where every branch leads by more, the one with the smallest lead is
# taken.
#
# The facing clock pins of a channel share one tap. A tap hangs on the branch
# net itself, or behind a feed buffer of its own, placed where that net comes
# nearest to the tap, so that the long wire to the macros loads the feed and
# not the branch. A branch is passed over where its tap slows any leaf below
# it by more than macro_tap_slowdown. Every branch is chosen with the other
# taps attached, and chosen again once all are in place, since a later tap
# slows the branches that earlier ones were judged on.
proc is_register {inst} {
  string match ${::scan_flop_to}* [[$inst getMaster] getName]
}

proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set inputs [signal_inputs [$driver getInst]]
  if {[llength $inputs] != 1} {
    return ""
  }
  [lindex $inputs 0] getNet
}

# Leaf nets below a net, through buffers and clock gates
proc tree_leaves {root} {
  set leaves {}
  set queue  [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set register_load 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        set register_load 1
      } elseif {[llength [signal_inputs $inst]] == 1 || [get_property [get_pins [$iterm getName]] is_clock]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$register_load} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Nets above the leaves that a buffer drives, from each clock port down to the
# clock gates
proc branch_nets {} {
  set nets {}
  foreach clock [all_clocks] {
    set queue [list [[ord::get_db_block] findNet [get_full_name [lindex [get_property $clock sources] 0]]]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      set branch 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [is_register $inst]
            || [llength [signal_inputs $inst]] != 1} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
            set branch 1
          }
        }
      }
      set driver [$net getFirstOutput]
      if {$branch && $driver ne "NULL" && [llength [signal_inputs [$driver getInst]]] == 1} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc pin_arrival {iterm} {
  get_property [get_pins [$iterm getName]] arrival_max_rise
}

proc register_arrival {net} {
  set sum   0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      set sum [expr {$sum + [pin_arrival $iterm]}]
      incr count
    }
  }
  expr {$sum / $count}
}

proc load_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $slew
}

# Earliest and latest register clock pin of each clock
proc register_span {} {
  set span {}
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match ${::scan_flop_to}* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    lappend span [get_name $clock] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
  }
  return $span
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc nearest_net {nets location} {
  set nearest ""
  foreach net $nets {
    set gap [distance [pin_location [$net getFirstOutput]] $location]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest     $net
      set nearest_gap $gap
    }
  }
  return $nearest
}

proc nearest_pin {net location} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set gap [distance [pin_location $iterm] $location]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest     [pin_location $iterm]
      set nearest_gap $gap
    }
  }
  return $nearest
}

# Mode direct hangs the tap on the net, fed hangs its feed there, and any
# other mode leaves both open
proc attach_tap {group net mode} {
  set tap_input  [lindex [signal_inputs [dict get $group tap]] 0]
  set feed_input [lindex [signal_inputs [dict get $group feed]] 0]
  $tap_input disconnect
  $feed_input disconnect
  if {$mode eq "direct"} {
    $tap_input connect $net
  } elseif {$mode eq "fed"} {
    $tap_input connect [dict get $group feed_net]
    [dict get $group feed] setLocation {*}[nearest_pin $net [dict get $group centre]]
    $feed_input connect $net
  }
  estimate_parasitics -placement
}

proc choose_branch {group} {
  attach_tap $group "" open
  set before [dict create]
  foreach leaf [tree_leaves [dict get $group root]] {
    dict set before $leaf [register_arrival $leaf]
  }

  set branch ""
  for {set net [dict get $group start]} {$net ne "" && [$net getFirstOutput] ne "NULL"} {set net [tree_parent $net]} {
    foreach mode {direct fed} {
      attach_tap $group $net $mode
      set slowdown 0.0
      foreach leaf [tree_leaves $net] {
        set slowdown [expr {max($slowdown, [register_arrival $leaf] - [dict get $before $leaf])}]
      }
      set lead -1e6
      foreach iterm [dict get $group pins] leaf [dict get $group leaves] {
        set lead [expr {max($lead, [register_arrival $leaf] - [pin_arrival $iterm])}]
      }
      if {$lead <= $::macro_clock_lead} {
        set score [expr {$::macro_clock_lead - $lead}]
      } else {
        set score [expr {1e6 + $lead}]
      }
      if {$branch eq "" || ($slowdown <= $::macro_tap_slowdown && $score < $best_score)} {
        set branch          $net
        set branch_mode     $mode
        set branch_slowdown $slowdown
        set best_score      $score
      }
    }
  }
  attach_tap $group $branch $branch_mode
  dict replace $group branch $branch mode $branch_mode slowdown $branch_slowdown
}

# A tap or feed slows the branch that it hangs on, and the buffers below it
# take the slower edge. The buffer that drives such a branch is upsized one
# step at a time while its load slew is above both clock_leaf_slew and its
# slew before the taps. Clock gates and the branches behind them are left as
# the tree builder made them.
proc upsize_tapped {taps untapped_slew} {
  set tapped [lmap group $taps {dict get $group branch}]
  foreach net [lreverse [branch_nets]] {
    if {$net ni $tapped || ![dict exists $untapped_slew $net]} {
      continue
    }
    set limit  [expr {max($::clock_leaf_slew, [dict get $untapped_slew $net])}]
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    while {[load_slew $net] > $limit} {
      set index [lsearch -exact $::clock_buffer_cells [[$driver getMaster] getName]]
      if {$index < 0 || $index == [llength $::clock_buffer_cells] - 1} {
        break
      }
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells [lindex $::clock_buffer_cells $index+1]] 0]
      estimate_parasitics -placement
    }
    if {[[$driver getMaster] getName] ne $master} {
      puts [format "cts: %-28s %s to %s, load slew %.1f ps, limit %.1f ps" [$driver getName] $master \
        [[$driver getMaster] getName] [load_slew $net] $limit]
    }
  }
}

# Tree before the taps
set untapped_slew [dict create]
foreach net [branch_nets] {
  dict set untapped_slew $net [load_slew $net]
}
set untapped_span [register_span]

# Tap groups
set groups  {}
set pending $macro_clocks
while {[llength $pending] > 0} {
  set pending  [lassign $pending iterm root]
  set location [pin_location $iterm]
  set partner  ""
  foreach {other other_root} $pending {
    set gap [$block dbuToMicrons [distance [pin_location $other] $location]]
    if {$other_root eq $root && $gap <= $macro_pair_reach && ($partner eq "" || $gap < $partner_gap)} {
      set partner     $other
      set partner_gap $gap
    }
  }
  set pins [list $iterm]
  if {$partner ne ""} {
    lappend pins $partner
    set index   [lsearch -exact $pending $partner]
    set pending [lreplace $pending $index $index+1]
  }
  lappend groups [list $root $pins]
}

# Taps and feeds
set taps      {}
set tap_count 0
foreach item $groups {
  lassign $item root pins
  set leaves [tree_leaves $root]
  if {[llength $leaves] == 0} {
    error "cts: no leaf below [$root getName] for [[[lindex $pins 0] getInst] getName]"
  }
  set sum_x   0
  set sum_y   0
  set nearest {}
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend nearest [nearest_net $leaves [list $x $y]]
  }
  set centre [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set start  [nearest_net $leaves $centre]

  set load_pins {}
  foreach iterm $pins {
    $iterm connect $start
    lappend load_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set location [lmap value $centre {$block dbuToMicrons $value}]
  set tap [insert_buffer -buffer_cell $macro_tap_cell -load_pins $load_pins -location $location \
    -buffer_name macro_clock_tap_$tap_count -net_name macro_clock_tap_$tap_count]
  set tap [$block findInst [get_full_name $tap]]
  set tap_input [lindex [signal_inputs $tap] 0]
  set feed [insert_buffer -buffer_cell $macro_tap_cell \
    -load_pins [list [$tap getName]/[[$tap_input getMTerm] getName]] -location $location \
    -buffer_name macro_clock_feed_$tap_count -net_name macro_clock_feed_$tap_count]
  set feed [$block findInst [get_full_name $feed]]
  lappend taps [dict create root $root pins $pins leaves $nearest start $start centre $centre \
    tap $tap feed $feed feed_net [$tap_input getNet]]
  incr tap_count
}

# Branch choice
foreach pass {1 2} {
  set taps [lmap group $taps {choose_branch $group}]
  upsize_tapped $taps $untapped_slew
}
foreach group $taps {
  if {[dict get $group mode] eq "direct"} {
    odb::dbInst_destroy [dict get $group feed]
    odb::dbNet_destroy [dict get $group feed_net]
  }
}
estimate_parasitics -placement

# Lead of each macro
foreach group $taps {
  puts [format "cts: %s %s on %s, largest slowdown of a leaf below %.1f ps" [[dict get $group tap] getName] \
    [dict get $group mode] [[dict get $group branch] getName] [dict get $group slowdown]]
}
puts [format "cts: %-38s %-22s %-22s %-26s %8s %8s %6s" Macro Tap Feed Net Clock Registers Lead]
foreach group $taps {
  set feed [expr {[dict get $group mode] eq "fed" ? [[dict get $group feed] getName] : "-"}]
  foreach iterm [dict get $group pins] leaf [dict get $group leaves] {
    set clock     [pin_arrival $iterm]
    set registers [register_arrival $leaf]
    puts [format "cts: %-38s %-22s %-22s %-26s %8.1f %8.1f %6.1f" [[$iterm getInst] getName] \
      [[dict get $group tap] getName] $feed [[dict get $group branch] getName] $clock $registers \
      [expr {$registers - $clock}]]
  }
}
foreach {clock low high} $untapped_span {name tapped_low tapped_high} [register_span] {
  puts [format "cts: %s registers %.1f to %.1f ps before the taps (%.1f ps), %.1f to %.1f ps after (%.1f ps)" \
    $clock $low $high [expr {$high - $low}] $tapped_low $tapped_high [expr {$tapped_high - $tapped_low}]]
}

# Tree cells by level, taps and feeds left out
foreach clock [all_clocks] {
  set level 0
  set nets  [list [$block findNet [get_full_name [lindex [get_property $clock sources] 0]]]]
  while {[llength $nets] > 0} {
    incr level
    set cells [dict create]
    set next  {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [is_register $inst]
            || [string match macro_clock_* [$inst getName]]} {
          continue
        }
        dict incr cells [[$inst getMaster] getName]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    if {[dict size $cells] > 0} {
      set counts [lmap {cell count} $cells {format "%s %d" $cell $count}]
      puts "cts: [get_name $clock] level $level: [join [lsort $counts] {, }]"
    }
    set nets $next
  }
}
assign_new_cells $existing

# ----------------------------------------------------------------------------
# Legalization and timing on the tree
# ----------------------------------------------------------------------------
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_corner_slack tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing $inst 1
}

allow_repair_threshold
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
assign_new_cells $existing

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement

global_connect
connect_region_supply
check_region_supply

# ----------------------------------------------------------------------------
# Reports and output
# ----------------------------------------------------------------------------
report_design_area
estimate_parasitics -placement
report_clock_skew
report_corner_slack cts
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes $corner -fields {fanout cap slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

file mkdir $results_dir/cts
write_db  $results_dir/cts/$design.odb
write_def $results_dir/cts/$design.def
