// ============================================================================
// oec_mbist_tb.sv  March C- run over the fitted macros
// ============================================================================

`timescale 1ns / 1ps

module oec_mbist_tb;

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
  logic         act_tready;
  logic         rx_tready;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  `OEC_PART(`OEC_FITTED_BANKS) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .act_tvalid     (1'b0),
    .act_tready     (act_tready),
    .act_tdata      ('0),
    .cpl_tvalid     (),
    .cpl_tready     (1'b1),
    .cpl_tdata      (),
    .tx_tvalid      (),
    .tx_tready      (1'b1),
    .tx_tdata       (),
    .tx_tkeep       (),
    .tx_tlast       (),
    .tx_tuser       (),
    .rx_tvalid      (1'b0),
    .rx_tready      (rx_tready),
    .rx_tdata       ('0),
    .rx_tkeep       ('0),
    .rx_tlast       (1'b0),
    .rx_tuser       (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .test_iso_en    (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       ()
  );

  oec_check_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Macro access
  // ==========================================================================
  // Macros 0 to 7 are the banks, 8 and 9 the low and high symbol halves.
  // Banks 4 to 7 sit in the switched region of oec_top and are not fitted in
  // oec_top_b4, whose macros keep their numbers.
  localparam int MACROS = 10;
  localparam int WORDS  = 256;

  function automatic bit fitted(input int macro);
    return macro < FITTED_BANKS || macro >= 8;
  endfunction

  logic [7:4] region_enable;

  if (FITTED_BANKS == 8) begin : g_region
    function automatic logic [127:0] read_word(input int macro, input int word);
      case (macro)
        4:       return u_dut.u_bank_region.u_lane4.u_ram.u_macro.mem[word];
        5:       return u_dut.u_bank_region.u_lane5.u_ram.u_macro.mem[word];
        6:       return u_dut.u_bank_region.u_lane6.u_ram.u_macro.mem[word];
        default: return u_dut.u_bank_region.u_lane7.u_ram.u_macro.mem[word];
      endcase
    endfunction

    task automatic write_word(input int macro, input int word, input logic [127:0] value);
      case (macro)
        4:       u_dut.u_bank_region.u_lane4.u_ram.u_macro.mem[word] = value;
        5:       u_dut.u_bank_region.u_lane5.u_ram.u_macro.mem[word] = value;
        6:       u_dut.u_bank_region.u_lane6.u_ram.u_macro.mem[word] = value;
        default: u_dut.u_bank_region.u_lane7.u_ram.u_macro.mem[word] = value;
      endcase
    endtask

    assign region_enable = {u_dut.u_bank_region.u_lane7.u_ram.u_macro.ce_in,
                            u_dut.u_bank_region.u_lane6.u_ram.u_macro.ce_in,
                            u_dut.u_bank_region.u_lane5.u_ram.u_macro.ce_in,
                            u_dut.u_bank_region.u_lane4.u_ram.u_macro.ce_in};
  end else begin : g_region
    function automatic logic [127:0] read_word(input int macro, input int word);
      return 'x;
    endfunction

    task automatic write_word(input int macro, input int word, input logic [127:0] value);
    endtask

    assign region_enable = '0;
  end

  function automatic logic [127:0] read_word(input int macro, input int word);
    case (macro)
      0:       return u_dut.u_lane0.u_ram.u_macro.mem[word];
      1:       return u_dut.u_lane1.u_ram.u_macro.mem[word];
      2:       return u_dut.u_lane2.u_ram.u_macro.mem[word];
      3:       return u_dut.u_lane3.u_ram.u_macro.mem[word];
      8:       return {64'd0, u_dut.u_symtab.u_ram_lo.u_macro.mem[word]};
      9:       return {64'd0, u_dut.u_symtab.u_ram_hi.u_macro.mem[word]};
      default: return g_region.read_word(macro, word);
    endcase
  endfunction

  task automatic write_word(input int macro, input int word, input logic [127:0] value);
    case (macro)
      0:       u_dut.u_lane0.u_ram.u_macro.mem[word] = value;
      1:       u_dut.u_lane1.u_ram.u_macro.mem[word] = value;
      2:       u_dut.u_lane2.u_ram.u_macro.mem[word] = value;
      3:       u_dut.u_lane3.u_ram.u_macro.mem[word] = value;
      8:       u_dut.u_symtab.u_ram_lo.u_macro.mem[word] = value[63:0];
      9:       u_dut.u_symtab.u_ram_hi.u_macro.mem[word] = value[63:0];
      default: g_region.write_word(macro, word, value);
    endcase
  endtask

  function automatic logic [127:0] width_mask(input int macro);
    return macro >= 8 ? {64'd0, {64{1'b1}}} : {128{1'b1}};
  endfunction

  // Nonzero and different in every word and macro
  function automatic logic [127:0] pattern(input int macro, input int word);
    return {4{32'hA5000000 | 32'(macro) << 16 | 32'(word)}} & width_mask(macro);
  endfunction

  // Accesses per macro while the engine runs
  logic [MACROS-1:0] macro_enable;
  int                accesses [MACROS];
  bit                counting;

  assign macro_enable = {u_dut.u_symtab.u_ram_hi.u_macro.ce_in,
                         u_dut.u_symtab.u_ram_lo.u_macro.ce_in,
                         region_enable,
                         u_dut.u_lane3.u_ram.u_macro.ce_in,
                         u_dut.u_lane2.u_ram.u_macro.ce_in,
                         u_dut.u_lane1.u_ram.u_macro.ce_in,
                         u_dut.u_lane0.u_ram.u_macro.ce_in};

  always @(posedge clk) begin
    if (counting) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_enable[macro] !== 1'b0) accesses[macro]++;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  localparam int MARCH_ACCESSES = 10 * WORDS;

  int           errors;
  int           banks;
  int           expect_fail;
  int           stuck_word;
  int           stuck_bit;
  int           stuck_value;
  bit [31:0]    status;
  bit [31:0]    mbist;
  bit           tested;
  logic [127:0] expected;
  logic [127:0] actual;
  int           wrong_words;
  string        request;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $error("%t %s", $realtime, text);
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 10);
    errors   = 0;
    counting = 1'b0;
    foreach (accesses[macro]) accesses[macro] = 0;
    if (!$value$plusargs("banks=%d", banks))             banks       = FITTED_BANKS;
    if (!$value$plusargs("expect_fail=%d", expect_fail)) expect_fail = -1;
    if (!$value$plusargs("stuck_word=%d", stuck_word))   stuck_word  = 200;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit))     stuck_bit   = 37;
    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 1;

    // Resets and initialisation
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;

    // CFG_STATUS shows no change in progress until the first status crosses
    // after reset, so the end of initialisation is taken from the open ports.
    for (int cycles = 0; cycles < 5000 && !(act_tready === 1'b1 && rx_tready === 1'b1); cycles++) begin
      @(posedge clk);
    end
    if (act_tready !== 1'b1 || rx_tready !== 1'b1) fail("ports closed after initialisation");
    u_ring.wait_settled(4, 3'd0, 400, status);
    request = "";
    if (banks == 8) begin
      u_ring.write(u_ring.REG_BANKS, 32'd8);
      if (FITTED_BANKS == 8) begin
        u_ring.wait_settled(8, 3'd2, 400, status);
      end else begin
        u_ring.wait_refused(3'd4, 400, status);
        if (status !== 32'h0000_0404) fail($sformatf("CFG_STATUS %08h after the refused write of 8 banks", status));
        banks   = 4;
        request = ", 8 refused";
      end
    end
    $display("mbist: %0d banks%s, CFG_STATUS %08h", banks, request, status);

    // Known content in every macro, so that the clear and the skip show
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!fitted(macro)) continue;
      for (int word = 0; word < WORDS; word++) write_word(macro, word, pattern(macro, word));
    end

    // Start over the ring and poll for done
    counting = 1'b1;
    u_ring.write(u_ring.REG_MBIST, 32'd1);
    for (int polls = 0; polls < 400; polls++) begin
      u_ring.read(u_ring.REG_MBIST, mbist);
      if (mbist[9] && !mbist[8]) break;
    end
    counting = 1'b0;
    u_ring.wait_settled(banks, banks == 8 ? 3'd2 : 3'd0, 400, status);
    $display("mbist: MBIST %08h (busy %b, done %b, fail %b, macro %0d), CFG_STATUS %08h",
             mbist, mbist[8], mbist[9], mbist[10], mbist[19:16], status);

    // Result
    if (!mbist[9] || mbist[8]) begin
      fail($sformatf("MBIST not done: %08h", mbist));
    end else if (expect_fail < 0 && mbist[10]) begin
      fail($sformatf("MBIST reports fail in macro %0d", mbist[19:16]));
    end else if (expect_fail >= 0 && !mbist[10]) begin
      fail($sformatf("MBIST passes, expected a fail in macro %0d", expect_fail));
    end else if (expect_fail >= 0 && mbist[19:16] != 4'(expect_fail)) begin
      fail($sformatf("MBIST fails in macro %0d, expected %0d", mbist[19:16], expect_fail));
    end

    // Tested macros at zero, skipped ones untouched
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!fitted(macro)) continue;
      tested = macro < 4 || macro >= 8 || banks == 8;
      wrong_words = 0;
      for (int word = 0; word < WORDS; word++) begin
        expected = tested ? '0 : pattern(macro, word);
        if (tested && macro == expect_fail && word == stuck_word) expected[stuck_bit] = 1'(stuck_value);
        actual = read_word(macro, word);
        if (actual !== expected) begin
          wrong_words++;
          if (wrong_words == 1) fail($sformatf("macro %0d word %0d holds %h, expected %h", macro, word, actual, expected));
        end
      end
      if (tested && accesses[macro] != MARCH_ACCESSES || !tested && accesses[macro] != 0) begin
        fail($sformatf("macro %0d accessed in %0d cycles, expected %0d", macro, accesses[macro],
                       tested ? MARCH_ACCESSES : 0));
      end
      $display("mbist: macro %0d %s, %0d accesses, %0d words off", macro, tested ? "tested " : "skipped",
               accesses[macro], wrong_words);
    end

    errors += u_ring.errors;
    if (errors == 0) begin
      $display("PASS mbist %0d banks%s%s", banks, request,
               expect_fail >= 0 ? $sformatf(", fail found in macro %0d", expect_fail) : "");
    end else begin
      $error("FAIL mbist: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500us;
    $error("FAIL mbist: time-out");
    $finish;
  end

endmodule
