# ============================================================================
# spare_cells.tcl  Spare cell groups for metal-only ECOs
# ============================================================================

# Sourced at the end of place_global.tcl, on the globally placed block
set block        [ord::get_db_block]
set db           [ord::get_db]
set region_group [$block findGroup $region_name]
set fence        [expr {$region_name eq "" ? "" : [lindex [[$block findRegion $region_name] getBoundaries] 0]}]
set core         [$block getCoreArea]
set first_row    [lindex [$block getRows] 0]
set site_width   [[$first_row getSite] getWidth]
set row_height   [[$first_row getSite] getHeight]
set pitch        [$block micronsToDbu $spare_pitch]
set margin       [$block micronsToDbu $spare_margin]

# ----------------------------------------------------------------------------
# Group members
# ----------------------------------------------------------------------------
# Each member is a name suffix and a master, the group's tie first
set tie_master [$db findMaster $spare_tie_master]
if {$tie_master eq "NULL"} {
  error "spare: no master $spare_tie_master"
}
set members [list [list tie $tie_master]]
foreach {kind master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    set suffix [expr {$count > 1 ? "${kind}_$index" : $kind}]
    lappend members [list $suffix $master]
  }
}

proc is_spare_flop {master} {
  string match ${::scan_flop_to}* [$master getName]
}

# Two rows, filled widest first into the shorter one
set by_width {}
foreach member $members {
  lappend by_width [list [[lindex $member 1] getWidth] $member]
}
set row_members {{} {}}
set row_widths  {0 0}
foreach item [lsort -integer -decreasing -index 0 $by_width] {
  lassign $item width member
  set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
  lset row_members $row [concat [lindex $row_members $row] [list $member]]
  lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# ----------------------------------------------------------------------------
# Row segments by domain
# ----------------------------------------------------------------------------
proc inside_box {box outer} {
  expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] &&
        [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}
}

array set segments {aon {} region {}}
foreach row [$block getRows] {
  set box    [$row getBBox]
  set domain [expr {$fence ne "" && [inside_box $box $fence] ? "region" : "aon"}]
  dict lappend segments($domain) [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------
# The squares of each domain's grid are centred on its box. A group goes to
# the place nearest the centre of its square where both of its rows have room,
# spare_margin away from row ends so that legalization keeps it in its domain.
# A square without such a place, over a macro or the keep-out, has no group.
proc group_place {rows x_low y_low x_high y_high} {
  global group_width row_height margin
  set centre_x [expr {($x_low + $x_high) / 2}]
  set centre_y [expr {($y_low + $y_high) / 2}]
  set best ""
  dict for {y below} $rows {
    if {$y < $y_low || $y + 2 * $row_height > $y_high || ![dict exists $rows [expr {$y + $row_height}]]} {
      continue
    }
    foreach lower $below {
      foreach upper [dict get $rows [expr {$y + $row_height}]] {
        set low  [expr {max(max([lindex $lower 0], [lindex $upper 0]) + $margin, $x_low)}]
        set high [expr {min(min([lindex $lower 1], [lindex $upper 1]) - $margin, $x_high) - $group_width}]
        if {$low > $high} {
          continue
        }
        set x [expr {min(max($centre_x - $group_width / 2, $low), $high)}]
        set distance [expr {abs($x + $group_width / 2 - $centre_x) + abs($y + $row_height - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y [lindex $lower 2] [lindex $upper 2]]
        }
      }
    }
  }
  return $best
}

set places {}
set spare_domains [list aon $core]
if {$fence ne ""} {
  lappend spare_domains region $fence
}
foreach {domain box} $spare_domains {
  set columns [expr {int(([$box xMax] - [$box xMin]) / $pitch)}]
  set lines   [expr {int(([$box yMax] - [$box yMin]) / $pitch)}]
  set x_start [expr {[$box xMin] + ([$box xMax] - [$box xMin] - $columns * $pitch) / 2}]
  set y_start [expr {[$box yMin] + ([$box yMax] - [$box yMin] - $lines * $pitch) / 2}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x_low [expr {$x_start + $column * $pitch}]
      set y_low [expr {$y_start + $line * $pitch}]
      set place [group_place $segments($domain) $x_low $y_low \
        [expr {$x_low + $pitch}] [expr {$y_low + $pitch}]]
      if {$place ne ""} {
        lappend places [list $domain {*}[lrange $place 1 end]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Spares are PLACED at their group, so that detailed placement legalizes them
# nearby. Every input is tied low by the group's tie, and outputs stay open.
set supply_nets [dict create aon [$block findNet VDD] region [$block findNet VDD_SW]]
set ground      [$block findNet VSS]
array set counts {aon {} region {}}
set held   {}
set number 0
foreach place $places {
  lassign $place domain group_x group_y lower_orient upper_orient
  set prefix [format "%sg%02d_" [expr {$domain eq "region" ? $spare_region_prefix : $spare_prefix}] $number]
  set tie_net [odb::dbNet_create $block ${prefix}low]
  lappend held $tie_net
  incr number

  foreach row {0 1} orient [list $lower_orient $upper_orient] {
    set x [expr {$group_x - ($group_x - [$core xMin]) % $site_width}]
    set y [expr {$group_y + $row * $row_height}]
    foreach member [lindex $row_members $row] {
      lassign $member suffix master
      set name $prefix$suffix
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]

      set in_region [regexp $region_pattern $name]
      if {$in_region != ($domain eq "region")} {
        error "spare: region pattern and place disagree on $name"
      }
      if {$in_region} {
        $region_group addInst $inst
      }

      # Supplies of the spares alone: before legalization other cells can
      # lie across the fence edge, where connect_region_supply would put
      # them on VDD_SW.
      foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
          POWER   {$iterm connect [dict get $supply_nets $domain]}
          GROUND  {$iterm connect $ground}
        }
      }

      if {$suffix eq "tie"} {
        [$inst findITerm $spare_tie_pin] connect $tie_net
        lappend held $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {![is_spare_flop $master]} {
        lappend held $inst
      }
      dict incr counts($domain) [$master getName]
    }
  }
}

# Repair would otherwise give each tied pin a tie of its own. The tree builder
# stops on a dont_touch flop, so the spare flops stay free.
foreach object $held {
  $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "spare: %d groups at a pitch of %.1f um, %d cells and a tie in each" \
  $number $spare_pitch [expr {[llength $members] - 1}]]
foreach domain {aon region} {
  set total 0
  dict for {master_name count} $counts($domain) {
    puts [format "spare: %-7s %-22s %4d" $domain $master_name $count]
    incr total $count
  }
  puts [format "spare: %-7s %-22s %4d" $domain total $total]
}
