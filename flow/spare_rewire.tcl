# ============================================================================
# spare_rewire.tcl  Spare cells of the released layout rewired by pin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set start_db   [setting_from_env ECO_START build/g900/final/oec_top.odb]
set patch_file [setting_from_env ECO_PATCH eco/revision3_spares.patch]
set eco_dir    [setting_from_env ECO_DIR build/g900eco]
file mkdir $eco_dir/rewire

read_db $start_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every instance with its master, place and orientation, so that the stage
# can prove it changed none of them
proc instance_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}
set start_table [instance_table $block]

# ----------------------------------------------------------------------------
# Objects by name
# ----------------------------------------------------------------------------
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "spare_rewire: no [string tolower $kind] $name in the start database"
  }
  return $object
}

# A reference is net:NAME, pin:INSTANCE/PIN or new:NAME
proc patch_net {reference} {
  lassign [split $reference :] kind name
  switch -- $kind {
    net {
      return [find_object Net $name]
    }
    pin {
      set slash [string last / $name]
      set inst  [find_object Inst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "spare_rewire: pin $name has no net"
      }
      return [$iterm getNet]
    }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::new_nets $name $net
      }
      return $net
    }
  }
  error "spare_rewire: bad reference $reference"
}

# ----------------------------------------------------------------------------
# Patch lines
# ----------------------------------------------------------------------------
set new_nets [dict create]
set spares   {}
set moves    {}
set file [open $patch_file]
set lines [split [read $file] "\n"]
close $file

foreach line $lines {
  set words [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    spare {
      lappend spares [list [lindex $words 1] [lrange $words 2 end]]
    }
    move {
      lappend moves [lrange $words 1 2]
    }
    default {
      error "spare_rewire: can't read '$line'"
    }
  }
}

# ----------------------------------------------------------------------------
# Unused spares only
# ----------------------------------------------------------------------------
# A spare of the release has every input on its group's tie net and its
# output open. Anything else means the cell is in use.
proc check_unused {inst} {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} {
    error "spare_rewire: $name is not a spare cell"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        error "spare_rewire: input [[$iterm getMTerm] getName] of $name is not tied, so the spare is in use"
      }
    } elseif {$net ne "NULL"} {
      error "spare_rewire: output [[$iterm getMTerm] getName] of $name drives [$net getName]"
    }
  }
}

foreach spare $spares {
  check_unused [find_object Inst [lindex $spare 0]]
}

# ----------------------------------------------------------------------------
# Loads onto the new nets
# ----------------------------------------------------------------------------
# Loads move first, so that the spares' own inputs stay on the nets they read
set moved_loads  0
set touched_nets [dict create]
foreach move $moves {
  lassign $move from to
  if {![string match new:* $to]} {
    error "spare_rewire: loads move only onto a new net, not $to"
  }
  set source [patch_net $from]
  set target [patch_net $to]
  if {[$source getBTerms] ne ""} {
    error "spare_rewire: $from is a port net; its loads outside the block can't move"
  }
  foreach iterm [$source getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $target
      incr moved_loads
    }
  }
  dict set touched_nets [$source getName] 1
  dict set touched_nets [$target getName] 1
}

# ----------------------------------------------------------------------------
# Spares by pin
# ----------------------------------------------------------------------------
# A pin that the patch leaves out stays on its tie net
set used_file  [open $eco_dir/rewire/used_spares.txt w]
set names_file [open $eco_dir/rewire/eco_cells.txt w]
foreach spare $spares {
  lassign $spare name pins
  set inst [find_object Inst $name]
  $inst setDoNotTouch 0
  foreach pin_ref $pins {
    set equals [string first = $pin_ref]
    set pin    [string range $pin_ref 0 [expr {$equals - 1}]]
    set net    [patch_net [string range $pin_ref [expr {$equals + 1}] end]]
    set iterm  [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare_rewire: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched_nets [$old getName] 1
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set touched_nets [$net getName] 1
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL"} {
    error "spare_rewire: $name drives nothing"
  }
  puts $used_file "$name [[$inst getMaster] getName] [$output getName]"
  puts $names_file $name
}
close $used_file
close $names_file

# Every new net has exactly one driver and some load
dict for {name net} $new_nets {
  set drivers 0
  set loads   0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "spare_rewire: new net $name has $drivers drivers and $loads loads"
  }
}

# ----------------------------------------------------------------------------
# Nothing placed, removed, resized or moved
# ----------------------------------------------------------------------------
if {[instance_table $block] ne $start_table} {
  error "spare_rewire: the instances differ from the start database"
}

puts "spare_rewire: [llength $spares] spares used, $moved_loads loads moved, [dict size $touched_nets] nets touched"

set file [open $eco_dir/rewire/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched_nets]] "\n"]
close $file

write_db $eco_dir/rewire/$design.odb
write_verilog -remove_cells $netlist_removed_cells $eco_dir/rewire/$design.v
