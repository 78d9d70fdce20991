// ============================================================================
// tx_fifo.f  Package and bench of the TX FIFO testbench
// ============================================================================
rtl/oec_pkg.sv
tests/tx_fifo/oec_tx_fifo_tb.sv
