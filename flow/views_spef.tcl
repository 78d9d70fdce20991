# ============================================================================
# views_spef.tcl  Parasitics of the final layout for the hand-off
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set views_dir [setting_from_env VIEWS_DIR $results_dir/views]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/final/$design.def

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance, and the extractor takes it
# from the database. The platform's RC file gives each cut in kilo-ohms.
set channel [open $platform_dir/setRC.tcl]
set rc_text [read $channel]
close $channel

set cuts 0
foreach {line layer kilo_ohms} [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "views_spef: no layer $layer in the technology"
  }
  $cut setResistance [expr {$kilo_ohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "views_spef: no cut resistance found in $platform_dir/setRC.tcl"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of rules, so one SPEF serves SS, TT and FF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rc_rules_file
write_spef $views_dir/$design.spef
puts "views_spef: wrote $views_dir/$design.spef, $cuts cut resistances"
