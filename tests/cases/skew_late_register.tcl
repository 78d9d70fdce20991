# ============================================================================
# skew_late_register.tcl  Final database with one port register clocked late
# ============================================================================
# Three delay cells go between the tree and the clock pin of the register
# that drives cpl_tvalid. The result is $BAD_DIR/$design.odb, and the clock
# pin is named in $BAD_DIR/late_register.txt.

source flow/settings.tcl

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $results_dir/final/$design.odb

set starts {}
foreach pin [get_fanin -to [get_ports cpl_tvalid] -startpoints_only -levels 6] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    lappend starts $pin
  }
}
if {[llength $starts] != 1} {
  error "skew_late_register: cpl_tvalid comes from [llength $starts] registers"
}
set clock_pin [lindex $starts 0]

foreach step {1 2 3} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $clock_pin \
    -buffer_name late_clock_$step -net_name late_clock_$step
}

set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir
write_db $bad_dir/$design.odb
set file [open $bad_dir/late_register.txt w]
puts $file [get_full_name $clock_pin]
close $file
puts "skew_late_register: [get_full_name $clock_pin] behind three HB4xp67 cells"
