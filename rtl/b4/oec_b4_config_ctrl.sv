// ============================================================================
// oec_b4_config_ctrl.sv  Core configuration of the 4-bank part
// ============================================================================

module oec_b4_config_ctrl
  import oec_pkg::*;
#(
  parameter int DRAIN_SETTLE = 2
) (
  input  logic              clk,
  input  logic              reset_n,

  // image from the ring
  input  logic              image_valid,
  output logic              image_ready,
  input  logic              image_banks_valid,
  input  config_t           image_config,
  input  logic              image_mbist_start,
  input  logic              image_symbol_write,
  input  logic [7:0]        image_symbol_index,
  input  logic [127:0]      image_symbol_entry,

  // status toward the ring
  input  logic              status_taken,
  output logic              status_reply,
  output logic              status_image_request,
  output logic              status_change_active,
  output logic [2:0]        status_refusal,
  output logic [15:0]       status_change_count,

  // pipeline
  input  logic              action_pending,
  input  logic              report_pending,
  input  logic              pipeline_idle,
  input  logic [3:0][8:0]   occupancy,
  output config_t           config_applied,
  output logic              accept_enable,
  output logic [7:0]        occupancy_clear,

  // memory test engine
  output logic              bist_start,
  output logic              bist_clear_only,
  output logic [9:0]        bist_mask,
  input  logic              bist_done,

  // symbol table
  output logic              symbol_write,
  output logic [7:0]        symbol_index,
  output logic [127:0]      symbol_entry
);

  // ==========================================================================
  // Refusal check
  // ==========================================================================

  localparam logic [2:0] REFUSE_NONE       = 3'd0;
  localparam logic [2:0] REFUSE_BANKS      = 3'd1;
  localparam logic [2:0] REFUSE_TABLE      = 3'd3;
  localparam logic [2:0] REFUSE_NOT_FITTED = 3'd4;

  localparam logic [9:0] MASK_BANKS  = 10'b00_0000_1111;
  localparam logic [9:0] MASK_MBIST  = 10'b11_0000_1111;
  localparam logic [7:0] CLEAR_BANKS = 8'h0F;

  logic       table_used;
  logic       seed_change;
  logic [2:0] refusal;

  assign table_used  = |occupancy;
  assign seed_change = image_config.seed0 != config_applied.seed0
                       || image_config.seed1 != config_applied.seed1;

  // The bank count never changes, so only a seed change needs the table empty.
  always_comb begin
    if (!image_banks_valid) begin
      refusal = REFUSE_BANKS;
    end else if (image_config.bank8) begin
      refusal = REFUSE_NOT_FITTED;
    end else if (seed_change && table_used) begin
      refusal = REFUSE_TABLE;
    end else begin
      refusal = REFUSE_NONE;
    end
  end

  // ==========================================================================
  // Applied configuration
  // ==========================================================================

  // bank8 is a constant, so that the 8-bank paths of the shared units fold
  // away in synthesis.
  logic [31:0] seed0_q;
  logic [31:0] seed1_q;
  logic [15:0] session_q;
  logic [31:0] firm_q;
  logic [63:0] account_q;

  assign config_applied = '{bank8:   1'b0,
                            seed0:   seed0_q,
                            seed1:   seed1_q,
                            session: session_q,
                            firm:    firm_q,
                            account: account_q};

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    WAIT_IMAGE,
    INIT_CLEAR,
    IDLE,
    DRAIN,
    COMMANDS,
    MBIST,
    SYMBOL,
    FINISH
  } state_t;

  state_t     state_q;
  logic [1:0] settle_q;
  logic       refused_q;
  logic       reply_pending_q;
  logic       apply;

  assign image_ready          = state_q == WAIT_IMAGE || state_q == IDLE;
  assign status_image_request = state_q == WAIT_IMAGE;
  assign status_change_active = state_q != IDLE;
  assign status_reply         = reply_pending_q;
  assign symbol_index         = image_symbol_index;
  assign symbol_entry         = image_symbol_entry;

  // An image of 8 banks after a reset keeps its other fields. A change of 8
  // banks is refused at its first check and never reaches the drain.
  always_comb begin
    case (state_q)
      WAIT_IMAGE: apply = image_valid && image_banks_valid;
      DRAIN:      apply = settle_q == 2'(DRAIN_SETTLE) && !action_pending && !report_pending
                          && pipeline_idle && refusal == REFUSE_NONE;
      default:    apply = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed0_q   <= 32'h9E3779B9;
      seed1_q   <= 32'h7F4A7C15;
      session_q <= '0;
      firm_q    <= '0;
      account_q <= '0;
    end else if (apply) begin
      seed0_q   <= image_config.seed0;
      seed1_q   <= image_config.seed1;
      session_q <= image_config.session;
      firm_q    <= image_config.firm;
      account_q <= image_config.account;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q             <= WAIT_IMAGE;
      settle_q            <= '0;
      refused_q           <= 1'b0;
      reply_pending_q     <= 1'b0;
      accept_enable       <= 1'b0;
      occupancy_clear     <= '0;
      status_refusal      <= REFUSE_NONE;
      status_change_count <= '0;
      bist_start          <= 1'b0;
      bist_clear_only     <= 1'b0;
      bist_mask           <= '0;
      symbol_write        <= 1'b0;
    end else begin
      occupancy_clear <= '0;
      bist_start      <= 1'b0;
      symbol_write    <= 1'b0;

      if (status_taken) begin
        reply_pending_q <= 1'b0;
      end

      case (state_q)

        // reset initialisation
        WAIT_IMAGE: begin
          if (image_valid) begin
            refused_q       <= !image_banks_valid;
            status_refusal  <= !image_banks_valid ? REFUSE_BANKS
                               : image_config.bank8 ? REFUSE_NOT_FITTED : REFUSE_NONE;
            bist_start      <= 1'b1;
            bist_clear_only <= 1'b1;
            bist_mask       <= MASK_BANKS;
            state_q         <= INIT_CLEAR;
          end
        end

        INIT_CLEAR: begin
          if (bist_done) begin
            occupancy_clear <= CLEAR_BANKS;
            state_q         <= refused_q ? FINISH : COMMANDS;
          end
        end

        // change: check, drain, check again
        IDLE: begin
          if (image_valid) begin
            status_refusal <= refusal;
            if (refusal != REFUSE_NONE) begin
              state_q <= FINISH;
            end else begin
              accept_enable <= 1'b0;
              settle_q      <= '0;
              state_q       <= DRAIN;
            end
          end
        end

        // The stream ends can hold an operation taken just before
        // accept_enable fell that reaches their op register a cycle later,
        // so the drain condition is read only after DRAIN_SETTLE cycles.
        DRAIN: begin
          if (settle_q != 2'(DRAIN_SETTLE)) begin
            settle_q <= settle_q + 2'd1;
          end else if (!action_pending && !report_pending && pipeline_idle) begin
            status_refusal <= refusal;
            if (refusal != REFUSE_NONE) begin
              state_q <= FINISH;
            end else begin
              status_change_count <= status_change_count + 16'd1;
              state_q             <= COMMANDS;
            end
          end
        end

        // memory test, then the symbol write so that it survives the test
        COMMANDS: begin
          if (image_mbist_start) begin
            bist_start      <= 1'b1;
            bist_clear_only <= 1'b0;
            bist_mask       <= MASK_MBIST;
            state_q         <= MBIST;
          end else begin
            state_q <= SYMBOL;
          end
        end

        MBIST: begin
          if (bist_done) begin
            occupancy_clear <= CLEAR_BANKS;
            state_q         <= SYMBOL;
          end
        end

        SYMBOL: begin
          symbol_write <= image_symbol_write;
          state_q      <= FINISH;
        end

        FINISH: begin
          reply_pending_q <= 1'b1;
          accept_enable   <= 1'b1;
          state_q         <= IDLE;
        end

        default: state_q <= WAIT_IMAGE;

      endcase
    end
  end

endmodule
