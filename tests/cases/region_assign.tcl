# ============================================================================
# region_assign.tcl  Region assignment of new cells around swapped clamps
# ============================================================================
# Reads a placed database of the 8-bank part and adds, as timing repair could,
# four cases around the isolation clamps:
#   swapped_enable  the inputs of two clamps swapped, so that the enable is on
#                   pin A, and a new buffer on that enable driving only them
#   swapped_data    a new buffer between the region and the data input, now
#                   pin B, of one of those clamps
#   plain_enable    a new buffer driving only the enable of two clamps that
#                   keep their pins
#   plain_data      a new buffer on the data input of one of those
# Then assign_new_cells must put both enable buffers on the always-on side and
# both data buffers in the region. REGION_ASSIGN_OVERRIDE may name a script
# sourced after the flow's, which the bad input uses to bring back a rule.

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow region_supply.tcl]
set override [setting_from_env REGION_ASSIGN_OVERRIDE ""]
if {$override ne ""} {
  source $override
}

read_db [setting_from_env REGION_ASSIGN_DB $results_dir/place_global/$design.odb]
set block [ord::get_db_block]
set group [$block findGroup $region_name]
if {$group eq "NULL"} {
  error "region_assign: no group $region_name in the database"
}
set members [dict create]
foreach inst [$group getInsts] {
  dict set members $inst 1
}

# ----------------------------------------------------------------------------
# Clamps of the database, grouped by the net on their enable input
# ----------------------------------------------------------------------------
set data_pins [clamp_data_pins $members]
set by_enable [dict create]
set on_pin    [dict create A 0 B 0]
dict for {clamp data_pin} $data_pins {
  dict incr on_pin $data_pin
  foreach iterm [$clamp getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $data_pin} {
      dict lappend by_enable [[$iterm getNet] getName] $clamp
    }
  }
}
puts "region_assign: [dict size $data_pins] clamps, data input on A [dict get $on_pin A], on B [dict get $on_pin B]"

# Two enable nets that each drive at least two clamps, and no other load
set picked {}
dict for {net_name clamps} $by_enable {
  set net [$block findNet $net_name]
  if {[llength $clamps] >= 2 && [llength [$net getITerms]] == [llength $clamps] + 1 &&
      [llength [$net getBTerms]] == 0} {
    lappend picked [list $net [lrange $clamps 0 1]]
  }
  if {[llength $picked] == 2} {
    break
  }
}
if {[llength $picked] != 2} {
  error "region_assign: found [llength $picked] enable nets with two clamps or more, not 2"
}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  error "region_assign: [$inst getName] has no pin $name"
}

# Data input and enable of a clamp as iterms, from the netlist
proc clamp_iterms {clamp} {
  set data_pin [dict get $::data_pins $clamp]
  set enable_pin [expr {$data_pin eq "A" ? "B" : "A"}]
  list [pin_of $clamp $data_pin] [pin_of $clamp $enable_pin]
}

# A new buffer between net and the given input pins
proc add_buffer {name pins} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set source [[lindex $pins 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_out]
  [pin_of $buffer A] connect $source
  [pin_of $buffer Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing $inst 1
}

# ----------------------------------------------------------------------------
# The four cases
# ----------------------------------------------------------------------------
lassign [lindex $picked 0] swapped_net swapped_clamps
set enable_pins {}
foreach clamp $swapped_clamps {
  lassign [clamp_iterms $clamp] data enable
  set data_net   [$data getNet]
  set enable_net [$enable getNet]
  set pin_a [pin_of $clamp A]
  set pin_b [pin_of $clamp B]
  $pin_a disconnect
  $pin_b disconnect
  if {[[$data getMTerm] getName] eq "A"} {
    $pin_a connect $enable_net
    $pin_b connect $data_net
    lappend enable_pins $pin_a
  } else {
    $pin_a connect $data_net
    $pin_b connect $enable_net
    lappend enable_pins $pin_b
  }
}
set cases [dict create]
dict set cases swapped_enable [list [add_buffer region_assign_swapped_enable $enable_pins] always-on]
set first [lindex $swapped_clamps 0]
set swapped_enable_pin [[[lindex $enable_pins 0] getMTerm] getName]
set swapped_data_pin [expr {$swapped_enable_pin eq "A" ? "B" : "A"}]
dict set cases swapped_data [list [add_buffer region_assign_swapped_data [list [pin_of $first $swapped_data_pin]]] region]

lassign [lindex $picked 1] plain_net plain_clamps
set enable_pins {}
foreach clamp $plain_clamps {
  lappend enable_pins [lindex [clamp_iterms $clamp] 1]
}
dict set cases plain_enable [list [add_buffer region_assign_plain_enable $enable_pins] always-on]
set first [lindex $plain_clamps 0]
dict set cases plain_data [list [add_buffer region_assign_plain_data [list [lindex [clamp_iterms $first] 0]]] region]

# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------
assign_new_cells $existing
set wrong 0
dict for {name item} $cases {
  lassign $item buffer expected
  set found [expr {[$buffer getGroup] eq $group ? "region" : "always-on"}]
  if {$found eq $expected} {
    puts "region_assign: $name buffer is $found, as it must be"
  } else {
    puts "region_assign: $name buffer is $found, not $expected"
    incr wrong
  }
}
if {$wrong > 0} {
  error "region_assign: $wrong of [dict size $cases] new buffers on the wrong side"
}
puts "region_assign: PASS every new buffer on its side"
