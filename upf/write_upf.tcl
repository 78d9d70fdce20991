# ============================================================================
# write_upf.tcl  Power intent of the flat final netlist
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow region_supply.tcl]
source [file join [file dirname [info script]] upf_intent.tcl]

set source_upf [setting_from_env UPF_SOURCE upf/$design.upf]
set upf_out    [setting_from_env UPF_OUT $results_dir/final/$design.upf]
set database   $results_dir/final/$design.odb
set netlist    $results_dir/final/$design.v

set intent        [read_intent $source_upf]
set netlist_cells [netlist_instances $netlist]
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist and database
# ----------------------------------------------------------------------------
# Fill and taps are left out of the netlist and of the power intent. Every
# other instance of the database must be a netlist instance and back.
set logic_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $netlist_removed_cells} {
    continue
  }
  set name [plain_name [$inst getName]]
  if {![dict exists $netlist_cells $name]} {
    error "write_upf: $name of the database is not in $netlist"
  }
  incr logic_count
}
if {$logic_count != [dict size $netlist_cells]} {
  error "write_upf: $logic_count instances in the database, [dict size $netlist_cells] in $netlist"
}

# ----------------------------------------------------------------------------
# Region elements
# ----------------------------------------------------------------------------
set members   [region_members]
set hierarchy [lindex [split $region_pattern |] 0]
set elements  {}
set kinds     [dict create hierarchy 0 added 0 spare 0 tie 0]
foreach inst [dict keys $members] {
  set master [$inst getMaster]
  if {[$master getName] in $netlist_removed_cells} {
    continue
  }
  set name [plain_name [$inst getName]]
  lappend elements $name
  if {[regexp $hierarchy $name]} {
    dict incr kinds hierarchy
  } elseif {[string match TIE* [$master getName]]} {
    dict incr kinds tie
  } elseif {[string match $spare_region_prefix* $name]} {
    dict incr kinds spare
  } else {
    dict incr kinds added
  }
}
set elements [lsort -dictionary $elements]
if {[llength $elements] == 0 || [dict get $kinds hierarchy] == 0} {
  error "write_upf: no netlist instance of $region_name found"
}

# ----------------------------------------------------------------------------
# Isolation enables
# ----------------------------------------------------------------------------
# Each clamp input is traced back through buffers and inverters to its root.
# The data root is driven by a region cell, the enable root by an always-on
# cell, and buffers on either path may lie in the region.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_cell {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc net_root {net} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![buffer_cell [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    incr inversions [string match INV* [[$inst getMaster] getName]]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [list $net $inversions]
}

set groups       [dict create]
set source_insts [dict create]
set clamp_count  0
foreach inst [$block getInsts] {
  set clamp_name [plain_name [$inst getName]]
  if {![regexp $clamp_pattern $clamp_name]} {
    continue
  }
  set data {}
  set enable {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [net_root [$iterm getNet]] root inversions
    set driver [net_driver $root]
    if {$driver ne "NULL" && [dict exists $members [$driver getInst]]} {
      lappend data [$iterm getNet]
    } else {
      lappend enable [list [$root getName] $inversions]
    }
  }
  if {[llength $data] != 1 || [llength $enable] != 1} {
    error "write_upf: clamp $clamp_name has [llength $data] inputs from $region_name and [llength $enable] from outside"
  }
  lassign [lindex $enable 0] root inversions
  if {$inversions % 2} {
    error "write_upf: the enable of clamp $clamp_name passes an odd count of inverters"
  }
  set source_inst [[net_driver [lindex $data 0]] getInst]
  set source      [plain_name [$source_inst getName]]
  dict set source_insts $source $source_inst
  dict lappend groups $root [list $clamp_name $source]
  incr clamp_count
}
if {$clamp_count == 0} {
  error "write_upf: no clamp matches $clamp_pattern"
}

# Each enable root must be driven by a cell that reads the sequencer named
# in the RTL intent, within a few cells
set rtl_signal [dict get [lindex [dict values [dict get $intent isolation]] 0] signal]
set sequencer  "^[join [lrange [split $rtl_signal /] 0 end-1] {[./]}]\[./\]"
foreach root [dict keys $groups] {
  set frontier [list [[net_driver [$block findNet $root]] getInst]]
  set found 0
  for {set level 0} {$level < 4 && !$found} {incr level} {
    set next {}
    foreach inst $frontier {
      if {[regexp $sequencer [plain_name [$inst getName]]]} {
        set found 1
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [net_driver [$iterm getNet]] ne "NULL"} {
          lappend next [[net_driver [$iterm getNet]] getInst]
        }
      }
    }
    set frontier $next
  }
  if {!$found} {
    error "write_upf: enable $root reads no cell of $sequencer within 4 cells"
  }
}

# Synthesis may build the sequencer output more than once. The root with the
# most clamps keeps the strategy of the RTL intent, and each further root
# gets a copy of it for the region cells that feed its clamps.
set roots [lsort -command {apply {{first second} {
  expr {[llength [dict get $::groups $second]] - [llength [dict get $::groups $first]]}
}}} [dict keys $groups]]
set main_root [lindex $roots 0]
set split_sources {}
foreach root [lrange $roots 1 end] {
  set sources [lsort -unique [lmap pair [dict get $groups $root] {lindex $pair 1}]]
  foreach pair [dict get $groups $main_root] {
    if {[lindex $pair 1] in $sources} {
      error "write_upf: [lindex $pair 1] feeds clamps of both $main_root and $root"
    }
  }
  foreach name $sources {
    set inst [dict get $source_insts $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_name [plain_name [[$load getInst] getName]]
        if {[$load getInst] ne $inst && ![dict exists $members [$load getInst]]
            && $load_name ni [lmap pair [dict get $groups $root] {lindex $pair 0}]} {
          error "write_upf: $name drives $load_name outside $region_name besides the clamps of $root"
        }
      }
    }
  }
  dict set split_sources $root $sources
}

# ----------------------------------------------------------------------------
# UPF
# ----------------------------------------------------------------------------
# Everything below the banner of the RTL intent is kept, with the region's
# element and the enable replaced by their netlist names.
set channel [open $source_upf]
set text [read $channel]
close $channel

set banner_end [string first "\n\n" $text]
if {![string match "# ====*" $text] || $banner_end < 0} {
  error "write_upf: $source_upf does not open with its banner"
}
set body [string range $text [expr {$banner_end + 2}] end]

proc replace_once {body pattern replacement what} {
  set count [regexp -all -line -- $pattern $body]
  if {$count != 1} {
    error "write_upf: $::source_upf has $count $what, not one"
  }
  regexp -line -indices -- $pattern $body range
  string replace $body {*}$range $replacement
}

# Power domain
set domain_line [regexp -all -inline -line "^create_power_domain\\s+$region_name\\s.*\$" $body]
set options {}
foreach {option value} [lrange [lindex $domain_line 0] 2 end] {
  if {$option ne "-elements"} {
    lappend options $option [list $value]
  }
}
set domain_text "# [llength $elements] netlist instances on VDD_SW:\
  [dict get $kinds hierarchy] of the region's hierarchy, [dict get $kinds added] added by layout,\
  [dict get $kinds spare] spares and [dict get $kinds tie] ties\n"
append domain_text "create_power_domain $region_name [join $options] -elements \{\n"
foreach name $elements {
  append domain_text "    [list $name]\n"
}
append domain_text "\}"
set body [replace_once $body "^create_power_domain\\s+$region_name\\s.*\$" $domain_text "domains named $region_name"]

# Isolation strategies, one for each enable root
set strategy_pattern {^set_isolation\s+(\S+)[^\n]*\\\n(?:[^\n]*\\\n)*[^\n]*$}
if {![regexp -line $strategy_pattern $body strategy_text strategy]} {
  error "write_upf: $source_upf has no isolation strategy"
}
proc strategy_copy {text name root option sources} {
  regsub {^set_isolation\s+\S+} $text "set_isolation $name" text
  if {[regsub {(-isolation_signal\s+)\S+} $text "\\1[list [plain_name $root]]" text] != 1} {
    error "write_upf: the isolation strategy has no single -isolation_signal"
  }
  if {$option ne ""} {
    append text " \\\n    [format %-21s $option] [list $sources]"
  }
  return $text
}
set strategies [list $strategy]
set all_sources [concat {*}[dict values $split_sources]]
set isolation_text [strategy_copy $strategy_text $strategy $main_root \
  [expr {[llength $all_sources] ? "-exclude_elements" : ""}] $all_sources]
set index 1
foreach root [lrange $roots 1 end] {
  incr index
  lappend strategies ${strategy}_$index
  append isolation_text "\n\n# Clamps enabled by a further copy of the sequencer output\n"
  append isolation_text [strategy_copy $strategy_text ${strategy}_$index $root -elements [dict get $split_sources $root]]
}
set body [replace_once $body $strategy_pattern $isolation_text "isolation strategies"]
if {[llength $strategies] > 1} {
  set interface_pattern "^use_interface_cell\\s.*-strategy\\s+$strategy\\s.*\$"
  if {![regexp -line $interface_pattern $body interface_line]} {
    error "write_upf: $source_upf has no interface cells of $strategy"
  }
  regsub "(-strategy\\s+)$strategy\\y" $interface_line "\\1[list $strategies]" interface_line
  set body [replace_once $body $interface_pattern $interface_line "interface cell statements of $strategy"]
}

set header [join [list \
  "# [string repeat = 77]" \
  "# [file tail $upf_out]  Power intent of the flat final netlist" \
  "# [string repeat = 77]" \
  "" \
  "# Generated by upf/write_upf.tcl from $source_upf and $database, do not edit." \
  "# Element names are those of the netlist, without the escape character." \
  ""] "\n"]

file mkdir [file dirname $upf_out]
set channel [open $upf_out.tmp w]
puts -nonewline $channel "$header\n$body"
close $channel

# The written file must read back with the same members
set written [read_intent $upf_out.tmp]
if {[lsort -dictionary [dict get $written domains $region_name elements]] ne $elements} {
  error "write_upf: $upf_out.tmp does not read back with its [llength $elements] elements"
}
file rename -force $upf_out.tmp $upf_out

puts "write_upf: $upf_out"
puts [format "write_upf: %s holds %d of %d netlist instances: %d of the hierarchy, %d added by layout, %d spares, %d ties" \
  $region_name [llength $elements] $logic_count [dict get $kinds hierarchy] [dict get $kinds added] \
  [dict get $kinds spare] [dict get $kinds tie]]
foreach root $roots {
  puts "write_upf: isolation signal [plain_name $root] enables [llength [dict get $groups $root]] clamps"
}
