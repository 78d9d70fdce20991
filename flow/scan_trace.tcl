# ============================================================================
# scan_trace.tcl  Scan chains traced from port to port
# ============================================================================

# ----------------------------------------------------------------------------
# Clock and chain of a flop
# ----------------------------------------------------------------------------
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The port a clock pin is traced back to, through tree cells and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

proc flop_domain {inst} {
  if {$::region_name eq ""} {
    return aon
  }
  set region_group [[ord::get_db_block] findGroup $::region_name]
  expr {[$inst getGroup] eq $region_group ? "region" : "aon"}
}

# Chain kind of a flop by the plan, or an empty string
proc chain_kind {inst} {
  set clock  [clock_port [[$inst findITerm CLK] getNet]]
  set domain [flop_domain $inst]
  foreach {kind plan_clock plan_domain} $::scan_chain_plan {
    if {$clock eq $plan_clock && $domain eq $plan_domain} {
      return $kind
    }
  }
  return ""
}

proc chain_plan_kind {index} {
  if {$index == $::scan_ring_chain} {
    return ring
  } elseif {$index == $::scan_region_chain} {
    return region
  }
  return core
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# From a net, the search passes buffers, inverters and isolation clamps, and
# stops at scan inputs and at the chain's scan-out port. A flop's output net
# must reach exactly one of them.
proc next_in_chain {net out_port} {
  set found   {}
  set visited [dict create]
  set queue   [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach port [$net getBTerms] {
      if {[$port getName] eq $out_port} {
        lappend found [list end {} $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match ${::scan_flop_to}* $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inverted]
        }
        continue
      }
      set clamp [regexp $::clamp_pattern [string map {\\ {}} [$inst getName]]]
      set cell  [lindex [get_lib_cells -quiet */$master] 0]
      if {$cell eq ""} {
        continue
      }
      set buffer   [get_property $cell is_buffer]
      set inverter [get_property $cell is_inverter]
      if {!$buffer && !$inverter && !$clamp} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ $inverter}]]
        }
      }
    }
  }
  return $found
}

# Returns {length inversions flops}, and stops on a break, a fork, a flop
# twice, or a flop off the chain's clock or domain
proc trace_scan_chain {index} {
  set block    [ord::get_db_block]
  set in_port  [$block findBTerm "$::scan_in_port\[$index\]"]
  set out_port "$::scan_out_port\[$index\]"
  set kind     [chain_plan_kind $index]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    error "scan trace: $::scan_in_port\[$index\] drives no net"
  }

  set net       [$in_port getNet]
  set inversion 0
  set flops     {}
  set seen      [dict create]
  while {1} {
    set found [next_in_chain $net $out_port]
    if {[llength $found] != 1} {
      set names [lmap item $found {expr {[lindex $item 0] eq "end" ? $out_port : [[lindex $item 1] getName]}}]
      error "scan trace: chain $index forks or breaks after [llength $flops] flops at [$net getName] ([join $names {, }])"
    }
    lassign [lindex $found 0] what inst inverted
    set inversion [expr {$inversion ^ $inverted}]
    if {$what eq "end"} {
      break
    }
    if {[dict exists $seen $inst]} {
      error "scan trace: chain $index loops at [$inst getName]"
    }
    dict set seen $inst 1
    set flop_kind [chain_kind $inst]
    if {$flop_kind ne $kind} {
      error "scan trace: [$inst getName] is a $flop_kind flop in $kind chain $index"
    }
    lappend flops $inst
    set inversion [expr {$inversion ^ 1}]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan trace: chain $index ends open at [$inst getName]"
    }
  }

  if {[llength $flops] > 0 && [regexp $::sync_first_stage [[lindex $flops end] getName]]} {
    error "scan trace: chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  return [list [llength $flops] $inversion $flops]
}

# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------
proc write_scan_chains {chains_file order_file} {
  set chains [open $chains_file w]
  set order  [open $order_file w]
  puts $chains "# chain  clock      domain  length  inversions  scan_in      scan_out"
  puts $order  "# chain  position  instance"

  set total 0
  foreach index [concat $::scan_core_chains $::scan_ring_chain $::scan_region_chain] {
    lassign [trace_scan_chain $index] length inversion flops
    set kind [chain_plan_kind $index]
    foreach {plan_kind clock domain} $::scan_chain_plan {
      if {$plan_kind eq $kind} {
        break
      }
    }
    puts $chains [format "%-8d %-10s %-7s %-7d %-11d %-12s %s" $index $clock $domain $length $inversion \
      "$::scan_in_port\[$index\]" "$::scan_out_port\[$index\]"]
    set position 0
    foreach flop $flops {
      puts $order [format "%-8d %-9d %s" $index $position [string map {\\ {}} [$flop getName]]]
      incr position
    }
    puts [format "scan: chain %d  %-8s %-6s %5d flops, %s" $index $clock $domain $length \
      [expr {$inversion ? "inverting" : "not inverting"}]]
    incr total $length
  }
  close $chains
  close $order
  return $total
}
