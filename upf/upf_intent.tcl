# ============================================================================
# upf_intent.tcl  Power intent read from a UPF file
# ============================================================================

# The UPF is evaluated in a safe interpreter in which each UPF command only
# records its arguments, so that an unknown command stops the read.
set upf_commands {
  upf_version set_scope create_supply_port create_supply_net connect_supply_net
  create_supply_set create_power_domain set_isolation use_interface_cell
  add_port_state create_pst add_pst_state
}
set upf_flags {-include_scope}

proc upf_record {command args} {
  lappend ::upf_statements [list $command $args]
  return
}

# Options of one statement as a dict of value lists, the name under -name
proc upf_options {words} {
  set options [dict create]
  set position 0
  if {[llength $words] > 0 && ![string match -* [lindex $words 0]]} {
    dict set options -name [lindex $words 0]
    incr position
  }
  while {$position < [llength $words]} {
    set word [lindex $words $position]
    if {![string match -* $word]} {
      error "upf: unexpected '$word'"
    }
    if {$word in $::upf_flags} {
      dict set options $word 1
      incr position
      continue
    }
    if {$position + 1 >= [llength $words]} {
      error "upf: $word without a value"
    }
    dict lappend options $word [lindex $words [expr {$position + 1}]]
    incr position 2
  }
  return $options
}

proc upf_single {options key} {
  if {![dict exists $options $key] || [llength [dict get $options $key]] != 1} {
    error "upf: expected one $key"
  }
  return [lindex [dict get $options $key] 0]
}

# Domains with their elements, default flag and power net, isolation
# strategies and the clamp cells of the file
proc read_intent {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel

  set ::upf_statements {}
  set child [interp create -safe]
  foreach command $::upf_commands {
    interp alias $child $command {} upf_record $command
  }
  set status [catch {$child eval $text} message]
  interp delete $child
  if {$status} {
    error "upf: $path: $message"
  }

  set supply_sets [dict create]
  set domains     [dict create]
  set isolation   [dict create]
  set clamp_cells {}
  foreach statement $::upf_statements {
    lassign $statement command words
    if {[catch {upf_options $words} options]} {
      error "upf: $path: $command: $options"
    }
    switch -- $command {
      create_supply_set {
        set functions [dict create]
        foreach function [dict get $options -function] {
          dict set functions [lindex $function 0] [lindex $function 1]
        }
        dict set supply_sets [dict get $options -name] $functions
      }
      create_power_domain {
        set name   [dict get $options -name]
        set supply [upf_single $options -supply]
        if {[lindex $supply 0] ne "primary"} {
          error "upf: $path: $name has no primary supply set"
        }
        set elements {}
        if {[dict exists $options -elements]} {
          set elements [upf_single $options -elements]
        }
        dict set domains $name [dict create \
          elements $elements \
          default [dict exists $options -include_scope] \
          supply_set [lindex $supply 1]]
      }
      set_isolation {
        set strategy [dict create \
          domain     [upf_single $options -domain] \
          signal     [upf_single $options -isolation_signal] \
          sense      [upf_single $options -isolation_sense] \
          supply_set [upf_single $options -isolation_supply_set] \
          elements   {} \
          exclude    {}]
        if {[dict exists $options -elements]} {
          dict set strategy elements [upf_single $options -elements]
        }
        if {[dict exists $options -exclude_elements]} {
          dict set strategy exclude [upf_single $options -exclude_elements]
        }
        dict set isolation [dict get $options -name] $strategy
      }
      use_interface_cell {
        lappend clamp_cells {*}[upf_single $options -lib_cells]
      }
    }
  }

  # Power net of each domain and of each isolation supply
  foreach name [dict keys $domains] {
    set set_name [dict get $domains $name supply_set]
    if {![dict exists $supply_sets $set_name power]} {
      error "upf: $path: supply set $set_name of $name has no power function"
    }
    dict set domains $name power [dict get $supply_sets $set_name power]
  }
  foreach name [dict keys $isolation] {
    set set_name [dict get $isolation $name supply_set]
    if {![dict exists $supply_sets $set_name power]} {
      error "upf: $path: isolation supply $set_name of $name has no power function"
    }
    dict set isolation $name power [dict get $supply_sets $set_name power]
  }
  return [dict create domains $domains isolation $isolation clamp_cells $clamp_cells]
}

# Instance names of a flat Verilog netlist with their masters, escapes removed
proc netlist_instances {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set instances [dict create]
  foreach {line master name} [regexp -all -inline -line \
      {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    if {$master eq "module"} {
      continue
    }
    set name [string trimleft $name \\]
    if {[dict exists $instances $name]} {
      error "netlist: $path: instance $name named twice"
    }
    dict set instances $name $master
  }
  if {[dict size $instances] == 0} {
    error "netlist: $path: no instances"
  }
  return $instances
}

# Database names escape brackets and the divider, the netlist's do not
proc plain_name {name} {
  string map {\\ {}} $name
}
