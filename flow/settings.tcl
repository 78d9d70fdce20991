# ============================================================================
# settings.tcl  Layout settings of oec_top by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design, kit and files
# ----------------------------------------------------------------------------
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design        oec_top
set thread_count  4
set platform_dir  [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set results_dir   [setting_from_env RESULTS_DIR build/oec_top]
set netlist       [setting_from_env SYNTH_NETLIST build/oec_top/synth/oec_top.v]
set sdc_file      [setting_from_env SDC_FILE constraints/oec_top_flow.sdc]

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]

# Slow corner only: SS, 0.63 V, 100 C
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  lappend liberty_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site              asap7sc7p5t
set rail_pitch        0.54
set core_utilization  0.53
# The outline of release 1.0 is handed off, so later builds keep its core
# (die 172.422 x 213.570 um), which 53 % of the cell area had sized.
set core_size         {168.102 209.250}
set aspect_ratio      1.2
set core_margin       2.16
set macro_halo        4.0
set lane_channel      16.0
set symbol_channel    8.0
set fence_width       60.0
set keepout_size      25.0
# The TX beat register is kept in a strip of this height north of the
# symbol pair, over the TX pins' span and this margin on either side
set tx_port_height    8.0
set tx_port_margin    8.0
set fence_gap         0.216
set region_name       PD_BANKHI
set region_pattern    {^u_bank_region[./]}
set clamp_pattern     {[./]u_and$}
set signal_layers     {M2 M7}
set pin_layer_hor     M4
set pin_layer_ver     M5
set pin_end_margin    0.5
set keepout_layers    {M1 M2 M3 M4 M5 M6 M7}

# Macro plan: pattern on the instance name, master, column, row, orientation
set macro_plan {
  {^u_lane0[./]u_ram[./]u_macro$}                  fakeram_256x128  west_outer  south  MY
  {^u_lane2[./]u_ram[./]u_macro$}                  fakeram_256x128  west_outer  north  MY
  {^u_lane1[./]u_ram[./]u_macro$}                  fakeram_256x128  west_inner  south  R0
  {^u_lane3[./]u_ram[./]u_macro$}                  fakeram_256x128  west_inner  north  R0
  {^u_bank_region[./]u_lane5[./]u_ram[./]u_macro$} fakeram_256x128  east_inner  south  MY
  {^u_bank_region[./]u_lane7[./]u_ram[./]u_macro$} fakeram_256x128  east_inner  north  MY
  {^u_bank_region[./]u_lane4[./]u_ram[./]u_macro$} fakeram_256x128  east_outer  south  R0
  {^u_bank_region[./]u_lane6[./]u_ram[./]u_macro$} fakeram_256x128  east_outer  north  R0
  {^u_symtab[./]u_ram_lo[./]u_macro$}              fakeram_256x64   symbol_lo   south  MY
  {^u_symtab[./]u_ram_hi[./]u_macro$}              fakeram_256x64   symbol_hi   south  R0
}

# Pin groups: edge, segment, port patterns
set pin_plan {
  top     host    {clk rst_n act_* cpl_*}
  bottom  line    {tx_* rx_*}
  left    ring    {ring_* test_* scan_*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails and straps, V and um
set supply_voltage     0.7
set rail_width         0.018
set strap_pitch        5.376
set strap_offset       1.35
set m5_strap_width     0.12
set m8_strap_width     1.6
set m9_strap_width     1.6
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114
set ground_join_reach  12.0

# End-of-line keep-out of M2 in the kit, ahead of a line end and to its sides
set m2_eol_keepout     0.031
set m2_eol_side        0.0125

# Eight rows keep the M6 landing of an M5 to M8 stack at 0.6 um, under the
# 0.64 um maximum width of M6, and let the V6 landing enclose the V7 cuts,
# which the kit's V7 via rule leaves flush with their own M7.
set stack_via_rows     8

# The kit gives no current-density limit, so 2 mA per um of width is assumed
# for the ring sides on M5 and M6.
set ring_current_limit 2.0

# Macro rings: master, conductors of each net, M5 and M6 width of each
# conductor, spacing between conductors, and offset from the outline of the
# M5 sides (left, right) and of the M6 sides (bottom, top), in um. The macro
# power comes from the sign-off limits that the pdn stage is given. A bank's
# side needs 0.61 um, over the widest M6 wire of 0.544 um, so a bank ring has
# two conductors of each net. The M8 straps of the abstract end on the outer
# conductors, so these keep the outer edges of release 1.1: the rings grow
# towards their macros.
set macro_rings {
  fakeram_256x128  2  0.312  0.416  0.100  0.852  0.324
  fakeram_256x64   1  0.312  0.416  0.200  1.000  0.744
}

# Power shapes allowed by layer: wires, or vias only
set power_wire_layers  {M1 M2 M5 M6 M8 M9}
set power_via_layers   {M3 M4 M7}

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25.0
set tap_reach     30.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port  scan_en
set scan_flop_from    DFFHQN
set scan_flop_to      SDFH
set scan_tie_master   TIELOx1_ASAP7_75t_R
set scan_tie_pin      L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.65
set max_displacement  {50 20}

# SLVT cells are left to timing repair after the clock tree
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
set repair_threshold_cells *_SL

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
# Chain kinds by clock port and domain. The core chains share the clk flops
# of PD_AON, cut by location into chains of equal length.
set scan_chain_plan {
  core    clk       aon
  ring    ring_clk  aon
  region  clk       region
}
set scan_core_chains   {0 1 2 3 4 5}
set scan_ring_chain    6
set scan_region_chain  7
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_exclude       {^u_(core|ring)_reset[./]}
set sync_first_stage   {([./])stage1(\$|$)}
set sync_second_stage  {\1stage2\2}
set scan_strip_height  3.24
set port_buffer_cell   BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Timing corners after the tree
# ----------------------------------------------------------------------------
# Setup is repaired at ss and hold at ff. The fakeram views are typical only
# and serve every corner under their 10 % derate.
set timing_corners  {ss ff}
set report_corners  {ss tt ff}
set rc_rules_file   $platform_dir/rcx_patterns.rules

set corner_libraries [dict create]
foreach {corner tag} {ss SS tt TT ff FF} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend files \
    $platform_dir/lib/NLDM/fakeram_256x128.lib \
    $platform_dir/lib/NLDM/fakeram_256x64.lib
  dict set corner_libraries $corner $files
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed; the platform's
# default stands for a far more resistive layer. Margins are in ps.
# The 8-bank layout must keep 40 ps of setup slack at sign-off, whose SS
# timing reads about 6 ps below the flow's, so repair aims at 50 ps.
set clock_wire_layer    M5
set setup_margin        50
set hold_margin         15
# The tree builder may otherwise spend up to a tenth of the period on skew
# for timing. This bounds its own skew and its reserve for routing.
set clock_max_skew      8
set macro_tap_cell      BUFx12f_ASAP7_75t_R
set macro_clock_lead    100
set macro_tap_slowdown  10

# Facing clock pins across a bank channel (16 um) or the symbol channel (8 um)
# share a tap
set macro_pair_reach    20.0

# The tree builder aims at 37.5 ps on register clock pins at ss, as its log
# states. Branch buffers that the taps slow are upsized through these cells,
# in order of drive, until their load slew is back within that or their own.
set clock_leaf_slew     37.5
set clock_buffer_cells  {
  BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
  BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Fillers follow the threshold of their neighbours, so every flavour is listed
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set netlist_removed_cells [concat $fill_cells $tap_master]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One group in each square of spare_pitch um that holds rows of its domain,
# placed after global placement. Mix: kind, master, count.
set spare_prefix         spare_
set spare_region_prefix  spare_bankhi_
set spare_pitch          24.0
set spare_margin         1.0
set spare_tie_master     TIELOx1_ASAP7_75t_R
set spare_tie_pin        L

# The kit has no 2-input mux, so an AO22 stands for one and takes the
# select and its inverse, the latter from a spare inverter of the group.
# The power intent takes every AND2 of the library for an isolation clamp,
# so an AO21 with its B input left on the tie stands for an AND2.
set spare_mix {
  inv    INVx2_ASAP7_75t_R    2
  buf    BUFx2_ASAP7_75t_R    2
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   2
  or2    OR2x2_ASAP7_75t_R    1
  ao21   AO21x1_ASAP7_75t_R   1
  aoi21  AOI21x1_ASAP7_75t_R  1
  aoi22  AOI22x1_ASAP7_75t_R  1
  mux2   AO22x1_ASAP7_75t_R   1
  sdfh   SDFHx1_ASAP7_75t_R   1
}

# Fence spares join the region by their name, and spare flops stay off the
# scan chains
append region_pattern "|^$spare_region_prefix"
append scan_exclude   "|^$spare_prefix"

# ----------------------------------------------------------------------------
# Part settings
# ----------------------------------------------------------------------------
# A part with a flow of its own changes the settings above in its own file
set part_settings [setting_from_env PART_SETTINGS ""]
if {$part_settings ne ""} {
  source $part_settings
}
