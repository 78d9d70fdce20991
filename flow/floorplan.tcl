# ============================================================================
# floorplan.tcl  Outline, macros, fence, keep-out and pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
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

set bank_master   [$db findMaster fakeram_256x128]
set symbol_master [$db findMaster fakeram_256x64]
set bank_width    [$block dbuToMicrons [$bank_master getWidth]]
set bank_height   [$block dbuToMicrons [$bank_master getHeight]]
set symbol_width  [$block dbuToMicrons [$symbol_master getWidth]]

set core_width  [lindex $core_size 0]
set core_height [lindex $core_size 1]

# Two stacked banks with halos under the keep-out, and the west group, the
# symbol pair and the fence side by side
set group_width [expr {2 * $macro_halo + 2 * $bank_width + $lane_channel}]
set symbol_pair [expr {2 * $macro_halo + 2 * $symbol_width + $symbol_channel}]
set min_width   [expr {$group_width + $symbol_pair + $fence_width}]
set min_height  [expr {2 * ($bank_height + 2 * $macro_halo) + $keepout_size}]
if {$core_width < $min_width || $core_height < $min_height} {
  error "floorplan: core $core_width x $core_height um is below the macro plan's $min_width x $min_height um"
}

foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width  [$block dbuToMicrons [$site_object getWidth]]
set row_height  [$block dbuToMicrons [$site_object getHeight]]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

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

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Fence and keep-out boxes
# ----------------------------------------------------------------------------
# The fence top lies on a VSS rail, so the one rail that its top row shares
# with the always-on row above is the common ground. Both boxes are snapped
# to the site grid, away from the edges they are measured from.
set fence_rows  [expr {int(floor(($core_height - $keepout_size) / $rail_pitch))
                       * round($rail_pitch / $row_height)}]
set fence_llx   [expr {$core_urx - ceil($fence_width / $site_width) * $site_width}]
set fence_ury   [expr {$core_lly + $fence_rows * $row_height}]
set keepout_llx [expr {$core_urx - ceil($keepout_size / $site_width) * $site_width}]

set fence   [list $fence_llx $core_lly $core_urx $fence_ury]
set keepout [list $keepout_llx $fence_ury $die_urx $die_ury]

foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == [$block micronsToDbu $core_lly] &&
      [$row getOrient] ne "R0"} {
    error "bottom row is [$row getOrient], so the fence top would not lie on VSS"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set column_x [dict create \
  west_outer [expr {$core_llx + $macro_halo}] \
  west_inner [expr {$core_llx + $macro_halo + $bank_width + $lane_channel}] \
  east_inner [expr {$core_urx - $macro_halo - 2 * $bank_width - $lane_channel}] \
  east_outer [expr {$core_urx - $macro_halo - $bank_width}] \
  symbol_lo  [expr {$core_llx + $group_width + $macro_halo}] \
  symbol_hi  [expr {$fence_llx - $macro_halo - $symbol_width}]]
set row_y [dict create \
  south [expr {$core_lly + $macro_halo}] \
  north [expr {$core_lly + 3 * $macro_halo + $bank_height}]]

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

# ----------------------------------------------------------------------------
# Row edits
# ----------------------------------------------------------------------------
# Rows end at the keep-out, so no follow-pin rail enters it. A row whose top
# edge meets the keep-out ends there too, because the rail pins of its cells
# reach half a rail width above the row. Rows that cross the fence edge are
# split with a gap, so no rail joins VDD to VDD_SW.
lassign $keepout_dbu keepout_llx_dbu keepout_lly_dbu
set fence_llx_dbu [$block micronsToDbu $fence_llx]
set fence_ury_dbu [$block micronsToDbu $fence_ury]
set gap_dbu       [$block micronsToDbu $fence_gap]

proc add_row {block name site x y orient first last} {
  set site_dbu [$site getWidth]
  set count [expr {($last - $first) / $site_dbu}]
  if {$count > 0} {
    odb::dbRow_create $block $name $site [expr {$x + $first}] $y $orient HORIZONTAL $count $site_dbu
  }
}

foreach row [$block getRows] {
  set box    [$row getBBox]
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set left  0
  set right [expr {[$box xMax] - $row_x}]

  set clipped [expr {[$box yMax] >= $keepout_lly_dbu && [$box xMax] > $keepout_llx_dbu}]
  set split   [expr {[$box yMax] <= $fence_ury_dbu &&
                     [$box xMin] < $fence_llx_dbu && [$box xMax] > $fence_llx_dbu}]
  if {!$clipped && !$split} {
    continue
  }
  if {$clipped} {
    set right [expr {min($right, $keepout_llx_dbu - $row_x)}]
  }

  odb::dbRow_destroy $row
  if {$split} {
    add_row $block ${name}_aon $site $row_x $row_y $orient $left \
      [expr {$fence_llx_dbu - $gap_dbu - $row_x}]
    add_row $block ${name}_fence $site $row_x $row_y $orient \
      [expr {$fence_llx_dbu - $row_x}] $right
  } else {
    add_row $block $name $site $row_x $row_y $orient $left $right
  }
}

# ----------------------------------------------------------------------------
# Switched region fence
# ----------------------------------------------------------------------------
set region [odb::dbRegion_create $block $region_name]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $fence {$block micronsToDbu $value}]
set group [odb::dbGroup_create $region $region_name]

set region_count 0
foreach inst [$block getInsts] {
  if {[regexp $region_pattern [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
    incr region_count
  }
}
puts "floorplan: $region_count instances in $region_name"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] tx_port_region.tcl]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
file mkdir $results_dir/floorplan
write_db $results_dir/floorplan/$design.odb
