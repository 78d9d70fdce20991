// ============================================================================
// oec_b4_read_mux.sv  Candidate read multiplexers of banks 0 to 3
// ============================================================================

module oec_b4_read_mux
  import oec_pkg::*;
#(
  parameter int DEPTH      = WINDOW_DEPTH,
  parameter int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // Macro outputs
  input  logic [3:0][127:0]      lane_read_data,
  output logic [3:0][127:0]      bank_read_data,

  // Issue register
  input  logic                   issue_valid,
  input  op_t                    issue_op,
  input  logic [ENTRY_BITS-1:0]  issue_entry,

  // Read data register
  output logic                   read_valid,
  output op_t                    read_op,
  output logic [ENTRY_BITS-1:0]  read_entry,
  output logic [127:0]           read_word0,
  output logic [127:0]           read_word1,

  // Symbol entry for the message, read one stage ahead of modify
  output logic                   symbol_read_enable,
  output logic [7:0]             symbol_read_index
);

  assign bank_read_data = lane_read_data;

  // ==========================================================================
  // Read stage register
  // ==========================================================================
  logic                  macro_valid;
  op_t                   macro_op;
  logic [ENTRY_BITS-1:0] macro_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_op    <= issue_op;
    macro_entry <= issue_entry;
  end

  // ==========================================================================
  // Candidate multiplexers
  // ==========================================================================
  // Pairs 2 and 3, which the hash never gives with 4 banks, read zeros.
  logic [1:0]   pair_select;
  logic [127:0] word0;
  logic [127:0] word1;

  assign pair_select = {macro_op.pair == 2'd1, macro_op.pair == 2'd0};

  // One-hot AND-OR select
  always_comb begin
    word0 = '0;
    word1 = '0;
    for (int pair = 0; pair < 2; pair++) begin
      word0 = word0 | ({128{pair_select[pair]}} & lane_read_data[2 * pair]);
      word1 = word1 | ({128{pair_select[pair]}} & lane_read_data[2 * pair + 1]);
    end
  end

  // ==========================================================================
  // Read data register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_op    <= macro_op;
    read_entry <= macro_entry;
    read_word0 <= word0;
    read_word1 <= word1;
  end

  assign symbol_read_enable = read_valid && !read_op.is_report;
  assign symbol_read_index  = read_op.sym;

endmodule
