# ============================================================================
# eco_patch.tcl  Functional patch applied to the released database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set start_db   [setting_from_env ECO_START build/release-1.0/src/build/oec_top/final/oec_top.odb]
set patch_file [setting_from_env ECO_PATCH eco/revision2.patch]
set eco_dir    [setting_from_env ECO_DIR build/eco]
file mkdir $eco_dir/patch

read_db $start_db
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Fill out
# ----------------------------------------------------------------------------
# The release is filled wall to wall, so the new cells need the fill gone.
# Fill goes back once the patch is routed.
remove_fillers

set file [open $eco_dir/patch/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [$inst getName]
}
close $file

# ----------------------------------------------------------------------------
# Objects by name
# ----------------------------------------------------------------------------
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "eco_patch: no [string tolower $kind] $name in the start database"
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
        error "eco_patch: pin $name has no net"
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
  error "eco_patch: bad reference $reference"
}

# ----------------------------------------------------------------------------
# Patch lines
# ----------------------------------------------------------------------------
set new_nets  [dict create]
set new_cells {}
set moves     {}
set file [open $patch_file]
set lines [split [read $file] "\n"]
close $file

foreach line $lines {
  set words [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco_patch: no master $master_name for $name"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "eco_patch: instance $name exists already"
      }
      lappend new_cells [list $name $master [lrange $words 3 end]]
    }
    move {
      lappend moves [lrange $words 1 2]
    }
    default {
      error "eco_patch: can't read '$line'"
    }
  }
}

# Loads move first, so that the patch cells' own inputs stay where they read
set moved_loads 0
set touched_nets [dict create]
foreach move $moves {
  lassign $move from to
  set source [patch_net $from]
  set target [patch_net $to]
  if {[$source getBTerms] ne ""} {
    error "eco_patch: $from is a port net; its loads outside the block can't move"
  }
  foreach iterm [$source getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $target
      incr moved_loads
    }
  }
  dict set touched_nets [$source getName] 1
}

foreach cell $new_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block $master $name]
  foreach pin_ref $pins {
    set equals [string first = $pin_ref]
    set pin    [string range $pin_ref 0 [expr {$equals - 1}]]
    set net    [patch_net [string range $pin_ref [expr {$equals + 1}] end]]
    set iterm  [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_patch: $name has no pin $pin"
    }
    $iterm connect $net
    dict set touched_nets [$net getName] 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      error "eco_patch: pin [$iterm getName] of $name is left open"
    }
  }
}

# Every new net has exactly one driver
dict for {name net} $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco_patch: new net $name has $drivers drivers"
  }
}

global_connect
puts "eco_patch: [llength $new_cells] cells added, $moved_loads loads moved, [dict size $touched_nets] nets touched"

set file [open $eco_dir/patch/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched_nets]] "\n"]
close $file
set file [open $eco_dir/patch/new_cells.txt w]
puts $file [join [lmap cell $new_cells {lindex $cell 0}] "\n"]
close $file

write_db $eco_dir/patch/$design.odb
