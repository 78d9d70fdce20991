# ============================================================================
# domain_faults.tcl  Bad database and UPF for the domain check
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. upf upf_intent.tcl]

set bad_dir  $::env(BAD_DIR)
set upf_path $::env(DOMAIN_UPF)
file mkdir $bad_dir

set intent [read_intent $upf_path]
set region [dict get $intent domains $region_name elements]
read_db $results_dir/final/$design.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Always-on clamp moved onto VDD_SW
# ----------------------------------------------------------------------------
set clamps {}
foreach inst [$block getInsts] {
  if {[regexp $clamp_pattern [plain_name [$inst getName]]]} {
    lappend clamps [list [plain_name [$inst getName]] $inst]
  }
}
if {[llength $clamps] == 0} {
  error "domain_faults: no clamp matches $clamp_pattern"
}
lassign [lindex [lsort -dictionary -index 0 $clamps] 0] clamp_name clamp
if {$clamp_name in $region} {
  error "domain_faults: clamp $clamp_name is listed in $region_name"
}
set switched [$block findNet VDD_SW]
set moved 0
foreach iterm [$clamp getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm connect $switched
    incr moved
  }
}
if {$moved == 0} {
  error "domain_faults: clamp $clamp_name has no power pin"
}
write_db $bad_dir/$design.odb

# ----------------------------------------------------------------------------
# Region buffer left out of the UPF
# ----------------------------------------------------------------------------
# The first buffer that repair added in the region, off the clock tree, whose
# loads all lie in the region's hierarchy
set hierarchy [lindex [split $region_pattern |] 0]
set buffer_name {}
foreach name [lsort -dictionary $region] {
  if {[regexp $hierarchy $name]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  set inside 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      set inside 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      incr loads
      if {![regexp $hierarchy [plain_name [[$load getInst] getName]]]} {
        set inside 0
      }
    }
  }
  if {$loads > 0 && $inside} {
    set buffer_name $name
    break
  }
}
if {$buffer_name eq ""} {
  error "domain_faults: no buffer of $region_name drives the region's hierarchy alone"
}

set channel [open $upf_path]
set text [read $channel]
close $channel
set line "    [list $buffer_name]\n"
set at [string first "\n$line" $text]
if {$at < 0} {
  error "domain_faults: no line for $buffer_name in $upf_path"
}
set channel [open $bad_dir/$design.upf w]
puts -nonewline $channel [string replace $text [expr {$at + 1}] [expr {$at + [string length $line]}]]
close $channel

foreach {file name} [list aon_cell.txt $clamp_name region_buffer.txt $buffer_name] {
  set channel [open $bad_dir/$file w]
  puts $channel $name
  close $channel
}
puts "domain_faults: VDD of $clamp_name moved onto VDD_SW in $bad_dir/$design.odb"
puts "domain_faults: $buffer_name left out of $region_name in $bad_dir/$design.upf"
