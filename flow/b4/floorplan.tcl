# ============================================================================
# floorplan.tcl  Outline, macros, keep-out and pins of oec_top_b4
# ============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Cell area is counted on the scan netlist, each flop as its scan twin.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$block dbuAreaToMicrons [$master getArea]]}]
    continue
  }
  set master_name [$master getName]
  if {[string match ${scan_flop_from}* $master_name]} {
    set scan_name [string map [list $scan_flop_from $scan_flop_to] $master_name]
    set master [$db findMaster $scan_name]
    if {$master eq "NULL"} {
      error "no scan twin $scan_name for $master_name"
    }
  }
  set cell_area [expr {$cell_area + [$block dbuAreaToMicrons [$master getArea]]}]
}

foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width  [$block dbuToMicrons [$site_object getWidth]]
set row_height  [$block dbuToMicrons [$site_object getHeight]]

# The height is a whole number of rail pitches, so the top row ends on VSS
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {$aspect_ratio * $core_width}]
}
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $rail_pitch - 1e-6) * $rail_pitch}]

set bank_master   [$db findMaster fakeram_256x128]
set symbol_master [$db findMaster fakeram_256x64]
set bank_width    [$block dbuToMicrons [$bank_master getWidth]]
set bank_height   [$block dbuToMicrons [$bank_master getHeight]]
set symbol_width  [$block dbuToMicrons [$symbol_master getWidth]]
set symbol_height [$block dbuToMicrons [$symbol_master getHeight]]

# Two bank pairs side by side, and their columns on the symbol band below the
# keep-out
set group_width  [expr {2 * $macro_halo + 2 * $bank_width + $lane_channel}]
set symbol_pair  [expr {2 * $macro_halo + 2 * $symbol_width + $symbol_channel}]
set band_height  [expr {$symbol_height + 2 * $macro_halo}]
set column_top   [expr {$band_height + $bank_height + 2 * $macro_halo}]
set centre_strip [expr {$core_width - 2 * $group_width}]
if {$centre_strip < 0 || $symbol_pair > $core_width} {
  error "floorplan: core width $core_width um is below the macro plan's [expr {2 * $group_width}] um"
}
if {$column_top > $core_height - $keepout_size} {
  error "floorplan: bank columns reach $column_top um, into the keep-out from\
    [expr {$core_height - $keepout_size}] um"
}

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $core_margin}]
set die_ury  [expr {$core_ury + $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $site

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: centre strip %.2f um, bank columns to %.2f um, keep-out from %.2f um" \
  $centre_strip $column_top [expr {$core_height - $keepout_size}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == [$block micronsToDbu $core_lly] &&
      [$row getOrient] ne "R0"} {
    error "bottom row is [$row getOrient], so the top row would not end on VSS"
  }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The lower edge lies on a rail pitch, and the box reaches the die corner.
set keepout_rows [expr {int(floor(($core_height - $keepout_size) / $rail_pitch))
                        * round($rail_pitch / $row_height)}]
set keepout_lly  [expr {$core_lly + $keepout_rows * $row_height}]
set keepout_llx  [expr {$core_urx - ceil($keepout_size / $site_width) * $site_width}]
set keepout      [list $keepout_llx $keepout_lly $die_urx $die_ury]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set symbol_llx [expr {$core_llx + ($core_width - $symbol_pair) / 2.0 + $macro_halo}]
set symbol_llx [expr {round($symbol_llx / $site_width) * $site_width}]
set column_x [dict create \
  west_outer [expr {$core_llx + $macro_halo}] \
  west_inner [expr {$core_llx + $macro_halo + $bank_width + $lane_channel}] \
  east_inner [expr {$core_urx - $macro_halo - 2 * $bank_width - $lane_channel}] \
  east_outer [expr {$core_urx - $macro_halo - $bank_width}] \
  symbol_lo  $symbol_llx \
  symbol_hi  [expr {$symbol_llx + $symbol_width + $symbol_channel}]]
set row_y [dict create \
  symbol [expr {$core_lly + $macro_halo}] \
  bank   [expr {$core_lly + $band_height + $macro_halo}]]

set placed_macros {}
foreach {pattern master_name column row orient} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern ($master_name) matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $column_x $column] [dict get $row_y $row]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_macros $inst] < 0} {
    error "macro [$inst getName] has no place in the plan"
  }
}

# Rows stop at the halo, so no cell lands beside a macro ring
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
set keepout_dbu [lmap value $keepout {$block micronsToDbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] {*}$keepout_dbu
}

# Rows end at the keep-out, so no follow-pin rail enters it. A row whose top
# edge meets the keep-out ends there too, because the rail pins of its cells
# reach half a rail width above the row.
lassign $keepout_dbu keepout_llx_dbu keepout_lly_dbu
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_lly_dbu || [$box xMax] <= $keepout_llx_dbu} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set count [expr {($keepout_llx_dbu - $row_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $count [$site getWidth]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] .. tx_port_region.tcl]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
file mkdir $results_dir/floorplan
write_db $results_dir/floorplan/$design.odb
