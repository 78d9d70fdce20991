// ============================================================================
// oec_xreset_tb.sv  Control outputs after reset from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module oec_xreset_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam real CLK_PERIOD  = 1.25;
  localparam real RING_PERIOD = 10.0;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // The ring clock starts off phase to keep its edges away from clk
  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  // The part follows the fitted bank count: oec_top with 8, oec_top_b4 with 4
`ifndef OEC_FITTED_BANKS
  `define OEC_FITTED_BANKS 8
`endif
  `define OEC_PART_8 oec_top
  `define OEC_PART_4 oec_top_b4
  `define OEC_PART(banks) `OEC_PART_``banks

  localparam int FITTED_BANKS = `OEC_FITTED_BANKS;

  logic         rst_n;
  logic         ring_rst_n;
  logic         act_tvalid;
  logic         act_tready;
  logic [127:0] act_tdata;
  logic         cpl_tvalid;
  logic         cpl_tready;
  logic [127:0] cpl_tdata;
  logic         tx_tvalid;
  logic         tx_tready;
  logic [127:0] tx_tdata;
  logic [15:0]  tx_tkeep;
  logic         tx_tlast;
  logic         tx_tuser;
  logic         rx_tvalid;
  logic         rx_tready;
  logic [127:0] rx_tdata;
  logic [15:0]  rx_tkeep;
  logic         rx_tlast;
  logic         rx_tuser;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode;
  logic         test_iso_en;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  `OEC_PART(`OEC_FITTED_BANKS) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .act_tvalid     (act_tvalid),
    .act_tready     (act_tready),
    .act_tdata      (act_tdata),
    .cpl_tvalid     (cpl_tvalid),
    .cpl_tready     (cpl_tready),
    .cpl_tdata      (cpl_tdata),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
    .tx_tdata       (tx_tdata),
    .tx_tkeep       (tx_tkeep),
    .tx_tlast       (tx_tlast),
    .tx_tuser       (tx_tuser),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .rx_tuser       (rx_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .test_iso_en    (test_iso_en),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic       ring_valid_drive;
  logic [7:0] ring_data_drive;

  oec_check_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_valid_drive),
    .ring_in_data   (ring_data_drive),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // The ring input stays unknown until the bench takes it over after reset
  logic ring_driven;

  assign ring_in_valid = ring_driven ? ring_valid_drive : 1'bx;
  assign ring_in_data  = ring_driven ? ring_data_drive  : 8'hxx;

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic        checking;
  int          errors;
  int unsigned checked_cycles;
  int unsigned checked_ring_cycles;

  task automatic check_controls(input string edge_name);
    string unknown;
    unknown = "";
    if ($isunknown(act_tready))     unknown = {unknown, " act_tready"};
    if ($isunknown(cpl_tvalid))     unknown = {unknown, " cpl_tvalid"};
    if ($isunknown(tx_tvalid))      unknown = {unknown, " tx_tvalid"};
    if ($isunknown(tx_tlast))       unknown = {unknown, " tx_tlast"};
    if ($isunknown(tx_tuser))       unknown = {unknown, " tx_tuser"};
    if ($isunknown(rx_tready))      unknown = {unknown, " rx_tready"};
    if ($isunknown(ring_out_valid)) unknown = {unknown, " ring_out_valid"};
    if ($isunknown(scan_out))       unknown = {unknown, $sformatf(" scan_out=%b", scan_out)};
    if (unknown != "") begin
      errors++;
      if (errors <= 20) $error("%0t %s: unknown control output:%s", $realtime, edge_name, unknown);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_controls("clk");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      checked_ring_cycles++;
      check_controls("ring_clk");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  bit [31:0] status;

  initial begin
    errors              = 0;
    checking            = 1'b0;
    checked_cycles      = 0;
    checked_ring_cycles = 0;
    ring_driven         = 1'b0;

    $timeformat(-9, 3, " ns", 10);

    // Resets asserted from the start, everything else unknown
    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    act_tvalid  = 1'bx;
    act_tdata   = 'x;
    cpl_tready  = 1'bx;
    tx_tready   = 1'bx;
    rx_tvalid   = 1'bx;
    rx_tdata    = 'x;
    rx_tkeep    = 'x;
    rx_tlast    = 1'bx;
    rx_tuser    = 1'bx;
    test_iso_en = 1'bx;
    scan_in     = 'x;
    repeat (2) @(posedge ring_clk);

    // Payload inputs stay unknown for the whole run
    act_tvalid = 1'b0;
    rx_tvalid  = 1'b0;
    cpl_tready = 1'b1;
    tx_tready  = 1'b1;
    checking   = 1'b1;

    // Ring reset released first, core reset a few cycles later
    @(negedge ring_clk);
    ring_driven = 1'b1;
    ring_rst_n  = 1'b1;
    repeat (3) @(posedge ring_clk);
    #0.4;
    rst_n = 1'b1;
    $display("xreset: resets released at %0t", $realtime);

    // Eight banks: oec_top powers the region up after the initial clear,
    // and oec_top_b4 refuses them with reason 4 and keeps its four
    u_ring.idle(2);
    u_ring.write(u_ring.REG_BANKS, 32'd8);
    if (FITTED_BANKS == 8) begin
      u_ring.wait_settled(8, 3'd2, 400, status);
    end else begin
      u_ring.wait_refused(3'd4, 400, status);
      if (status !== 32'h0000_0404) begin
        errors++;
        $error("CFG_STATUS %08h after the refused write of 8 banks, expected 00000404", status);
      end
    end
    $display("xreset: CFG_STATUS %08h at %0t", status, $realtime);

    repeat (100) @(posedge clk);
    if (act_tready !== 1'b1 || rx_tready !== 1'b1) begin
      errors++;
      $error("ports closed after initialisation: act_tready %b rx_tready %b", act_tready, rx_tready);
    end
    checking = 1'b0;

    errors += u_ring.errors;
    $display("xreset: %0d clk and %0d ring_clk cycles checked, %0d errors",
             checked_cycles, checked_ring_cycles, errors);
    if (errors == 0 && checked_cycles >= 300) begin
      $display("PASS xreset");
    end else begin
      $error("FAIL xreset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $error("FAIL xreset: time-out");
    $finish;
  end

endmodule
