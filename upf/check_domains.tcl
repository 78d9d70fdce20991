# ============================================================================
# check_domains.tcl  UPF domains against the routed supply connections
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] upf_intent.tcl]

set database [setting_from_env DOMAIN_DB $results_dir/final/$design.odb]
set upf_path [setting_from_env DOMAIN_UPF $results_dir/final/$design.upf]
set netlist  [setting_from_env DOMAIN_NETLIST $results_dir/final/$design.v]
set failures [dict create supply 0 isolation 0]

proc report_failure {rule text} {
  if {[dict get $::failures $rule] < 20} {
    puts "check_domains: FAIL $text"
  }
  dict incr ::failures $rule
}

# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------
set intent  [read_intent $upf_path]
set domains [dict get $intent domains]
set default_domain {}
set domain_of [dict create]
foreach name [dict keys $domains] {
  if {[dict get $domains $name default]} {
    lappend default_domain $name
    continue
  }
  set elements [dict get $domains $name elements]
  if {[llength $elements] == 0} {
    error "check_domains: $name of $upf_path lists no element"
  }
  foreach element $elements {
    if {[dict exists $domain_of $element]} {
      error "check_domains: $element is in both [dict get $domain_of $element] and $name"
    }
    dict set domain_of $element $name
  }
}
if {[llength $default_domain] != 1 || [dict size $domain_of] == 0} {
  error "check_domains: $upf_path needs one domain of the whole scope and elements in the others"
}
set default_domain [lindex $default_domain 0]

# ----------------------------------------------------------------------------
# Supply of every netlist instance
# ----------------------------------------------------------------------------
set netlist_cells [netlist_instances $netlist]
read_db $database
set block [ord::get_db_block]

set counts   [dict create]
set physical 0
set seen     [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $netlist_removed_cells} {
    incr physical
    continue
  }
  set name [plain_name [$inst getName]]
  if {![dict exists $netlist_cells $name]} {
    error "check_domains: $name of the database is not in $netlist"
  }
  dict set seen $name 1

  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : $default_domain}]
  set expected [dict get $domains $domain power]
  set powered 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "POWER"} {
      continue
    }
    incr powered
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$actual ne $expected} {
      report_failure supply "$name is in $domain, but its [[$iterm getMTerm] getName] pin is on $actual"
    }
  }
  if {$powered == 0} {
    report_failure supply "$name has no power pin"
  }
  dict incr counts $domain
}
if {[dict size $seen] != [dict size $netlist_cells]} {
  error "check_domains: [dict size $seen] netlist instances in the database, [dict size $netlist_cells] in $netlist"
}
foreach element [dict keys $domain_of] {
  if {![dict exists $seen $element]} {
    report_failure supply "$element of [dict get $domain_of $element] is no instance of the netlist"
  }
}
foreach name [dict keys $domains] {
  if {![dict exists $counts $name]} {
    error "check_domains: no netlist instance in $name"
  }
}

# ----------------------------------------------------------------------------
# Isolation enables
# ----------------------------------------------------------------------------
# The enable and every buffer between it and the clamps must stay on while the
# region is off, so each is on the power net of the isolation supply.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc power_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return "no net"
}

set clamp_cells [dict get $intent clamp_cells]
set isolation_summary {}
dict for {strategy options} [dict get $intent isolation] {
  set signal [dict get $options signal]
  set net [$block findNet $signal]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $signal]]
  }
  if {$net eq "NULL" || [net_driver $net] eq "NULL"} {
    report_failure isolation "$strategy: isolation signal $signal is no driven net of the database"
    continue
  }
  set power [dict get $options power]
  set driver [[net_driver $net] getInst]
  if {[power_net $driver] ne $power} {
    report_failure isolation "$strategy: $signal is driven by [plain_name [$driver getName]] on [power_net $driver], not $power"
  }

  set clamps 0
  set tree 0
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        incr tree
        if {[power_net $inst] ne $power} {
          report_failure isolation "$strategy: enable buffer [plain_name [$inst getName]] of $signal is on [power_net $inst], not $power"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend todo [$iterm getNet]
          }
        }
      } elseif {$master in $clamp_cells} {
        incr clamps
        if {[power_net $inst] ne $power} {
          report_failure isolation "$strategy: clamp [plain_name [$inst getName]] is on [power_net $inst], not $power"
        }
      }
    }
  }
  if {$clamps == 0} {
    report_failure isolation "$strategy: $signal reaches no clamp cell"
  }
  lappend isolation_summary "$strategy $signal: $clamps clamps through $tree buffers"
}
if {[llength $isolation_summary] == 0} {
  error "check_domains: $upf_path holds no isolation strategy"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set total [dict size $seen]
set split [join [lmap name [dict keys $counts] {format "%s %d" $name [dict get $counts $name]}] ", "]
puts "check_domains: $database, $upf_path"
puts "check_domains: $total netlist instances ($split), $physical fill and tap cells left out"
if {[dict get $failures supply] > 0} {
  puts "check_domains: supply FAIL [dict get $failures supply] of $total instances off their domain"
} else {
  puts "check_domains: supply PASS every instance on the power net of its domain"
}
foreach line $isolation_summary {
  puts "check_domains: isolation $line"
}
if {[dict get $failures isolation] > 0} {
  puts "check_domains: isolation FAIL [dict get $failures isolation] enable cells or clamps off the isolation supply"
} else {
  puts "check_domains: isolation PASS every enable cell and clamp on the isolation supply"
}
if {[dict get $failures supply] + [dict get $failures isolation] > 0} {
  puts "check_domains: FAIL"
  exit 1
}
puts "check_domains: PASS"
