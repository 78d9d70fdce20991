// ============================================================================
// oec_modify.sv  Record decision, update and result formatting
// ============================================================================

module oec_modify
  import oec_pkg::*;
#(
  parameter int DEPTH      = WINDOW_DEPTH,
  parameter int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // Merge register
  input  logic                   merge_valid,
  input  op_t                    merge_op,
  input  logic [ENTRY_BITS-1:0]  merge_entry,
  input  logic [127:0]           merge_word0,
  input  logic [127:0]           merge_word1,
  input  logic                   merge_tag_equal0,
  input  logic                   merge_tag_equal1,
  input  logic                   merge_same_id,

  // Symbol entry read for this operation
  input  logic [127:0]           symbol_entry,

  // Result toward the TX and completion builders
  output logic                   result_valid,
  output result_t                result,

  // Window update
  output logic                   update_valid,
  output logic [ENTRY_BITS-1:0]  update_entry,
  output logic                   update_keep,
  output logic [2:0]             update_bank,
  output logic [7:0]             update_word,
  output logic [127:0]           update_content,

  // Unused output credit of an action
  output logic                   message_credit_return,
  output logic                   completion_credit_return,

  // Occupancy events
  output logic                   occupancy_insert,
  output logic                   occupancy_release,
  output logic [2:0]             occupancy_bank
);

  op_t op;
  assign op = merge_op;

  // ==========================================================================
  // Bypass from the operation one ahead
  // ==========================================================================
  logic         bypass_valid;
  logic [2:0]   bypass_bank;
  logic [7:0]   bypass_word;
  logic [127:0] bypass_content;

  logic [2:0]   bank0;
  logic [2:0]   bank1;
  logic         bypass0;
  logic         bypass1;
  record_t      word0;
  record_t      word1;
  logic         tag_equal0;
  logic         tag_equal1;

  assign bank0 = {op.pair, 1'b0};
  assign bank1 = {op.pair, 1'b1};

  assign bypass0 = bypass_valid && (bypass_bank == bank0) && (bypass_word == op.idx0);
  assign bypass1 = bypass_valid && (bypass_bank == bank1) && (bypass_word == op.idx1);

  // A bypassed word that is not free carries the ID of the operation ahead,
  // whose compare with this ID was made at merge.
  assign word0      = bypass0 ? record_t'(bypass_content) : record_t'(merge_word0);
  assign word1      = bypass1 ? record_t'(bypass_content) : record_t'(merge_word1);
  assign tag_equal0 = bypass0 ? merge_same_id : merge_tag_equal0;
  assign tag_equal1 = bypass1 ? merge_same_id : merge_tag_equal1;

  // ==========================================================================
  // Lookup
  // ==========================================================================
  logic    free0;
  logic    free1;
  logic    found0;
  logic    found1;
  logic    found;
  record_t record;
  logic [2:0] record_bank;
  logic [7:0] record_word;

  assign free0  = (word0.status == ST_FREE);
  assign free1  = (word1.status == ST_FREE);
  assign found0 = tag_equal0 && !free0;
  assign found1 = tag_equal1 && !free1;
  assign found  = found0 || found1;

  assign record      = found0 ? word0 : word1;
  assign record_bank = found0 ? bank0 : bank1;
  assign record_word = found0 ? op.idx0 : op.idx1;

  // Fill arithmetic on both candidates, ahead of the found select
  logic [23:0] leaves_left0;
  logic [23:0] leaves_left1;
  logic        overfill0;
  logic        overfill1;
  logic        emptied0;
  logic        emptied1;
  logic [23:0] leaves_left;
  logic        overfill;
  logic        emptied;

  assign {overfill0, leaves_left0} = {1'b0, word0.leaves} - {1'b0, op.qty};
  assign {overfill1, leaves_left1} = {1'b0, word1.leaves} - {1'b0, op.qty};
  assign emptied0 = (word0.leaves == op.qty);
  assign emptied1 = (word1.leaves == op.qty);

  // A FILL of quantity 0 is malformed and rejected as an overfill, so that
  // the record, the window and the occupancy stay as they are
  logic qty_zero;

  assign qty_zero    = (op.qty == '0);
  assign leaves_left = found0 ? leaves_left0 : leaves_left1;
  assign overfill    = (found0 ? overfill0 : overfill1) || qty_zero;
  assign emptied     = found0 ? emptied0 : emptied1;

  // ==========================================================================
  // Decision
  // ==========================================================================
  logic [3:0] action_code;
  logic       is_new;
  logic       is_cancel;
  logic       is_replace;
  logic       known;
  logic       accepted;
  logic       insert;
  logic       insert_second;
  logic       release_record;
  logic       change;
  logic [3:0] outcome;
  record_t    updated;

  assign action_code = op.code[3:0];
  assign is_new      = !op.is_report && (action_code == OP_NEW);
  assign is_cancel   = !op.is_report && (action_code == OP_CANCEL);
  assign is_replace  = !op.is_report && (action_code == OP_REPLACE);

  always_comb begin
    known          = 1'b1;
    accepted       = 1'b0;
    insert         = 1'b0;
    insert_second  = 1'b0;
    release_record = 1'b0;
    change         = 1'b0;
    outcome        = RES_OK;
    updated        = record;

    if (!op.is_report) begin
      if (is_new) begin
        if (found) begin
          outcome = RES_DUPLICATE;
        end else if (free0 || free1) begin
          accepted      = 1'b1;
          insert        = 1'b1;
          insert_second = !free0;
        end else begin
          outcome = RES_TABLE_FULL;
        end
      end else if (is_cancel || is_replace) begin
        if (!found) begin
          outcome = RES_NOT_FOUND;
        end else if (is_cancel && (record.status == ST_LIVE)) begin
          accepted       = 1'b1;
          change         = 1'b1;
          updated.status = ST_CANCEL_SENT;
        end else if (is_replace && (record.status == ST_LIVE)) begin
          accepted       = 1'b1;
          change         = 1'b1;
          updated.status = ST_REPLACE_SENT;
        end else begin
          outcome = RES_BAD_STATE;
        end
      end else begin
        known   = 1'b0;
        outcome = RES_UNKNOWN_OP;
      end
    end else begin
      case (op.code)
        RPT_ACK_NEW: begin
          if (found && (record.status == ST_NEW_SENT)) begin
            change         = 1'b1;
            updated.status = ST_LIVE;
          end else if (found) begin
            outcome = RES_BAD_STATE;
          end
        end
        RPT_ACK_CANCEL: begin
          if (found) begin
            change         = 1'b1;
            release_record = 1'b1;
          end
        end
        RPT_ACK_REPLACE: begin
          if (found && (record.status == ST_REPLACE_SENT)) begin
            change         = 1'b1;
            updated.status = ST_LIVE;
            updated.price  = op.price;
            updated.leaves = op.qty;
          end else if (found) begin
            outcome = RES_BAD_STATE;
          end
        end
        RPT_FILL: begin
          if (found && !overfill) begin
            change         = 1'b1;
            release_record = emptied;
            updated.leaves = leaves_left;
            updated.cum    = record.cum + op.qty;
          end else if (found) begin
            outcome = RES_BAD_QTY;
          end
        end
        RPT_REJECT: begin
          if (found && (record.status == ST_NEW_SENT)) begin
            change         = 1'b1;
            release_record = 1'b1;
          end else if (found && ((record.status == ST_CANCEL_SENT) || (record.status == ST_REPLACE_SENT))) begin
            change         = 1'b1;
            updated.status = ST_LIVE;
          end else if (found) begin
            outcome = RES_BAD_STATE;
          end
        end
        default: begin
          known   = 1'b0;
          outcome = RES_UNKNOWN_OP;
        end
      endcase
      if (known && !found) begin
        outcome = RES_NOT_FOUND;
      end
    end

    if (release_record) begin
      updated.status = ST_FREE;
    end
  end

  // ==========================================================================
  // Zero quantity
  // ==========================================================================
  // A NEW or REPLACE of quantity 0 is rejected ahead of every other outcome.
  // The decision above stays as it was and only its effects are masked here,
  // so that the change is a small patch on the released layout. Bank, word
  // and content of an update that is not kept are never read.
  logic       zero_qty_reject;
  logic       taken;
  logic [3:0] result_code;
  logic [2:0] described_status;

  assign zero_qty_reject  = (is_new || is_replace) && qty_zero;
  assign taken            = accepted && !zero_qty_reject;
  assign result_code      = zero_qty_reject ? RES_BAD_QTY : outcome;
  assign described_status = zero_qty_reject ? record.status : updated.status;

  // ==========================================================================
  // New content
  // ==========================================================================
  record_t inserted;

  always_comb begin
    inserted        = '0;
    inserted.tag    = op.id;
    inserted.price  = op.price;
    inserted.leaves = op.qty;
    inserted.side   = op.side;
    inserted.sym    = op.sym;
    inserted.status = ST_NEW_SENT;
  end

  assign update_valid   = merge_valid;
  assign update_entry   = merge_entry;
  assign update_keep    = (insert || change) && !zero_qty_reject;
  assign update_bank    = insert ? {op.pair, insert_second} : record_bank;
  assign update_word    = insert ? (insert_second ? op.idx1 : op.idx0) : record_word;
  assign update_content = insert ? inserted : (release_record ? '0 : updated);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= update_valid && update_keep;
    end
  end

  always_ff @(posedge clk) begin
    bypass_bank    <= update_bank;
    bypass_word    <= update_word;
    bypass_content <= update_content;
  end

  // ==========================================================================
  // Credits and occupancy
  // ==========================================================================
  assign message_credit_return    = merge_valid && !op.is_report && !taken;
  assign completion_credit_return = merge_valid && !op.is_report && taken;

  assign occupancy_insert  = merge_valid && insert && !zero_qty_reject;
  assign occupancy_release = merge_valid && release_record;
  assign occupancy_bank    = update_bank;

  // ==========================================================================
  // Result
  // ==========================================================================
  logic         describe;
  logic [127:0] completion;

  // Record fields appear in a completion only where a known operation found
  // its record.
  assign describe = found && known;

  always_comb begin
    completion            = '0;
    completion[3:0]       = op.is_report ? KIND_REPORT : KIND_ACTION;
    completion[7:4]       = op.code[3:0];
    completion[11:8]      = result_code;
    completion[63:32]     = op.id;
    if (op.is_report && (op.code == RPT_REJECT)) begin
      completion[31:24]   = op.reason;
    end
    if (describe) begin
      completion[14:12]   = described_status;
      completion[15]      = updated.side;
      completion[23:16]   = updated.sym;
      completion[87:64]   = updated.leaves;
      completion[111:88]  = updated.cum;
      completion[114:112] = record_bank;
      completion[122:115] = record_word;
    end
  end

  assign result_valid = merge_valid;

  always_comb begin
    result                 = '0;
    result.send_message    = taken;
    result.send_completion = !taken;
    result.message_type    = is_new ? MSG_NEW : (is_cancel ? MSG_CANCEL : MSG_REPLACE);
    result.id              = op.id;
    result.price           = op.price;
    result.qty             = op.qty;
    result.side            = is_new ? op.side : record.side;
    result.sym             = is_new ? op.sym : record.sym;
    result.sym_entry       = symbol_entry;
    result.record_price    = record.price;
    result.record_leaves   = record.leaves;
    result.completion      = completion;
  end

endmodule
