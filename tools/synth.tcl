# =============================================================================
# synth.tcl  gatesyn script of both tops at the slow corner
# =============================================================================
# Words: output folder, then the RTL files in order. RTL_INCLUDE and RTL_DEFINES may hold
# include folders and NAME=VALUE defines, and SYNTH_TOP the top (oec_top unless given).

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT and LVT only. SLVT is left to timing repair in layout, so that its share of instances,
# limited to 32 %, goes only to the paths that need it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The macro views are in ns and pF, so they come after the cells, whose units the run takes.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Weak cells as the platform bars them, scan flops and clock gates that only later steps or the
# RTL place, falling-edge flops and latches. DFFHQx4 has no SDFH twin for the scan swap.
# DFFASRHQN stays free for the two stages of each reset synchronizer, which the check below holds.
set_dont_use {
    *x1p*_ASAP7*  *xp*_ASAP7*
    SDF*          ICG*
    DFFHQx4*      DFFL*
    DHL*          DLL*
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set read_options {}
if {[info exists ::env(RTL_INCLUDE)]} {
    foreach folder $::env(RTL_INCLUDE) { lappend read_options -include $folder }
}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend read_options -define $define }
}
set top oec_top
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
    set top $::env(SYNTH_TOP)
}
read_rtl -top $top {*}$read_options {*}$rtl_files

# Nothing moves across the border of the switched region, which only the 8-bank top has.
if {$top eq "oec_top"} {
    set_keep_hierarchy -in_place oec_bank_region
}

# Registers pair with the RTL by name and store the RTL value, for the equivalence checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The speed grade's constraints come from SYNTH_SDC; release 1.1's otherwise
set synth_sdc constraints/oec_top_synth.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set synth_sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $synth_sdc

# -----------------------------------------------------------------------------
# Cells placed by the RTL
# -----------------------------------------------------------------------------
set clamp_cells [get_cells -hierarchical -filter "ref_name =~ AND2x2_ASAP7_75t_*"]
set gate_cells  [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "RTL cells: [llength $clamp_cells] clamps, [llength $gate_cells] clock gates"
foreach cells [list $clamp_cells $gate_cells] {
    if {[llength $cells]} {
        set_dont_touch $cells
    }
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist -flat -paths $out_dir/$top.v

# -----------------------------------------------------------------------------
# Register check
# -----------------------------------------------------------------------------
# Every flop must be a DFFHQN on a rising edge, which the scan swap turns into an SDFH in a chain
# of one edge. The only exception is a flop whose asynchronous pins come from the reset ports
# alone, as in a reset synchronizer. A falling edge shows as N after the register's type tag
# ($_DFF_N_, $_SDFFE_NP0P_ and the like).
set reset_ports {rst_n ring_rst_n}
set wrong {}
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} continue
    if {[regexp {\$_[A-Z]*DFF[A-Z]*_N} [get_full_name $cell]]} {
        lappend wrong "[get_full_name $cell] ($master, falling edge)"
        continue
    }
    if {[string match DFFHQN* $master]} continue
    set sources {}
    if {[string match DFFASRHQN* $master]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[lindex [split [get_full_name $pin] /] end] ni {RESETN SETN}} continue
            foreach start [get_fanin -to $pin -startpoints_only] { lappend sources [get_full_name $start] }
        }
    }
    set others [lmap source $sources { if {$source in $reset_ports} continue; set source }]
    if {[llength $sources] && ![llength $others]} continue
    lappend wrong "[get_full_name $cell] ($master)"
}
if {[llength $wrong]} {
    puts "ERROR: [llength $wrong] flops that scan can't swap:"
    foreach line [lrange $wrong 0 19] { puts "  $line" }
    file delete $out_dir/$top.v
    exit 1
}
puts "Register check: every flop is a DFFHQN or a reset synchronizer stage"
