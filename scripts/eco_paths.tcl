# ============================================================================
# eco_paths.tcl  Worst paths through the cells of an ECO
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

set cells_file [input_from_env TIMING_ECO_CELLS]
set file [open $cells_file]
set names [regexp -inline -all {\S+} [read $file]]
close $file
if {[llength $names] == 0} {
  error "eco_paths: no cells in $cells_file"
}

# ----------------------------------------------------------------------------
# Paths through any output of an ECO cell
# ----------------------------------------------------------------------------
set outputs {}
foreach name $names {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "eco_paths: no cell $name in the netlist"
  }
  lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
}

set failures 0
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -through $outputs -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL no $side path through the ECO cells"
    incr failures
    continue
  }
  set worst [lindex [lsort -real -index 1 [lmap path $paths {list $path [get_property $path slack]}]] 0]
  puts [format "eco_paths: %s %s %s worst slack %.1f ps" $mode $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] [lindex $worst 1]]
  report_checks -path_delay $side -through $outputs -fields {fanout cap slew} -digits 1
}
if {$failures > 0} {
  exit 1
}
