# ============================================================================
# scan.tcl  Swap of plain flops for mux-D scan flops
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_supply.tcl]
set_thread_count $thread_count

read_db $results_dir/tapcell/$design.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable and scan-in ties
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port drives no net"
}

# Scan-in pins stay on one tie per domain until the chains are stitched by
# location after global placement. The tie nets are made dont_touch once
# loaded, so repair leaves them alone.
set region_group [$block findGroup $region_name]
set tie_master   [$db findMaster $scan_tie_master]
set scan_ties    [dict create]
set tie_domains [list aon {}]
if {$region_name ne ""} {
  lappend tie_domains region u_bank_region/
}
foreach {domain prefix} $tie_domains {
  set tie_inst [odb::dbInst_create $block $tie_master ${prefix}scan_in_tie_cell]
  set tie_net  [odb::dbNet_create $block ${prefix}scan_in_tie]
  [$tie_inst findITerm $scan_tie_pin] connect $tie_net
  if {$domain eq "region"} {
    $region_group addInst $tie_inst
  }
  dict set scan_ties $domain $tie_net
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name, on its own nets and in its own group.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ${scan_flop_from}* $master_name]} {
    continue
  }
  set scan_name   [string map [list $scan_flop_from $scan_flop_to] $master_name]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan twin $scan_name for $master_name"
  }

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$group ne "NULL" && $group eq $region_group} {
    [$scan_inst findITerm SI] connect [dict get $scan_ties region]
  } else {
    [$scan_inst findITerm SI] connect [dict get $scan_ties aon]
  }
  dict incr swapped $scan_name
}

dict for {domain tie_net} $scan_ties {
  $tie_net setDoNotTouch 1
}

dict for {scan_name count} $swapped {
  puts [format "scan: %6d flops now %s" $count $scan_name]
}
foreach inst [$block getInsts] {
  if {[string match ${scan_flop_from}* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] was not swapped"
  }
}

# ----------------------------------------------------------------------------
# Supplies and output
# ----------------------------------------------------------------------------
global_connect
connect_region_supply
check_region_supply

file mkdir $results_dir/scan
write_db  $results_dir/scan/$design.odb
write_def $results_dir/scan/$design.def
