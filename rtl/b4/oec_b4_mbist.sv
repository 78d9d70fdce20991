// ============================================================================
// oec_b4_mbist.sv  March C- and table clear over six macros
// ============================================================================

// Read data is compared BANK_READ_LATENCY cycles after the access leaves this
// engine for the banks (one cycle in the lane registers, one in the macro)
// and SYMBOL_READ_LATENCY cycles after it for the symbol table. The compare
// keeps the two cycles of oec_mbist although no clamps stand in the read
// path, so that a test takes the same number of cycles on both parts.
module oec_b4_mbist #(
  parameter int BANK_READ_LATENCY   = 2,
  parameter int SYMBOL_READ_LATENCY = 1
) (
  input  logic                clk,
  input  logic                reset_n,

  // command, macros numbered as in oec_top
  input  logic                start,
  input  logic                clear_only,
  input  logic [9:0]          mask,
  output logic                done,

  // macro access
  output logic                bist_active,
  output logic [9:0]          bist_enable,
  output logic                bist_write,
  output logic [7:0]          bist_address,
  output logic [127:0]        bist_write_data,
  input  logic [3:0][127:0]   bank_read_data,
  input  logic [127:0]        symbol_read_data,

  // test result
  output logic                test_busy,
  output logic                test_done,
  output logic                test_fail,
  output logic [3:0]          first_fail
);

  localparam int MAX_LATENCY = BANK_READ_LATENCY > SYMBOL_READ_LATENCY ?
                               BANK_READ_LATENCY : SYMBOL_READ_LATENCY;
  localparam int FLUSH_CYCLES = MAX_LATENCY + 3;

  // banks 0 to 3, symbol halves 8 and 9
  localparam logic [9:0] FITTED_MACROS = 10'b11_0000_1111;

  // ==========================================================================
  // March elements
  // ==========================================================================

  // element  order  operations
  //   0      any    w0
  //   1      up     r0 w1
  //   2      up     r1 w0
  //   3      down   r0 w1
  //   4      down   r1 w0
  //   5      any    r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element_q;
  logic       element_read;
  logic       element_write;
  logic       element_down;
  logic       element_value;

  assign element_read  = element_q != 3'd0;
  assign element_write = element_q != 3'd5;
  assign element_down  = element_q == 3'd3 || element_q == 3'd4;
  assign element_value = element_q == 3'd2 || element_q == 3'd4;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic       running_q;
  logic       clear_q;
  logic [9:0] mask_q;
  logic [7:0] address_q;
  logic       write_phase_q;
  logic [2:0] flush_q;
  logic       flushing_q;
  logic       last_address;
  logic       last_access;

  assign last_address = element_down ? address_q == 8'h00 : address_q == 8'hFF;
  assign last_access  = last_address && (write_phase_q || !element_write)
                        && (clear_q || element_q == LAST_ELEMENT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running_q     <= 1'b0;
      clear_q       <= 1'b0;
      mask_q        <= '0;
      element_q     <= '0;
      address_q     <= '0;
      write_phase_q <= 1'b0;
      flushing_q    <= 1'b0;
      flush_q       <= '0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start && !running_q && !flushing_q) begin
        running_q     <= 1'b1;
        clear_q       <= clear_only;
        mask_q        <= mask & FITTED_MACROS;
        element_q     <= '0;
        address_q     <= '0;
        write_phase_q <= 1'b1;
      end else if (running_q) begin
        if (element_read && element_write && !write_phase_q) begin
          write_phase_q <= 1'b1;
        end else if (last_access) begin
          running_q  <= 1'b0;
          flushing_q <= 1'b1;
          flush_q    <= '0;
        end else if (last_address) begin
          element_q     <= element_q + 3'd1;
          address_q     <= element_q == 3'd2 || element_q == 3'd3 ? 8'hFF : 8'h00;
          write_phase_q <= 1'b0;
        end else begin
          address_q     <= element_down ? address_q - 8'd1 : address_q + 8'd1;
          write_phase_q <= !element_read;
        end
      end else if (flushing_q) begin
        flush_q <= flush_q + 3'd1;
        if (flush_q == 3'(FLUSH_CYCLES - 1)) begin
          flushing_q <= 1'b0;
          done       <= 1'b1;
        end
      end
    end
  end

  assign bist_active     = running_q || flushing_q;
  assign bist_enable     = running_q ? mask_q : '0;
  assign bist_write      = running_q && write_phase_q;
  assign bist_address    = address_q;
  assign bist_write_data = {128{element_q == 3'd1 || element_q == 3'd3}};

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [MAX_LATENCY:1] check_valid_q;
  logic [MAX_LATENCY:1] check_value_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid_q <= '0;
      check_value_q <= '0;
    end else begin
      check_valid_q[1] <= running_q && !write_phase_q;
      check_value_q[1] <= element_value;
      for (int stage = 2; stage <= MAX_LATENCY; stage++) begin
        check_valid_q[stage] <= check_valid_q[stage - 1];
        check_value_q[stage] <= check_value_q[stage - 1];
      end
    end
  end

  logic bank_check;
  logic bank_value;
  logic symbol_check;
  logic symbol_value;

  assign bank_check   = check_valid_q[BANK_READ_LATENCY];
  assign bank_value   = check_value_q[BANK_READ_LATENCY];
  assign symbol_check = check_valid_q[SYMBOL_READ_LATENCY];
  assign symbol_value = check_value_q[SYMBOL_READ_LATENCY];

  // Byte compares first, then their OR
  logic [3:0][15:0] bank_partial_q;
  logic [15:0]      symbol_partial_q;
  logic [3:0]       bank_mismatch_q;
  logic [1:0]       symbol_mismatch_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_partial_q   <= '0;
      symbol_partial_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 0; lane < 16; lane++) begin
          bank_partial_q[bank][lane] <= bank_check && mask_q[bank]
                                        && bank_read_data[bank][8 * lane +: 8] != {8{bank_value}};
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        symbol_partial_q[lane]     <= symbol_check && mask_q[8]
                                      && symbol_read_data[8 * lane +: 8] != {8{symbol_value}};
        symbol_partial_q[lane + 8] <= symbol_check && mask_q[9]
                                      && symbol_read_data[64 + 8 * lane +: 8] != {8{symbol_value}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_mismatch_q   <= '0;
      symbol_mismatch_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_mismatch_q[bank] <= |bank_partial_q[bank];
      end
      symbol_mismatch_q[0] <= |symbol_partial_q[7:0];
      symbol_mismatch_q[1] <= |symbol_partial_q[15:8];
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  logic       any_mismatch;
  logic [3:0] lowest_mismatch;

  assign any_mismatch = |bank_mismatch_q || |symbol_mismatch_q;

  always_comb begin
    lowest_mismatch = '0;
    if (symbol_mismatch_q[1]) begin
      lowest_mismatch = 4'd9;
    end
    if (symbol_mismatch_q[0]) begin
      lowest_mismatch = 4'd8;
    end
    for (int bank = 3; bank >= 0; bank--) begin
      if (bank_mismatch_q[bank]) begin
        lowest_mismatch = 4'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_busy  <= 1'b0;
      test_done  <= 1'b0;
      test_fail  <= 1'b0;
      first_fail <= '0;
    end else begin
      if (start && !clear_only && !running_q && !flushing_q) begin
        test_busy  <= 1'b1;
        test_done  <= 1'b0;
        test_fail  <= 1'b0;
        first_fail <= '0;
      end
      if (test_busy && any_mismatch && !test_fail) begin
        test_fail  <= 1'b1;
        first_fail <= lowest_mismatch;
      end
      if (test_busy && done) begin
        test_busy <= 1'b0;
        test_done <= 1'b1;
      end
    end
  end

endmodule
