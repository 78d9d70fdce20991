# ============================================================================
# scan_stitch.tcl  Scan chains by location and port buffers
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_supply.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
set_thread_count $thread_count

read_db $results_dir/place_detail/$design.odb
source [file join [file dirname [info script]] timing.tcl]
set block [ord::get_db_block]

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing $inst 1
}

# ----------------------------------------------------------------------------
# Flops by chain kind
# ----------------------------------------------------------------------------
set flops    [dict create core {} ring {} region {}]
set excluded {}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_to}* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $scan_exclude [$inst getName]]} {
    lappend excluded [$inst getName]
    continue
  }
  set kind [chain_kind $inst]
  if {$kind eq ""} {
    error "scan: [$inst getName] is on no planned clock and domain"
  }
  dict lappend flops $kind $inst
}
puts "scan: [llength $excluded] flops left out of the chains: [join [lsort $excluded] {, }]"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A synchronizer's first stage is followed by its second stage, so that its
# output stays within the synchronizer and no chain ends on it.
proc chain_units {insts} {
  set by_name [dict create]
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  set second_of [dict create]
  set seconds   [dict create]
  foreach inst $insts {
    set name [$inst getName]
    if {[regexp $::sync_first_stage $name]} {
      set second [regsub $::sync_first_stage $name $::sync_second_stage]
      if {[dict exists $by_name $second]} {
        dict set second_of $inst [dict get $by_name $second]
        dict set seconds [dict get $by_name $second] 1
      }
    }
  }

  set units {}
  foreach inst $insts {
    if {[dict exists $seconds $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend members [dict get $second_of $inst]
    }
    set box [$inst getBBox]
    lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
  }
  return $units
}

# Strips of scan_strip_height, run east and west in turn
proc snake_order {units} {
  set block  [ord::get_db_block]
  set strip  [$block micronsToDbu $::scan_strip_height]
  set keyed  {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# The chain starts at the end nearer its scan-in port
proc chain_from_port {index units} {
  set block [ord::get_db_block]
  set box   [[$block findBTerm "$::scan_in_port\[$index\]"] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [lindex $units 0] first_x first_y
  lassign [lindex $units end] last_x last_y
  if {abs($last_x - $port_x) + abs($last_y - $port_y) < abs($first_x - $port_x) + abs($first_y - $port_y)} {
    set units [lreverse $units]
  }
  set chain {}
  foreach unit $units {
    lappend chain {*}[lindex $unit 2]
  }
  return $chain
}

set chains [dict create]

# Core chains cut from one snake at whole units, each near its share of flops
set core_units  [snake_order [chain_units [dict get $flops core]]]
set core_total  [flop_count $core_units]
set chain_count [llength $scan_core_chains]
set piece  {}
set taken  0
set number 0
foreach unit $core_units {
  lappend piece $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken >= round(double($core_total) * ($number + 1) / $chain_count)} {
    set index [lindex $scan_core_chains $number]
    dict set chains $index [chain_from_port $index $piece]
    set piece {}
    incr number
  }
}
dict set chains $scan_ring_chain   [chain_from_port $scan_ring_chain [snake_order [chain_units [dict get $flops ring]]]]
if {$scan_region_chain ne ""} {
  dict set chains $scan_region_chain [chain_from_port $scan_region_chain [snake_order [chain_units [dict get $flops region]]]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The scan-out ports and the region's scan-out net are tied low in the RTL.
# The input that takes the tie, behind at most a few buffers, takes the end of
# the chain instead.
proc tied_input {inst depth} {
  foreach iterm [signal_inputs $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      continue
    }
    set source_inst [$source getInst]
    if {[string match TIE* [[$source_inst getMaster] getName]]} {
      return $iterm
    }
    if {$depth < 3 && [llength [signal_inputs $source_inst]] == 1} {
      set found [tied_input $source_inst [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The scan stage holds the tie nets dont_touch until now
dict for {index chain} $chains {
  foreach flop $chain {
    set tie_net [[$flop findITerm SI] getNet]
    if {$tie_net ne "NULL" && [$tie_net isDoNotTouch]} {
      $tie_net setDoNotTouch 0
    }
  }
}

foreach index [lsort -integer [dict keys $chains]] {
  set chain    [dict get $chains $index]
  set in_port  [$block findBTerm "$scan_in_port\[$index\]"]
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]

  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $in_port connect $previous
  }
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $output connect $previous
    }
  }

  set end_pin [tied_input [[[$out_port getNet] getFirstOutput] getInst] 0]
  if {$end_pin eq ""} {
    error "scan: no tied input ahead of $scan_out_port\[$index\]"
  }
  $end_pin disconnect
  $end_pin connect $previous
}

# Ties left without a load
set unloaded {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" &&
        [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend unloaded $inst $net
    }
  }
}
set removed 0
foreach {inst net} $unloaded {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "scan: $removed ties removed"

# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_design
assign_new_cells $existing

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement

global_connect
connect_region_supply
check_region_supply

# ----------------------------------------------------------------------------
# Chain check and files
# ----------------------------------------------------------------------------
file mkdir $results_dir/scan_stitch
set stitched [write_scan_chains $results_dir/scan_stitch/scan_chains.txt $results_dir/scan_stitch/scan_order.txt]
set planned 0
dict for {index chain} $chains {
  incr planned [llength $chain]
}
if {$stitched != $planned} {
  error "scan: $planned flops planned, $stitched traced"
}

# ----------------------------------------------------------------------------
# Reports and output
# ----------------------------------------------------------------------------
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $results_dir/scan_stitch/$design.odb
write_def $results_dir/scan_stitch/$design.def
