// ============================================================================
// oec_issue.sv  Issue arbitration, credits and bank requests
// ============================================================================

module oec_issue
  import oec_pkg::*;
#(
  parameter int DEPTH        = WINDOW_DEPTH,
  parameter int ENTRY_BITS   = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // Operations from the stream ends
  input  logic                   action_valid,
  input  op_t                    action_op,
  output logic                   action_take,
  input  logic                   report_valid,
  input  op_t                    report_op,
  output logic                   report_take,

  // Window entry
  input  logic                   entry_available,
  input  logic [ENTRY_BITS-1:0]  free_entry,
  output logic                   allocate,

  // Output credits
  input  logic                   message_sent,
  input  logic                   completion_sent,
  input  logic                   message_credit_return,
  input  logic                   completion_credit_return,

  // Clear and BIST access
  input  logic                   bist_active,
  input  logic [7:0]             bist_enable,
  input  logic                   bist_write,
  input  logic [7:0]             bist_address,
  input  logic [127:0]           bist_write_data,

  // Write-back buses from the window
  output logic [7:0]             read_busy,
  input  logic                   even_write_valid,
  input  logic [2:0]             even_write_bank,
  input  logic [7:0]             even_write_word,
  input  logic [127:0]           even_write_data,
  input  logic                   odd_write_valid,
  input  logic [2:0]             odd_write_bank,
  input  logic [7:0]             odd_write_word,
  input  logic [127:0]           odd_write_data,

  // Lane requests, registered in the lanes
  output logic [7:0]             bank_enable,
  output logic [7:0]             bank_write,
  output logic [7:0][7:0]        bank_address,
  output logic [127:0]           write_data_even,
  output logic [127:0]           write_data_odd,

  // Issue register
  output logic                   issue_valid,
  output op_t                    issue_op,
  output logic [ENTRY_BITS-1:0]  issue_entry
);

  // ==========================================================================
  // Credits
  // ==========================================================================
  localparam int MESSAGE_BITS    = $clog2(TX_MESSAGES + 1);
  localparam int COMPLETION_BITS = $clog2(CPL_ENTRIES + 1);

  logic [MESSAGE_BITS-1:0]    message_credits;
  logic [COMPLETION_BITS-1:0] completion_credits;
  logic                       action_credit;
  logic                       report_credit;

  assign action_credit = (message_credits != '0) && (completion_credits != '0);
  assign report_credit = (completion_credits != '0);

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  logic action_eligible;
  logic report_eligible;
  logic last_was_report;
  logic fire;
  op_t  chosen_op;

  assign action_eligible = action_valid && action_credit && entry_available && !bist_active;
  assign report_eligible = report_valid && report_credit && entry_available && !bist_active;

  // When both wait, the stream that did not issue last goes first.
  assign action_take = action_eligible && (!report_eligible || last_was_report);
  assign report_take = report_eligible && (!action_eligible || !last_was_report);

  assign fire      = action_take || report_take;
  assign allocate  = fire;
  assign chosen_op = report_take ? report_op : action_op;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_was_report <= 1'b0;
    end else if (fire) begin
      last_was_report <= report_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      message_credits    <= MESSAGE_BITS'(TX_MESSAGES);
      completion_credits <= COMPLETION_BITS'(CPL_ENTRIES);
    end else begin
      message_credits    <= message_credits
                            - MESSAGE_BITS'(action_take)
                            + MESSAGE_BITS'(message_sent)
                            + MESSAGE_BITS'(message_credit_return);
      completion_credits <= completion_credits
                            - COMPLETION_BITS'(fire)
                            + COMPLETION_BITS'(completion_sent)
                            + COMPLETION_BITS'(completion_credit_return);
    end
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================
  logic [7:0] pair_banks;
  logic [7:0] even_hit;
  logic [7:0] odd_hit;

  assign pair_banks = 8'b0000_0011 << {chosen_op.pair, 1'b0};
  assign read_busy  = bist_active ? 8'hFF : (fire ? pair_banks : 8'h00);

  // The window only offers a write to a bank that is not read this cycle.
  always_comb begin
    even_hit = '0;
    odd_hit  = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      even_hit[bank] = even_write_valid && (even_write_bank == 3'(bank));
      odd_hit[bank]  = odd_write_valid && (odd_write_bank == 3'(bank));
    end
  end

  // Unfitted banks stay idle
  always_comb begin
    bank_enable  = '0;
    bank_write   = '0;
    bank_address = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bist_active) begin
        bank_enable[bank]  = bist_enable[bank];
        bank_write[bank]   = bist_write;
        bank_address[bank] = bist_address;
      end else if (read_busy[bank]) begin
        bank_enable[bank]  = 1'b1;
        bank_write[bank]   = 1'b0;
        bank_address[bank] = (bank % 2 == 0) ? chosen_op.idx0 : chosen_op.idx1;
      end else begin
        bank_enable[bank]  = even_hit[bank] || odd_hit[bank];
        bank_write[bank]   = even_hit[bank] || odd_hit[bank];
        bank_address[bank] = (bank % 2 == 0) ? even_write_word : odd_write_word;
      end
    end
  end

  assign write_data_even = bist_active ? bist_write_data : even_write_data;
  assign write_data_odd  = bist_active ? bist_write_data : odd_write_data;

  // ==========================================================================
  // Issue register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    issue_op    <= chosen_op;
    issue_entry <= free_entry;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  credit_bounds : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (message_credits <= MESSAGE_BITS'(TX_MESSAGES)) && (completion_credits <= COMPLETION_BITS'(CPL_ENTRIES)));

  write_after_read : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ((even_hit | odd_hit) & read_busy) == 8'h00);

endmodule
