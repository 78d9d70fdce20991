# ============================================================================
# check_placed.tcl  Gate on constraints, macros and supplies after placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set stage [setting_from_env STAGE place_global]
read_db $results_dir/$stage/$design.odb
source [file join [file dirname [info script]] timing.tcl]
set block [ord::get_db_block]
set failures 0

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# check_setup counts an endpoint that only a set_max_delay bounds (the first
# stage of each reset synchronizer) as unconstrained, so each one it names is
# timed again and passes if a bounded path reaches it.
with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
set endpoints 0
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    continue
  }
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports -quiet $pin]
  }
  set path ""
  if {$object ne ""} {
    with_output_to_variable path {report_checks -to $object -path_delay max}
  }
  if {[regexp {max_delay} $path] && [regexp {slack} $path]} {
    puts "check_placed: $pin bounded by set_max_delay"
    continue
  }
  incr endpoints
  if {$endpoints <= 10} {
    puts "check_placed: unconstrained endpoint $pin"
  }
}
if {$endpoints > 0} {
  puts "check_placed: FAIL $endpoints unconstrained endpoints"
  incr failures
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check_placed: FAIL macro [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_placed: FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check_placed: FAIL macros [$inst getName] and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}
set planned [expr {[llength $macro_plan] / 5}]
if {[llength $macros] != $planned} {
  puts "check_placed: FAIL [llength $macros] macros, $planned planned"
  incr failures
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check_placed: supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open_supplies > 0} {
  puts "check_placed: FAIL $open_supplies supply pins unconnected"
  incr failures
}

if {$failures > 0} {
  error "check_placed: $failures failures"
}
puts "check_placed: $stage passes (endpoints constrained, [llength $macros] macros legal, supplies connected)"
