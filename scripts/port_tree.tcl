# ============================================================================
# port_tree.tcl  Fan-out cone of an input port: registers, cells and levels
# ============================================================================

foreach name {TREE_DB TREE_PORT} {
  if {![info exists ::env($name)]} {
    error "port_tree: $name is not set"
  }
}
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set port  [$block findBTerm $::env(TREE_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "port_tree: no net on port $::env(TREE_PORT)"
}

# A cell with a clock pin, or a macro, ends the cone; every other cell passes
proc ends_cone {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}
}

set registers [dict create]
set cells     [dict create]
set buffers   0
set deepest   0
set boxes     {}
set level     [list [$port getNet]]
set seen      [dict create [$port getNet] 1]
set depth     0
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[ends_cone $inst]} {
        if {![dict exists $registers $inst]} {
          dict set registers $inst 1
          lappend boxes [$inst getLocation]
        }
        continue
      }
      if {[dict exists $cells $inst]} {
        continue
      }
      dict set cells $inst 1
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        incr buffers
      }
      set deepest [expr {$depth + 1}]
      foreach output [$inst getITerms] {
        set out_net [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $out_net ne "NULL" && ![dict exists $seen $out_net]} {
          dict set seen $out_net 1
          lappend next $out_net
        }
      }
    }
  }
  set level $next
  incr depth
}

set xs [lmap box $boxes {lindex $box 0}]
set ys [lmap box $boxes {lindex $box 1}]
puts [format "port_tree: %s reaches %d registers through %d cells (%d buffers and inverters), %d levels deep" \
  $::env(TREE_PORT) [dict size $registers] [dict size $cells] $buffers $deepest]
if {[dict size $registers] > 0} {
  puts [format "port_tree: registers span x %.1f to %.1f um and y %.1f to %.1f um" \
    [$block dbuToMicrons [tcl::mathfunc::min {*}$xs]] [$block dbuToMicrons [tcl::mathfunc::max {*}$xs]] \
    [$block dbuToMicrons [tcl::mathfunc::min {*}$ys]] [$block dbuToMicrons [tcl::mathfunc::max {*}$ys]]]
}
