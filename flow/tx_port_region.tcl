# ============================================================================
# tx_port_region.tcl  TX beat register placed beside its pins
# ============================================================================

# The beat register drives the TX pins and takes tx_tready as its enable. The
# symbol macros stand over those pins, so its flops are kept in a strip just
# north of the symbol pair, across the pins' span and a margin either side.
# The region is inclusive: other cells may use the strip too.
set tx_left  ""
set tx_right ""
foreach bterm [$block getBTerms] {
  if {![string match tx_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  if {$tx_left eq "" || [$box xMin] < $tx_left} {
    set tx_left [$box xMin]
  }
  if {$tx_right eq "" || [$box xMax] > $tx_right} {
    set tx_right [$box xMax]
  }
}
if {$tx_left eq ""} {
  error "tx_port_region: no tx_* pins placed"
}

set symbol_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_symtab[./]} [$inst getName]]} {
    set top [[$inst getBBox] yMax]
    if {$symbol_top eq "" || $top > $symbol_top} {
      set symbol_top $top
    }
  }
}
if {$symbol_top eq ""} {
  error "tx_port_region: no symbol macro placed"
}

set tx_port_box [list \
  [expr {max([$block dbuToMicrons $tx_left] - $tx_port_margin, $core_llx)}] \
  [expr {[$block dbuToMicrons $symbol_top] + $macro_halo}] \
  [expr {min([$block dbuToMicrons $tx_right] + $tx_port_margin, $core_urx)}] \
  [expr {[$block dbuToMicrons $symbol_top] + $macro_halo + $tx_port_height}]]

set tx_region [odb::dbRegion_create $block tx_port]
$tx_region setRegionType INCLUSIVE
odb::dbBox_create $tx_region {*}[lmap value $tx_port_box {$block micronsToDbu $value}]
set tx_group [odb::dbGroup_create $tx_region tx_port]

set tx_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_tx_build[./]port_} [string map {\\ {}} [$inst getName]]]} {
    $tx_group addInst $inst
    incr tx_count
  }
}
if {$tx_count == 0} {
  error "tx_port_region: no beat register flops found"
}
puts [format "floorplan: %d beat register flops in %.2f %.2f %.2f %.2f" $tx_count {*}$tx_port_box]
