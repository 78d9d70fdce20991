# =============================================================================
# oec_top.sdc  Clocks, budgets and exceptions common to every mode
# =============================================================================
# Units are those of the ASAP7 libraries: ps and fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The core period is the grade's, from its period file, which every mode reads first.
if {![info exists ::core_period]} {
    error "oec_top.sdc: no core period; read the grade's period file first"
}
set core_period $::core_period

if {[info exists ::shift_period]} {
    set clk_period      $::shift_period
    set ring_clk_period $::shift_period
} else {
    set clk_period      $core_period
    set ring_clk_period 10000
}

# Cleared once read, so that a mode read later in the same session keeps its own periods
unset -nocomplain ::shift_period

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

# -----------------------------------------------------------------------------
# Loads and derates
# -----------------------------------------------------------------------------
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have only a typical view, so their own delays take 10 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Host streams
set host_inputs  [get_ports {act_tvalid act_tdata[*] cpl_tready}]
set host_outputs [get_ports {act_tready cpl_tvalid cpl_tdata[*]}]
set_input_delay  {*}$core_outside -max 450 $host_inputs
set_input_delay  {*}$core_outside -min 0   $host_inputs
set_output_delay {*}$core_outside -max 450 $host_outputs
set_output_delay {*}$core_outside -min 0   $host_outputs

# TX and RX
set line_inputs  [get_ports {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser tx_tready}]
set line_outputs [get_ports {tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast tx_tuser rx_tready}]
set_input_delay  {*}$core_outside -max 550 $line_inputs
set_input_delay  {*}$core_outside -min 0   $line_inputs
set_output_delay {*}$core_outside -max 550 $line_outputs
set_output_delay {*}$core_outside -min 0   $line_outputs

# Configuration ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Test ports
# The budget is a fifth of the core period. Chain 6 holds the ring_clk flops and every other chain
# is on clk. test_mode goes on ring_clk because the ring reset bypass reaches ring_out_valid,
# whose budget counts from ring_clk.
set test_budget       [expr {$core_period / 5.0}]
set core_test_inputs  [get_ports {scan_en test_iso_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[7]}]
set ring_test_inputs  [get_ports {scan_in[6] test_mode}]
set ring_test_outputs [get_ports {scan_out[6]}]
set_input_delay  {*}$core_outside -max $test_budget $core_test_inputs
set_input_delay  {*}$core_outside -min 0            $core_test_inputs
set_output_delay {*}$core_outside -max $test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0            $core_test_outputs
set_input_delay  {*}$ring_outside -max $test_budget $ring_test_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_test_inputs
set_output_delay {*}$ring_outside -max $test_budget $ring_test_outputs
set_output_delay {*}$ring_outside -min 0            $ring_test_outputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n and ring_rst_n are asserted at any time and released through a reset synchronizer. With
# test_mode at 1 they feed the synchronous resets directly. Each is bounded by its own clock period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# The same holds for the ring reset, whose bypass also reaches ring_out_valid.
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_ports ring_rst_n]

# No clock launches the resets, so they have no hold relation to check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------
set crossing_bound $core_period

# The clocks are asynchronous. Configuration and status cross as held data behind a request and
# acknowledge that two-flop synchronizers carry. Each path between the clocks is bounded to one core
# period so that the data settles before its request is seen on the other side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]

# The same bound holds from the ring side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous clocks have no edge pair for a hold check.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]

# The same holds from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
