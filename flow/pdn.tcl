# ============================================================================
# pdn.tcl  Power grids of both domains and macro rings
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_supply.tcl]
source [file join [file dirname [info script]] rail_ends.tcl]
set_thread_count $thread_count

read_db $results_dir/floorplan/$design.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets and connections
# ----------------------------------------------------------------------------
# A part without a switched region has VDD and VSS alone
set supply_nets {VDD POWER VDD_SW POWER VSS GROUND}
if {$region_name eq ""} {
  set supply_nets {VDD POWER VSS GROUND}
}
foreach {net_name sig_type} $supply_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $net setSpecial
  $net setSigType $sig_type
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
connect_region_supply

# ----------------------------------------------------------------------------
# Macro rings
# ----------------------------------------------------------------------------
# The grid of a region domain claims every layer it uses over the whole fence,
# which leaves no room for rings around the banks inside it. The rings are
# therefore built in a first pass, and the cell grids join them in a second.
set_voltage_domain -name CORE -power VDD -ground VSS
if {$region_name ne ""} {
  set_voltage_domain -name $region_name -region $region_name -power VDD_SW -ground VSS
}

# Macro power as the sign-off takes it, [power] macro_mw of its limits
set power_limits [setting_from_env POWER_LIMITS ""]
if {$power_limits eq "" || ![file readable $power_limits]} {
  error "pdn: no sign-off limits with the macro power (POWER_LIMITS '$power_limits')"
}
set macro_power [dict create]
set table ""
set channel [open $power_limits]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*\[([^]]*)\]} $line -> table]} {
    continue
  }
  if {$table eq "power" &&
      [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> master_name power_mw]} {
    dict set macro_power $master_name $power_mw
  }
}
close $channel

set region_group [$block findGroup $region_name]
set ring_macros {}
foreach {master_name conductors m5_width m6_width spacing m5_offset m6_offset} $macro_rings {
  if {![dict exists $macro_power $master_name]} {
    error "pdn: $power_limits gives no macro_mw for $master_name"
  }
  set power_mw     [dict get $macro_power $master_name]
  set side_current [expr {$power_mw / $supply_voltage / 4.0}]
  foreach layer_name {M5 M6} width [list $m5_width $m6_width] {
    set capacity [expr {$conductors * $width * $ring_current_limit}]
    puts [format "pdn: ring of %s at %.2f mW, %s side %d x %.3f um, %.3f mA for %.3f mA" \
      $master_name $power_mw $layer_name $conductors $width $capacity $side_current]
    if {$capacity < $side_current} {
      error "ring of $master_name: $conductors x $width um on $layer_name carries\
        [format %.3f $capacity] mA, less than [format %.3f $side_current] mA at $power_mw mW"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set domain [expr {$region_name ne "" && [$inst getGroup] eq $region_group ? $region_name : "CORE"}]
      lappend ring_macros [$inst getName] $domain $conductors $m5_width $m6_width $spacing \
        [list $m5_offset $m6_offset $m5_offset $m6_offset]
    }
  }
}

# The conductors of the two nets alternate outward from the macro, VSS first.
# M5 takes the left and right sides, M6 the bottom and top.
foreach {name domain conductors m5_width m6_width spacing offsets} $ring_macros {
  set power_net [expr {$domain eq "CORE" ? "VDD" : "VDD_SW"}]
  define_pdn_grid -macro -name ring_$name -instances [list $name] -voltage_domains $domain
  add_pdn_ring -grid ring_$name -layers {M5 M6} -widths [list $m5_width $m6_width] \
    -spacings $spacing -core_offsets $offsets \
    -nets [concat {*}[lrepeat $conductors [list VSS $power_net]]]
  add_pdn_connect -grid ring_$name -layers {M5 M6}
}

# The rings reach the macro pins only in the second pass, and the ground
# meshes meet only once joined below, so the grid check comes at the end.
suppress_message PSM 9098
pdngen
pdngen -reset

# ----------------------------------------------------------------------------
# Standard-cell grids
# ----------------------------------------------------------------------------
set_voltage_domain -name CORE -power VDD -ground VSS
if {$region_name ne ""} {
  set_voltage_domain -name $region_name -region $region_name -power VDD_SW -ground VSS
}

# Both grids share one strap pattern in absolute coordinates, so M5 lies
# under M9 on both sides of the fence edge. The pattern starts on an M5 track
# and its pitch is a whole number of M5 tracks, as M5 allows wires on its
# tracks only.
set core_llx  [$block dbuToMicrons [[$block getCoreArea] xMin]]
set core_lly  [$block dbuToMicrons [[$block getCoreArea] yMin]]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_step   [expr {[lindex $m5_tracks 1] - $m5_origin}]
set anchor_x  [$block dbuToMicrons [expr {$m5_origin + $m5_step *
  round(([$block micronsToDbu [expr {$core_llx + $strap_offset}]] - $m5_origin) / double($m5_step))}]]
set anchor_y  [expr {$core_lly + $strap_offset}]
set pair_space [expr {$strap_pitch / 2.0}]

proc pattern_offset {anchor origin width} {
  set offset [expr {fmod($anchor - $width / 2.0 - $origin, $::strap_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::strap_pitch}]
  }
  return $offset
}

set grids [list core_grid CORE $core_llx $core_lly]
if {$region_name ne ""} {
  set fence     [lindex [[$block findRegion $region_name] getBoundaries] 0]
  set fence_llx [$block dbuToMicrons [$fence xMin]]
  set fence_lly [$block dbuToMicrons [$fence yMin]]
  lappend grids region_grid $region_name $fence_llx $fence_lly
}
foreach {grid domain origin_x origin_y} $grids {
  define_pdn_grid -name $grid -voltage_domains $domain

  add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer M5 -width $m5_strap_width \
    -spacing [expr {$pair_space - $m5_strap_width}] -pitch $strap_pitch \
    -offset [pattern_offset $anchor_x $origin_x $m5_strap_width] -snap_to_grid
  add_pdn_stripe -grid $grid -layer M8 -width $m8_strap_width \
    -spacing [expr {$pair_space - $m8_strap_width}] -pitch $strap_pitch \
    -offset [pattern_offset $anchor_y $origin_y $m8_strap_width]
  add_pdn_stripe -grid $grid -layer M9 -width $m9_strap_width \
    -spacing [expr {$pair_space - $m9_strap_width}] -pitch $strap_pitch \
    -offset [pattern_offset $anchor_x $origin_x $m9_strap_width]

  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 \
    -max_rows $stack_via_rows
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

# Macro supply pins on M4, joined from the M5 straps that cross them
foreach {name domain conductors m5_width m6_width spacing offsets} $ring_macros {
  define_pdn_grid -macro -name pins_$name -instances [list $name] -voltage_domains $domain \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid pins_$name -layers {M4 M5}
}
pdngen
unsuppress_message PSM 9098

# ----------------------------------------------------------------------------
# Rail ends at the keep-out
# ----------------------------------------------------------------------------
# The keep-out's lower edge lies on the VSS rail of the fence top, so that
# rail ends at the keep-out's corner.
pull_back_rail_ends M2 $m2_eol_keepout $m2_eol_side

# ----------------------------------------------------------------------------
# Ground across the fence edges
# ----------------------------------------------------------------------------
# Both grids stop their straps short of the fence, which leaves the two VSS
# meshes apart. Each VSS strap is joined to its collinear partner across the
# fence edge: M8 across the west edge, M9 across the top edge.
proc join_ground {layer_name axis edge} {
  set block [ord::get_db_block]
  set vss   [$block findNet VSS]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set reach [$block micronsToDbu $::ground_join_reach]

  set bands [dict create]
  foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {$axis eq "x"} {
        dict lappend bands [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      } else {
        dict lappend bands [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      }
    }
  }

  set bridges [odb::dbSWire_create $vss ROUTED]
  set joined 0
  dict for {band pieces} $bands {
    set before {}
    set after  {}
    foreach piece $pieces {
      lassign $piece low high
      if {$high <= $edge && ($before eq "" || $high > $before)} {
        set before $high
      }
      if {$low >= $edge && ($after eq "" || $low < $after)} {
        set after $low
      }
    }
    if {$before eq "" || $after eq "" || $after - $before > $reach} {
      continue
    }
    lassign $band band_low band_high
    if {$axis eq "x"} {
      odb::dbSBox_create $bridges $layer $before $band_low $after $band_high STRIPE
    } else {
      odb::dbSBox_create $bridges $layer $band_low $before $band_high $after STRIPE
    }
    incr joined
  }
  puts "pdn: $joined VSS straps on $layer_name joined across the fence edge"
}

if {$region_name ne ""} {
  join_ground M8 x [$fence xMin]
  join_ground M9 y [$fence yMax]
}

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
check_region_supply
foreach {net_name sig_type} $supply_nets {
  check_power_grid -net $net_name -floorplanning -dont_require_terminals
}

file mkdir $results_dir/pdn
write_db  $results_dir/pdn/$design.odb
write_def $results_dir/pdn/$design.def
