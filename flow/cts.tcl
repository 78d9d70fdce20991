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
clock_tree_synthesis
read_constraints_on_tree
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macros on the register tree
# ----------------------------------------------------------------------------
# Each macro gets a tap buffer at its clock pin, driven from the branch above
# its nearest leaf that brings the macro clock nearest to macro_clock_lead
# ahead of that leaf's registers at ss, and never further ahead. That early
# clock covers much of the 50 ps hold of the macro inputs, and the write paths
# can spare it, but a larger lead comes off the read paths. A branch whose tap
# wire slows those registers by over macro_tap_slowdown is passed over, since
# it slows the whole subtree. Where every branch leads by more, the one with
# the smallest lead is taken.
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

proc tree_leaves {root} {
  set leaves {}
  set queue  [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set register_load 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ${::scan_flop_to}* [[$inst getMaster] getName]]} {
        set register_load 1
      } elseif {[llength [signal_inputs $inst]] == 1} {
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

proc pin_arrival {iterm} {
  get_property [get_pins [$iterm getName]] arrival_max_rise
}

proc register_arrival {net} {
  set sum   0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[string match ${::scan_flop_to}* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set sum [expr {$sum + [pin_arrival $iterm]}]
      incr count
    }
  }
  expr {$sum / $count}
}

set tap_count 0
foreach {iterm root} $macro_clocks {
  set macro_name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set leaf ""
  set leaf_distance 0
  foreach net [tree_leaves $root] {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  if {$leaf eq ""} {
    error "cts: no leaf below [$root getName] for $macro_name"
  }

  set reference [register_arrival $leaf]
  $iterm connect $leaf
  set tap [insert_buffer -buffer_cell $macro_tap_cell -load_pins [list $macro_name/[[$iterm getMTerm] getName]] \
    -location [list [$block dbuToMicrons $pin_x] [$block dbuToMicrons $pin_y]] \
    -buffer_name macro_clock_tap_$tap_count -net_name macro_clock_tap_$tap_count]
  set tap_input [lindex [signal_inputs [$block findInst [get_full_name $tap]]] 0]
  incr tap_count

  set branches {}
  for {set net $leaf} {$net ne "" && [$net getFirstOutput] ne "NULL"} {set net [tree_parent $net]} {
    lappend branches $net
  }
  set branch ""
  set best_score 0
  foreach net $branches {
    $tap_input disconnect
    $tap_input connect $net
    estimate_parasitics -placement
    set slowdown [expr {[register_arrival $leaf] - $reference}]
    set lead     [expr {$reference - [pin_arrival $iterm]}]
    if {$lead <= $macro_clock_lead} {
      set score [expr {$macro_clock_lead - $lead}]
    } else {
      set score [expr {1e6 + $lead}]
    }
    if {$branch eq "" || ($slowdown <= $macro_tap_slowdown && $score < $best_score)} {
      set branch     $net
      set best_score $score
    }
  }
  $tap_input disconnect
  $tap_input connect $branch
  estimate_parasitics -placement
  puts [format "cts: %-38s tapped from %-26s clock at %.0f ps, registers %.0f ps" $macro_name [$branch getName] \
    [pin_arrival $iterm] [register_arrival $leaf]]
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
