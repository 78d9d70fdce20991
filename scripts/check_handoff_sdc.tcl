# ============================================================================
# check_handoff_sdc.tcl  One mode and corner of the hand-off set in sta
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner    [string tolower $::env(CHECK_CORNER)]
set sdc_file  $::env(CHECK_SDC)
set spef_file $::env(CHECK_SPEF)
set views_dir $::env(CHECK_VIEWS)

foreach file [list $views_dir/$design.v $spef_file $sdc_file] {
  if {![file exists $file]} {
    error "check_handoff_sdc: $file not found"
  }
}
if {![dict exists $corner_libraries $corner]} {
  error "check_handoff_sdc: no libraries for corner $corner"
}

# ----------------------------------------------------------------------------
# Hand-off views of one corner
# ----------------------------------------------------------------------------
foreach lib [dict get $corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $spef_file

# The driver script holds every warning of this read against the file
puts "check_handoff_sdc: reading $sdc_file"
read_sdc $sdc_file
puts "check_handoff_sdc: read $sdc_file"

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
puts [format "check_handoff_sdc: setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
