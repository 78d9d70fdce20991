# ============================================================================
# clock_sink_paths.tcl  Earliest and latest clock sinks with their tree paths
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

set def_file    [input_from_env TIMING_DEF]
set clock_name  [expr {[info exists env(SINK_CLOCK)] ? $env(SINK_CLOCK) : "clk"}]
set sink_count  [expr {[info exists env(SINK_COUNT)] ? $env(SINK_COUNT) : 5}]
set extra_pins  [expr {[info exists env(SINK_PINS)] ? $env(SINK_PINS) : ""}]

if {![file exists $def_file]} {
  error "clock_sink_paths: $def_file not found"
}
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
  error "clock_sink_paths: no clock $clock_name in $sdc_files"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
proc is_memory {instance} {
  set cell [get_property $instance liberty_cell]
  expr {$cell ne "" && [get_property $cell is_memory]}
}

# Midway between early and late, as sign-off takes a sink's arrival
proc pin_arrivals {pin {edge rise}} {
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    error "clock_sink_paths: no clock arrival at [get_full_name $pin]"
  }
  list $early $late [expr {($early + $late) / 2.0}]
}

# Clock gates drive clock pins and count as tree cells, not as sinks
set sinks       {}
set macro_pins  {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[is_memory $instance]} {
    lappend macro_pins $pin
    continue
  }
  if {[llength [get_pins -of_objects $instance -filter "direction == output && is_clock == 1"]] > 0} {
    continue
  }
  lappend sinks [list [lindex [pin_arrivals $pin] 2] $pin]
}
if {[llength $sinks] == 0} {
  error "clock_sink_paths: $clock_name reaches no register"
}
set sinks [lsort -real -index 0 $sinks]
set values [lmap sink $sinks {lindex $sink 0}]
set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

# ----------------------------------------------------------------------------
# Tree paths
# ----------------------------------------------------------------------------
# From a clock pin back to the port, one row per tree cell: the driving pin
# and the edge there that ends as a rise at the sink.
proc tree_path {pin} {
  set rows {}
  set edge rise
  set current $pin
  while 1 {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} {
      error "clock_sink_paths: [get_full_name $current] is on no net"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] != 1} {
        error "clock_sink_paths: net [get_full_name $net] has no single driver"
      }
      return [linsert $rows 0 [list $port $edge port $net]]
    }
    set rows [linsert $rows 0 [list $driver $edge pin $net]]

    set arc ""
    foreach candidate [get_timing_edges -to $driver] {
      set from_pin [get_property $candidate from_pin]
      if {[llength [get_property $from_pin clocks]] > 0} {
        set arc $candidate
        break
      }
    }
    if {$arc eq ""} {
      error "clock_sink_paths: no clock arc into [get_full_name $driver]"
    }
    if {[get_property $arc sense] eq "negative_unate"} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set current $from_pin
  }
}

# Sinks ranked from each end, and the paths traced
set last   [expr {[llength $sinks] - 1}]
set ranked {}
for {set index 0} {$index < $sink_count} {incr index} {
  lappend ranked [expr {min($index, $last)}] [expr {max($last - $index, 0)}]
}
set ranked [lsort -integer -unique $ranked]

set traced_pins [list [lindex $sinks 0 1] [lindex $sinks end 1]]
foreach name $extra_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "clock_sink_paths: SINK_PINS entry $name matches [llength $pin] pins"
  }
  lappend traced_pins $pin
}
lappend traced_pins {*}$macro_pins

set wanted [dict create]
foreach index $ranked {
  dict set wanted [get_full_name [get_cells -of_objects [lindex $sinks $index 1]]] 1
}
set traced {}
foreach pin $traced_pins {
  set path [tree_path $pin]
  lappend traced $pin $path
  dict set wanted [get_full_name [get_cells -of_objects $pin]] 1
  foreach row [lrange $path 1 end] {
    dict set wanted [get_full_name [get_cells -of_objects [lindex $row 0]]] 1
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Origins of the wanted instances, in um. The DEF escapes the brackets of bus
# indices and the timer's names do not.
set scale    1000.0
set location [dict create]
set channel  [open $def_file]
set section  ""
set statement ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
    set scale [expr {double($units)}]
  } elseif {[regexp {^\s*COMPONENTS\s} $line]} {
    set section components
  } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
    break
  } elseif {$section eq "components"} {
    append statement " " $line
    if {![string match {*;} [string trim $line]]} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} \
           $statement -> name master x y orient]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set location $name [list [expr {$x / $scale}] [expr {$y / $scale}] $orient]
      }
    }
    set statement ""
  }
}
close $channel
if {[dict size $location] == 0} {
  error "clock_sink_paths: no placed instance of the design in $def_file"
}

proc place_text {object {kind pin}} {
  if {$kind eq "port"} {
    return [format "%8s %8s %-3s" port "" ""]
  }
  set name [get_full_name [get_cells -of_objects $object]]
  if {![dict exists $::location $name]} {
    error "clock_sink_paths: $name is not placed in $::def_file"
  }
  lassign [dict get $::location $name] x y orient
  format "%8.2f %8.2f %-3s" $x $y $orient
}

proc cell_of {pin {kind pin}} {
  if {$kind eq "port"} {
    return port
  }
  get_property [get_cells -of_objects $pin] ref_name
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "\nClock $clock_name at $corner, mode $mode (ps, um)\n"
puts [format "%-10s %8d" Sinks [llength $sinks]]
puts [format "%-10s %8.1f" Earliest [lindex $sinks 0 0]]
puts [format "%-10s %8.1f" Latest [lindex $sinks end 0]]
puts [format "%-10s %8.1f" Mean $mean]
puts [format "%-10s %8.1f" Spread [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]

puts "\nEarliest and latest sinks\n"
puts [format "%-9s %7s %7s %7s %7s  %8s %8s %-3s  %-22s %s" \
  Rank Early Late Mid Offset X Y Ori Cell Pin]
foreach index $ranked {
  set pin [lindex $sinks $index 1]
  lassign [pin_arrivals $pin] early late middle
  puts [format "%-9s %7.1f %7.1f %7.1f %+7.1f  %s  %-22s %s" [expr {$index + 1}] \
    $early $late $middle [expr {$middle - $mean}] [place_text $pin] [cell_of $pin] [get_full_name $pin]]
}

foreach {pin path} $traced {
  lassign [pin_arrivals $pin] early late middle
  puts [format "\nTree path to %s, mid %.1f ps, offset %+.1f ps\n" [get_full_name $pin] $middle [expr {$middle - $mean}]]
  puts [format "%5s %-5s %7s %7s %7s %6s  %8s %8s %-3s  %-22s %s" \
    Level Edge Early Late Mid Fanout X Y Ori Cell Pin]
  set level 0
  foreach row [concat $path [list [list $pin rise pin ""]]] {
    lassign $row object edge kind net
    set times [list - - -]
    if {$kind eq "pin"} {
      set times [lmap value [pin_arrivals $object $edge] {format %.1f $value}]
    }
    set fanout ""
    if {$net ne ""} {
      set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    }
    puts [format "%5d %-5s %7s %7s %7s %6s  %s  %-22s %s" $level $edge \
      {*}$times $fanout [place_text $object $kind] [cell_of $object $kind] [get_full_name $object]]
    incr level
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
puts "\nSRAM clock pins against the register mean\n"
puts [format "%7s %7s %7s %7s  %8s %8s %-3s  %-28s %s" Early Late Mid Offset X Y Ori Tap Pin]
foreach {pin path} $traced {
  if {$pin ni $macro_pins} {
    continue
  }
  lassign [pin_arrivals $pin] early late middle
  set tap [get_cells -of_objects [lindex $path end 0]]
  puts [format "%7.1f %7.1f %7.1f %+7.1f  %s  %-28s %s" $early $late $middle [expr {$middle - $mean}] \
    [place_text $pin] [get_full_name $tap] [get_full_name $pin]]
}

# ----------------------------------------------------------------------------
# Timer reports
# ----------------------------------------------------------------------------
# Latency and skew of the timer count the SRAM clock pins, which the tree
# clocks early on purpose, so they differ from the register spread above.
# report_clock_skew fails on -clocks in this timer, so every clock is reported.
report_clock_latency -clock $clock -digits 1
report_clock_skew -digits 1
report_clock_min_period -clocks $clock_name

foreach sink [list [lindex $sinks 0] [lindex $sinks end]] {
  puts "\nLaunch from [get_full_name [lindex $sink 1]]\n"
  report_checks -path_delay max -from [lindex $sink 1] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}
