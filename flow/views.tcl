# ============================================================================
# views.tcl  Abstract LEF and timing models of the block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# VIEW is lef, or the corner (ss, tt, ff) of the one Liberty of this session
set view      [string tolower [setting_from_env VIEW lef]]
set views_dir [setting_from_env VIEWS_DIR $results_dir/views]
file mkdir $views_dir

read_db $results_dir/final/$design.odb
set block [ord::get_db_block]

if {$view ne "lef"} {
  # --------------------------------------------------------------------------
  # Timing model of one corner
  # --------------------------------------------------------------------------
  # One corner a session: with several loaded, every model takes the slow
  # clock-to-output.
  if {![dict exists $corner_libraries $view]} {
    error "views: VIEW is $view, not lef or one of [dict keys $corner_libraries]"
  }
  foreach lib [dict get $corner_libraries $view] {
    read_liberty $lib
  }
  read_spef $views_dir/$design.spef

  # Port budgets count from the mean register arrival of the built tree
  set ::clock_tree_built 1
  with_output_to_variable sdc_log {read_sdc $sdc_file}
  puts -nonewline $sdc_log
  if {[regexp {not found|does nothing} $sdc_log]} {
    error "views: constraints in $sdc_file match nothing"
  }
  set_propagated_clock [all_clocks]

  puts "views: $view setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
  set corner_tag [string toupper $view]
  write_timing_model -library_name ${design}_$corner_tag -cell_name $design \
    $views_dir/${design}_$corner_tag.lib
  puts "views: wrote $views_dir/${design}_$corner_tag.lib"

} else {
  # --------------------------------------------------------------------------
  # Power pins on the top straps
  # --------------------------------------------------------------------------
  # The abstract takes every special wire of a supply net into its pin. Only
  # the M8 and M9 straps and the vias between them are kept, in this session
  # alone, so that the chip joins the grid from its bumps above.
  set pin_layers {M8 M9}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer ni $pin_layers} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------
  set raw_lef $views_dir/$design.lef.raw
  write_abstract_lef -bloat_occupied_layers $raw_lef

  # --------------------------------------------------------------------------
  # Obstructions
  # --------------------------------------------------------------------------
  # The raw abstract obstructs every layer in use, M8, M9 and the implants
  # too. Its obstructions are replaced by M1 to M7 over the die less the
  # routing blockages of the monitor keep-out, which the chip wires into.
  proc rect_less {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    set hx0 [expr {max($x0, $hx0)}]
    set hy0 [expr {max($y0, $hy0)}]
    set hx1 [expr {min($x1, $hx1)}]
    set hy1 [expr {min($y1, $hy1)}]
    if {$hx0 >= $hx1 || $hy0 >= $hy1} {
      return [list $rect]
    }
    set parts {}
    foreach part [list \
        [list $x0  $y0  $x1  $hy0] \
        [list $x0  $hy1 $x1  $y1 ] \
        [list $x0  $hy0 $hx0 $hy1] \
        [list $hx1 $hy0 $x1  $hy1]] {
      lassign $part px0 py0 px1 py1
      if {$px0 < $px1 && $py0 < $py1} {
        lappend parts $part
      }
    }
    return $parts
  }

  set holes [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend holes [[$box getTechLayer] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set die_box [$block getDieArea]
  set die     [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
  set units   [$block getDbUnitsPerMicron]
  set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
  set obs_text "  OBS\n"
  foreach layer $obstruction_layers {
    set parts [list $die]
    if {[dict exists $holes $layer]} {
      foreach hole [dict get $holes $layer] {
        set parts [concat {*}[lmap part $parts {rect_less $part $hole}]]
      }
    }
    append obs_text "    LAYER $layer ;\n"
    foreach part $parts {
      set microns [lmap value $part {format %.3f [expr {double($value) / $units}]}]
      append obs_text "      RECT [join $microns] ;\n"
    }
  }
  append obs_text "  END\n"

  set channel [open $raw_lef]
  set lef_text [read $channel]
  close $channel
  set obs_start [string last "\n  OBS\n" $lef_text]
  set obs_end   [string last "\nEND $design\n" $lef_text]
  if {$obs_start < 0 || $obs_end < $obs_start} {
    error "views: no obstruction section in $raw_lef"
  }
  set lef_text [string replace $lef_text $obs_start+1 $obs_end $obs_text]

  set channel [open $views_dir/$design.lef w]
  puts -nonewline $channel $lef_text
  close $channel
  file delete $raw_lef
  puts "views: wrote $views_dir/$design.lef"
}
