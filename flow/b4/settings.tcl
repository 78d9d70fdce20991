# ============================================================================
# settings.tcl  Layout settings of the 4-bank derivative oec_top_b4
# ============================================================================

# Read last by flow/settings.tcl, whose settings hold where none is given here

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------
set design       oec_top_b4
set results_dir  [setting_from_env RESULTS_DIR build/b4]
set netlist      [setting_from_env SYNTH_NETLIST build/b4/synth/oec_top_b4.v]
set sdc_file     [setting_from_env SDC_FILE constraints/b4/oec_top_b4_flow.sdc]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core was sized from release 4.0's scan netlist at 53 % utilization and
# 1.2:1, height to width. Later releases keep that core, so that the outline
# and the pins stay; an empty core_size sizes it again from the netlist.
set core_utilization  0.53
set aspect_ratio      1.2
set core_size         {140.184 168.480}
set symbol_band       1

# No switched region
set region_name       ""
set region_pattern    {^$}
set fence_width       0.0

# Macro plan: one bank in each column, the symbol pair in the south band
set macro_plan {
  {^u_lane0[./]u_ram[./]u_macro$}     fakeram_256x128  west_outer  bank    MY
  {^u_lane1[./]u_ram[./]u_macro$}     fakeram_256x128  west_inner  bank    R0
  {^u_lane2[./]u_ram[./]u_macro$}     fakeram_256x128  east_inner  bank    MY
  {^u_lane3[./]u_ram[./]u_macro$}     fakeram_256x128  east_outer  bank    R0
  {^u_symtab[./]u_ram_lo[./]u_macro$} fakeram_256x64   symbol_lo   symbol  MY
  {^u_symtab[./]u_ram_hi[./]u_macro$} fakeram_256x64   symbol_hi   symbol  R0
}

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
# Every flop is always-on: chain 6 takes the ring_clk flops as in oec_top, and
# the clk flops are balanced over the other seven.
set scan_chain_plan {
  core    clk       aon
  ring    ring_clk  aon
}
set scan_core_chains   {0 1 2 3 4 5 7}
set scan_ring_chain    6
set scan_region_chain  ""
set scan_exclude       "^u_(core|ring)_reset\[./\]|^$spare_prefix"

