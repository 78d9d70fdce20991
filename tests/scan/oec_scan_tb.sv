// ============================================================================
// oec_scan_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module oec_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD         = 10.0;
  localparam int  RUN            = 32;
  localparam int  PATTERN_LENGTH = MAX_LENGTH + 128;
  localparam int  CYCLES         = MAX_LENGTH + PATTERN_LENGTH;
  localparam int  SEARCH         = 16;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(PERIOD / 2.0) clk = ~clk;
  initial forever #(PERIOD / 2.0) ring_clk = ~ring_clk;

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

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets runs of 1s and 0s at both ends and its own maximal
  // 32-bit LFSR sequence in between.
  bit pattern [CHAIN_COUNT][PATTERN_LENGTH];

  task automatic make_patterns();
    bit [31:0] lfsr;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr = 32'h1 + chain * 32'h9e37_79b9;
      for (int index = 0; index < PATTERN_LENGTH; index++) begin
        if (index < RUN) begin
          pattern[chain][index] = 1'b1;
        end else if (index < 2 * RUN) begin
          pattern[chain][index] = 1'b0;
        end else if (index >= PATTERN_LENGTH - RUN) begin
          pattern[chain][index] = 1'b1;
        end else if (index >= PATTERN_LENGTH - 2 * RUN) begin
          pattern[chain][index] = 1'b0;
        end else begin
          pattern[chain][index] = lfsr[0];
          lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Every register starts unknown and no reset is applied. The functional
  // inputs, resets included, stay unknown for the whole run.
  logic observed [CHAIN_COUNT][CYCLES];
  int   iso;

  initial begin
    if (!$value$plusargs("iso=%d", iso)) begin
      $fatal(1, "oec_scan_tb: no +iso=0 or +iso=1");
    end

    {rst_n, ring_rst_n, act_tvalid, cpl_tready, tx_tready}         = 'x;
    {rx_tvalid, rx_tlast, rx_tuser, ring_in_valid}                   = 'x;
    {act_tdata, rx_tdata, rx_tkeep, ring_in_data}                    = 'x;
    test_mode   = 1'b1;
    test_iso_en = iso[0];
    scan_en     = 1'b1;
    make_patterns();

    // Bit n is taken by the first flop at rising edge n and shows at the
    // scan output at falling edge n + length.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'bx;
      end
    end

    check_chains();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Mismatches if the pattern arrived after delay cycles with the given
  // inversion
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int index = 0; index < PATTERN_LENGTH; index++) begin
      if (index + delay >= CYCLES) begin
        count += PATTERN_LENGTH - index;
        break;
      end
      if (observed[chain][index + delay] !== (pattern[chain][index] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void report_arrival(int chain);
    for (int delay = CHAIN_LENGTH[chain] - SEARCH; delay <= CHAIN_LENGTH[chain] + SEARCH; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (delay > 0 && mismatches(chain, delay, inverted[0]) == 0) begin
          $display("  chain %0d: the pattern arrives after %0d cycles, %s", chain, delay,
                   inverted ? "inverted" : "not inverted");
          return;
        end
      end
    end
    $display("  chain %0d: the pattern arrives nowhere within %0d cycles of %0d", chain, SEARCH,
             CHAIN_LENGTH[chain]);
  endfunction

  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int    length  = CHAIN_LENGTH[chain];
      string clock   = CHAIN_RING[chain] ? "ring_clk" : "clk     ";
      int    unknown = 0;
      int    wrong;

      for (int cycle = 1; cycle < length; cycle++) begin
        if ($isunknown(observed[chain][cycle])) unknown++;
      end

      if (iso != 0 && CHAIN_REGION[chain]) begin
        // Clamped: scan_out reads 0 from the first sample
        wrong = 0;
        for (int cycle = 1; cycle < CYCLES; cycle++) begin
          if (observed[chain][cycle] !== 1'b0) wrong++;
        end
        $display("chain %0d  %s  %4d flops  clamped        %5d samples, %0d not 0", chain, clock,
                 length, CYCLES - 1, wrong);
      end else begin
        wrong = mismatches(chain, length, CHAIN_INVERTS[chain]);
        $display("chain %0d  %s  %4d flops  %s  %5d bits after %4d cycles, %0d mismatches, unknown for %0d cycles",
                 chain, clock, length, CHAIN_INVERTS[chain] ? "inverting    " : "not inverting",
                 PATTERN_LENGTH, length, wrong, unknown);
        if (wrong != 0) report_arrival(chain);
      end

      if (wrong != 0) begin
        $error("FAIL chain %0d", chain);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("PASS scan shift, test_iso_en %0d", iso);
    end else begin
      $display("FAIL scan shift, test_iso_en %0d, failed chains: %0d", iso, failed);
    end
  endtask

endmodule
