// ============================================================================
// oec_pkg.sv  Shared types and hash of the 4-bank codec
// ============================================================================

package oec_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WINDOW_DEPTH  = 12;
  localparam int BANKS         = 4;
  localparam int WORDS         = 256;
  localparam int TX_MESSAGES   = 3;
  localparam int CPL_ENTRIES   = 4;
  localparam int MACROS        = 6;

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_NEW       = 4'd1;
  localparam logic [3:0] OP_CANCEL    = 4'd2;
  localparam logic [3:0] OP_REPLACE   = 4'd3;

  localparam logic [7:0] RPT_ACK_NEW     = 8'h11;
  localparam logic [7:0] RPT_ACK_CANCEL  = 8'h12;
  localparam logic [7:0] RPT_ACK_REPLACE = 8'h13;
  localparam logic [7:0] RPT_FILL        = 8'h14;
  localparam logic [7:0] RPT_REJECT      = 8'h15;

  localparam logic [2:0] ST_FREE         = 3'd0;
  localparam logic [2:0] ST_NEW_SENT     = 3'd1;
  localparam logic [2:0] ST_LIVE         = 3'd2;
  localparam logic [2:0] ST_CANCEL_SENT  = 3'd3;
  localparam logic [2:0] ST_REPLACE_SENT = 3'd4;

  localparam logic [3:0] RES_OK          = 4'd0;
  localparam logic [3:0] RES_UNKNOWN_OP  = 4'd1;
  localparam logic [3:0] RES_DUPLICATE   = 4'd2;
  localparam logic [3:0] RES_TABLE_FULL  = 4'd3;
  localparam logic [3:0] RES_NOT_FOUND   = 4'd4;
  localparam logic [3:0] RES_BAD_STATE   = 4'd5;
  localparam logic [3:0] RES_BAD_QTY     = 4'd6;

  localparam logic [3:0] KIND_ACTION     = 4'd1;
  localparam logic [3:0] KIND_REPORT     = 4'd2;

  localparam logic [7:0] MSG_NEW         = 8'h01;
  localparam logic [7:0] MSG_CANCEL      = 8'h02;
  localparam logic [7:0] MSG_REPLACE     = 8'h03;

  // --------------------------------------------------------------------------
  // Record word
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]  spare;
    logic [2:0]  status;
    logic [7:0]  sym;
    logic        side;
    logic [23:0] cum;
    logic [23:0] leaves;
    logic [31:0] price;
    logic [31:0] tag;
  } record_t;

  // --------------------------------------------------------------------------
  // Operation entering issue
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        is_report;
    logic [7:0]  code;        // action op in [3:0], or report type
    logic [31:0] id;
    logic [31:0] price;
    logic [23:0] qty;
    logic        side;
    logic [7:0]  sym;
    logic [7:0]  reason;
    logic [1:0]  pair;
    logic [7:0]  idx0;
    logic [7:0]  idx1;
  } op_t;

  // --------------------------------------------------------------------------
  // Applied configuration in the core
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        bank8;
    logic [31:0] seed0;
    logic [31:0] seed1;
    logic [15:0] session;
    logic [31:0] firm;
    logic [63:0] account;
  } config_t;

  // --------------------------------------------------------------------------
  // Result of modify, toward the TX and completion builders
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic         send_message;
    logic         send_completion;
    logic [7:0]   message_type;
    logic [31:0]  id;
    logic [31:0]  price;
    logic [23:0]  qty;
    logic         side;
    logic [7:0]   sym;
    logic [127:0] sym_entry;
    logic [31:0]  record_price;
    logic [23:0]  record_leaves;
    logic [127:0] completion;
  } result_t;

  // --------------------------------------------------------------------------
  // Location hash
  // --------------------------------------------------------------------------
  function automatic logic [31:0] rotl(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  // The adders make the two candidates of an ID independent. A hash of
  // exclusive ors and rotations alone fixed candidate 1 by candidate 0 and
  // reached only two of the four bank pairs.
  function automatic logic [31:0] mix(input logic [31:0] key, input logic [31:0] seed);
    logic [31:0] x;
    logic [31:0] y;
    x = key ^ seed;
    y = x + rotl(x, 11);
    return y ^ rotl(y, 7) ^ rotl(y, 19);
  endfunction

  function automatic logic [7:0] fold8(input logic [31:0] value);
    logic [7:0] low;
    logic [7:0] high;
    low  = value[7:0] + value[15:8];
    high = value[23:16] + value[31:24];
    return low ^ high;
  endfunction

  function automatic logic [1:0] fold2(input logic [31:0] value);
    logic [1:0] result;
    result = 2'b00;
    for (int k = 0; k < 16; k++) begin
      result = result ^ value[2*k +: 2];
    end
    return result;
  endfunction

endpackage
