# ============================================================================
# chip_pair.tcl  Series ring path of two copies in OpenSTA
# ============================================================================

set ring_sdc   $::env(RING_SDC)
set block_lib  $::env(RING_BLOCK_LIB)
set cell_lib   $::env(RING_CELL_LIB)
set work_dir   $::env(RING_WORK)
set netlist    [file join [file dirname [info script]] chip_pair.v]
set failures   0

proc fail {text} {
  global failures
  incr failures
  puts "chip_pair: FAIL $text"
}

foreach path [list $ring_sdc $block_lib $cell_lib $netlist] {
  if {![file readable $path]} {
    puts "chip_pair: FAIL cannot read $path"
    exit 1
  }
}
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Chip netlist
# ----------------------------------------------------------------------------
# The chip netlist names oec_top. A part of another name (RING_BLOCK_CELL)
# takes a copy with its own cell in both places.
set block_cell oec_top
if {[info exists ::env(RING_BLOCK_CELL)] && $::env(RING_BLOCK_CELL) ne ""} {
  set block_cell $::env(RING_BLOCK_CELL)
}
if {$block_cell ne "oec_top"} {
  set channel [open $netlist]
  set text    [read $channel]
  close $channel
  set copies  [regsub -all {\moec_top(\s+u_oec[01])} $text "$block_cell\\1" text]
  if {$copies != 2} {
    puts "chip_pair: FAIL $netlist holds $copies copies of oec_top, 2 expected"
    exit 1
  }
  set netlist [file join $work_dir chip_pair_$block_cell.v]
  set channel [open $netlist w]
  puts -nonewline $channel $text
  close $channel
}

read_liberty $cell_lib
read_liberty $block_lib
read_verilog $netlist
link_design oec_chip_pair

set_cmd_units -time ns
create_clock -name ring_clk -period 10 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
set launch     [get_cells {u_ring_master/send_*}]
set capture    [get_cells {u_ring_master/return_*}]
set decode0    [get_pins {u_oec0/ring_out_data[6]}]
set decode1    [get_pins {u_oec1/ring_out_data[6]}]
set copy0_clk  [get_pins u_oec0/ring_clk]
set copy1_clk  [get_pins u_oec1/ring_clk]
set copy0_in   [get_pins {u_oec0/ring_in_*}]
set copy1_in   [get_pins {u_oec1/ring_in_*}]
set copy1_bit6 [get_pins {u_oec1/ring_in_data[6]}]

set series [list -from $launch -through $decode0 -through $decode1 -to $capture]

# Paths through one decode or none, which must keep their slack
set single_paths [list \
  "master to copy 0"                 [list -from $launch -to $copy0_in] \
  "master through copy 0 to copy 1"  [list -from $launch -through $decode0 -to $copy1_bit6] \
  "copy 0 to copy 1"                 [list -from $copy0_clk -to $copy1_in] \
  "copy 0 through copy 1 to master"  [list -from $copy0_clk -through $decode1 -to $capture] \
  "copy 1 to master"                 [list -from $copy1_clk -to $capture]]

proc worst {arguments {delay max}} {
  set ends [find_timing_paths {*}$arguments -path_delay $delay]
  if {[llength $ends] == 0} {
    return {}
  }
  set path_end [lindex $ends 0]
  return [list [get_property $path_end slack] \
               [get_full_name [get_property $path_end startpoint]] \
               [get_full_name [get_property $path_end endpoint]]]
}

proc show {label found} {
  lassign $found slack start end
  puts [format "  %-34s slack %8.3f ns  %s -> %s" $label $slack $start $end]
}

# ----------------------------------------------------------------------------
# (a) Without the chip exception
# ----------------------------------------------------------------------------
puts "chip_pair: (a) without $ring_sdc"
report_checks {*}$series -format full -digits 3
set found [worst $series]
if {$found eq {}} {
  fail "(a) no path through both decodes without the exception"
} else {
  show "series, both decodes" $found
}

array set before {}
foreach {label arguments} $single_paths {
  set before($label) [worst $arguments]
  if {$before($label) eq {}} {
    fail "(a) no path $label"
  } else {
    show $label $before($label)
  }
}

# ----------------------------------------------------------------------------
# (b) With the chip exception
# ----------------------------------------------------------------------------
puts "chip_pair: (b) with $ring_sdc"
read_sdc $ring_sdc
report_checks {*}$series -format full -digits 3

foreach delay {max min} {
  set found [worst $series $delay]
  if {$found ne {}} {
    fail "(b) $delay path through both decodes still timed, slack [lindex $found 0] ns"
  }
}

foreach {label arguments} $single_paths {
  set after [worst $arguments]
  if {$after eq {}} {
    fail "(b) path $label no longer timed"
  } elseif {abs([lindex $after 0] - [lindex $before($label) 0]) > 1e-6} {
    fail "(b) path $label changed slack from [lindex $before($label) 0] to [lindex $after 0] ns"
  } else {
    show $label $after
  }
}
report_checks -to [get_pins u_ring_master/return_data_q_6/D] -format full -digits 3

# ----------------------------------------------------------------------------
# Exception as the timer holds it
# ----------------------------------------------------------------------------
# The timer drops a constraint whose object list is empty and writes each
# exception with its objects resolved, so the written copy shows what was
# applied. A false path with one -through left out removes the same paths in
# this netlist and is found here only.
set written [file join $work_dir chip_pair_written.sdc]
write_sdc $written
set stream [open $written r]
set text [read $stream]
close $stream

set exceptions [regexp -all -inline {set_false_path[^\n]*(?:\\\n[^\n]*)*} $text]
if {[llength $exceptions] != 1} {
  fail "[llength $exceptions] false paths applied, 1 expected"
} else {
  set exception [lindex $exceptions 0]
  set throughs [regexp -all -inline {\-through \[get_pins \{([^\}]*)\}\]} $exception]
  set from_part [lindex [regexp -inline {\-from (.*?)\-through} $exception] 1]
  set to_part [lindex [regexp -inline {\-to (.*)$} $exception] 1]
  set from_cells [lsort [regexp -all -inline {u_ring_master/[a-z_0-9]+} $from_part]]
  set to_cells [lsort [regexp -all -inline {u_ring_master/[a-z_0-9]+} $to_part]]
  set launch_names [lsort [lmap cell $launch {get_full_name $cell}]]
  set capture_names [lsort [lmap cell $capture {get_full_name $cell}]]
  if {$throughs ne [list {-through [get_pins {u_oec0/ring_out_data[6]}]} {u_oec0/ring_out_data[6]} \
                         {-through [get_pins {u_oec1/ring_out_data[6]}]} {u_oec1/ring_out_data[6]}]} {
    fail "applied false path does not pass copy 0 then copy 1 at ring_out_data\[6\]"
  }
  if {$from_cells ne $launch_names} {
    fail "applied false path starts at {$from_cells}, not at the launch registers"
  }
  if {$to_cells ne $capture_names} {
    fail "applied false path ends at {$to_cells}, not at the capture registers"
  }
  puts "chip_pair: applied exception"
  puts $exception
}

if {$failures > 0} {
  puts "chip_pair: FAIL, $failures findings"
  exit 1
}
puts "chip_pair: PASS series path false, single-copy paths timed"
exit 0
