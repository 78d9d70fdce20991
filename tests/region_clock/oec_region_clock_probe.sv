// ============================================================================
// oec_region_clock_probe.sv  Region clock stopped while its gate is closed
// ============================================================================

// Bound by the second bench onto the clock gate cell, the one kit cell that
// every reading of the RTL keeps by name. The gate may pass an edge only
// where its enable was high in the low phase of its clock, or where the
// bench drives scan_en high, core reset included. A test pin that is high
// with scan_en low runs the region clock while the sequencer is OFF.
module oec_region_clock_probe (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  logic enable_low;

  always @(negedge CLK) begin
    enable_low <= (ENA === 1'b0);
  end

  always @(posedge GCLK) begin
    if (enable_low === 1'b1 && oec_tb.scan_en === 1'b0) begin
      $error("clock gate edge at %0t with its enable low and scan_en low", $time);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R oec_region_clock_probe u_region_clock_probe (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));
