# ============================================================================
# handoff_sdc.tcl  Stand-alone constraints of one mode for integration
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set mode      [setting_from_env MODE func]
set mode_sdc  [setting_from_env MODE_SDC {}]
set views_dir [setting_from_env VIEWS_DIR $results_dir/views]
file mkdir $views_dir

if {[llength $mode_sdc] == 0} {
  error "handoff_sdc: MODE_SDC names no constraints for mode $mode"
}
foreach file [concat $mode_sdc $results_dir/final/$design.odb $views_dir/$design.spef] {
  if {![file exists $file]} {
    error "handoff_sdc: $file not found"
  }
}

# ----------------------------------------------------------------------------
# Final layout at every corner
# ----------------------------------------------------------------------------
# All three corners share this session, unlike the timing models, so that one
# reference register serves every corner. No clock is generated, so no
# latency is taken from another corner.
read_db $results_dir/final/$design.odb

define_corners {*}$report_corners
foreach corner $report_corners {
  foreach lib [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
foreach corner $report_corners {
  read_spef -corner $corner $views_dir/$design.spef
}

# ----------------------------------------------------------------------------
# Sign-off constraints of the mode
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
foreach file $mode_sdc {
  with_output_to_variable sdc_log {read_sdc $file}
  puts -nonewline $sdc_log
  if {[regexp {not found|does nothing} $sdc_log]} {
    error "handoff_sdc: constraints in $file match nothing"
  }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Source text
# ----------------------------------------------------------------------------
# Each file loses its banner. Comments ahead of its first section go to the
# head of the output, and a file without sections gets its banner's title.
set banner_pattern {^# =+\n# \S+[ \t]+([^\n]*)\n# =+\n}
set rule           "# [string repeat - 77]"
set head_notes     {}
set body           {}
foreach file $mode_sdc {
  set channel [open $file]
  set text [read $channel]
  close $channel

  set title [file tail $file]
  if {[regexp $banner_pattern $text -> title]} {
    regsub $banner_pattern $text {} text
  }
  set text [string trim $text]

  if {![regexp -indices -line {^# -{20,}$} $text first_rule]} {
    append body "$rule\n# $title\n$rule\n$text\n\n"
  } else {
    set first_rule [lindex $first_rule 0]
    set notes [string trim [string range $text 0 $first_rule-1]]
    if {$notes ne ""} {
      append head_notes "$notes\n"
    }
    append body "[string range $text $first_rule end]\n\n"
  }
}

# ----------------------------------------------------------------------------
# Budget references of the final tree
# ----------------------------------------------------------------------------
set clocks {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $body] {
  if {$clock ni $clocks} {
    lappend clocks $clock
  }
}
if {[llength $clocks] == 0} {
  error "handoff_sdc: no at_mean_arrival in the constraints of mode $mode"
}
set name_width [tcl::mathfunc::max 5 {*}[lmap clock $clocks {string length $clock}]]

set arrival_table [format "#   %-*s" $name_width clock]
foreach corner $report_corners {
  append arrival_table [format " %8s" [string toupper $corner]]
}
append arrival_table "\n"

foreach clock $clocks {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "handoff_sdc: $clock has no reference register on the final tree"
  }
  set pin_name [get_full_name [lindex $words $at+1]]
  set resolved [format {[list -clock %-*s -reference_pin [get_pins {%s}]]} $name_width $clock $pin_name]
  set body [string map [list "\[at_mean_arrival $clock\]" $resolved] $body]

  append arrival_table [format "#   %-*s" $name_width $clock]
  foreach corner $report_corners {
    append arrival_table [format " %8.1f" [mean_clock_arrival $clock $corner]]
  }
  append arrival_table "\n"
}

set reference_notes "# Mean clock arrival at the registers of the final tree, in ps\n"
append reference_notes $arrival_table
append reference_notes "# One file serves all three corners, so no single latency fits. Each budget\n"
append reference_notes "# counts from the clock pin of the register nearest the mean at every corner.\n"
append reference_notes "set_propagated_clock \[all_clocks\]"

set source_line {(?n)^[ \t]*source[ \t]+\S*/signoff/sdc\.tcl[ \t]*$}
if {[regsub -all $source_line $body $reference_notes body] != 1} {
  error "handoff_sdc: expected exactly one source of the sign-off helper in mode $mode"
}
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $body]} {
  error "handoff_sdc: a helper call is left unresolved in mode $mode"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set output_name ${design}_$mode.sdc
set sources     [lmap file $mode_sdc {file tail $file}]
set sources     "[join [lrange $sources 0 end-1] ", "] and [lindex $sources end]"

set channel [open $views_dir/$output_name w]
puts $channel "# [string repeat = 77]"
puts $channel "# $output_name  Mode $mode for chip integration, generated by handoff_sdc.tcl"
puts $channel "# [string repeat = 77]"
puts $channel "# Generated from the final layout and $sources."
puts $channel "# Edit those, not this file."
puts -nonewline $channel $head_notes
puts $channel ""
puts -nonewline $channel [string trimright $body]
puts $channel ""
close $channel
puts "handoff_sdc: wrote $views_dir/$output_name"
