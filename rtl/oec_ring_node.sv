// ============================================================================
// oec_ring_node.sv  Configuration ring node and register file
// ============================================================================

module oec_ring_node
  import oec_pkg::*;
#(
  parameter logic [31:0] BLOCK_ID = 32'h4F454303
) (
  input  logic              ring_clk,
  input  logic              reset_n,

  // ring
  input  logic              ring_in_valid,
  input  logic [7:0]        ring_in_data,
  output logic              ring_out_valid,
  output logic [7:0]        ring_out_data,

  // image toward the core
  output logic              image_send,
  input  logic              image_idle,
  input  logic              core_restart,
  output logic              image_banks_valid,
  output config_t           image_config,
  output logic              image_mbist_start,
  output logic              image_symbol_write,
  output logic [7:0]        image_symbol_index,
  output logic [127:0]      image_symbol_entry,

  // status from the core
  input  logic              status_valid,
  input  config_t           status_applied,
  input  logic [1:0]        status_seq_state,
  input  logic              status_change_active,
  input  logic [2:0]        status_refusal,
  input  logic [15:0]       status_change_count,
  input  logic              status_mbist_busy,
  input  logic              status_mbist_done,
  input  logic              status_mbist_fail,
  input  logic [3:0]        status_first_fail,
  input  logic [15:0]       status_rx_drops,
  input  logic [7:0][8:0]   status_occupancy,
  input  logic              status_reply,
  input  logic              status_image_request
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_BANKS      = 8'h04;
  localparam logic [7:0] ADDR_SEED0      = 8'h08;
  localparam logic [7:0] ADDR_SEED1      = 8'h0C;
  localparam logic [7:0] ADDR_SESSION    = 8'h10;
  localparam logic [7:0] ADDR_FIRM       = 8'h14;
  localparam logic [7:0] ADDR_ACCOUNT_LO = 8'h18;
  localparam logic [7:0] ADDR_ACCOUNT_HI = 8'h1C;
  localparam logic [7:0] ADDR_CFG_STATUS = 8'h20;
  localparam logic [7:0] ADDR_MBIST      = 8'h24;
  localparam logic [7:0] ADDR_SYM_INDEX  = 8'h28;
  localparam logic [7:0] ADDR_SYM_DATA0  = 8'h2C;
  localparam logic [7:0] ADDR_SYM_DATA1  = 8'h30;
  localparam logic [7:0] ADDR_SYM_DATA2  = 8'h34;
  localparam logic [7:0] ADDR_SYM_DATA3  = 8'h38;
  localparam logic [7:0] ADDR_SYM_WRITE  = 8'h3C;
  localparam logic [7:0] ADDR_RX_DROPS   = 8'h40;
  localparam logic [7:0] ADDR_OCC0       = 8'h44;
  localparam logic [7:0] ADDR_OCC7       = 8'h60;

  localparam logic [31:0] SEED0_DEFAULT  = 32'h9E3779B9;
  localparam logic [31:0] SEED1_DEFAULT  = 32'h7F4A7C15;

  localparam logic [7:0] CMD_WRITE       = 8'h01;
  localparam logic [7:0] CMD_READ        = 8'h02;

  // dirty bit per configuration register
  localparam int DIRTY_BANKS      = 0;
  localparam int DIRTY_SEED0      = 1;
  localparam int DIRTY_SEED1      = 2;
  localparam int DIRTY_SESSION    = 3;
  localparam int DIRTY_FIRM       = 4;
  localparam int DIRTY_ACCOUNT_LO = 5;
  localparam int DIRTY_ACCOUNT_HI = 6;

  function automatic logic readable(input logic [7:0] address);
    logic occupancy_address;
    occupancy_address = address >= ADDR_OCC0 && address <= ADDR_OCC7 && address[1:0] == 2'b00;
    return address <= ADDR_RX_DROPS && address[1:0] == 2'b00 || occupancy_address;
  endfunction

  function automatic logic writable(input logic [7:0] address);
    return address >= ADDR_BANKS && address <= ADDR_SYM_WRITE && address[1:0] == 2'b00
           && address != ADDR_CFG_STATUS;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [3:0]   banks_q;
  logic [31:0]  seed0_q;
  logic [31:0]  seed1_q;
  logic [15:0]  session_q;
  logic [31:0]  firm_q;
  logic [31:0]  account_lo_q;
  logic [31:0]  account_hi_q;
  logic [7:0]   symbol_index_q;
  logic [127:0] symbol_data_q;

  logic [6:0]   dirty_q;
  logic         change_pending_q;
  logic         mbist_pending_q;
  logic         symbol_write_pending_q;
  logic         awaiting_reply_q;
  logic         mbist_in_flight_q;
  logic         symbol_write_in_flight_q;

  logic         write_commit;
  logic [7:0]   commit_address;
  logic [31:0]  commit_data;
  logic         load_applied;
  logic         mbist_running;

  assign image_send = change_pending_q && image_idle && !awaiting_reply_q;

  // Applied values are taken into every register that holds no unsent write,
  // except while a change is on its way to the core and while the core is
  // still waiting for its first image after a reset.
  assign load_applied = status_valid && !status_image_request && (!awaiting_reply_q || status_reply);

  assign mbist_running = mbist_pending_q || mbist_in_flight_q;

  // configuration registers
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      banks_q      <= 4'd4;
      seed0_q      <= SEED0_DEFAULT;
      seed1_q      <= SEED1_DEFAULT;
      session_q    <= '0;
      firm_q       <= '0;
      account_lo_q <= '0;
      account_hi_q <= '0;
    end else begin
      if (load_applied) begin
        if (!dirty_q[DIRTY_BANKS])      banks_q      <= status_applied.bank8 ? 4'd8 : 4'd4;
        if (!dirty_q[DIRTY_SEED0])      seed0_q      <= status_applied.seed0;
        if (!dirty_q[DIRTY_SEED1])      seed1_q      <= status_applied.seed1;
        if (!dirty_q[DIRTY_SESSION])    session_q    <= status_applied.session;
        if (!dirty_q[DIRTY_FIRM])       firm_q       <= status_applied.firm;
        if (!dirty_q[DIRTY_ACCOUNT_LO]) account_lo_q <= status_applied.account[31:0];
        if (!dirty_q[DIRTY_ACCOUNT_HI]) account_hi_q <= status_applied.account[63:32];
      end
      if (write_commit) begin
        case (commit_address)
          ADDR_BANKS:      banks_q      <= commit_data[3:0];
          ADDR_SEED0:      seed0_q      <= commit_data;
          ADDR_SEED1:      seed1_q      <= commit_data;
          ADDR_SESSION:    session_q    <= commit_data[15:0];
          ADDR_FIRM:       firm_q       <= commit_data;
          ADDR_ACCOUNT_LO: account_lo_q <= commit_data;
          ADDR_ACCOUNT_HI: account_hi_q <= commit_data;
          default: ;
        endcase
      end
    end
  end

  // symbol staging registers
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      symbol_index_q <= '0;
      symbol_data_q  <= '0;
    end else if (write_commit) begin
      case (commit_address)
        ADDR_SYM_INDEX: symbol_index_q        <= commit_data[7:0];
        ADDR_SYM_DATA0: symbol_data_q[31:0]   <= commit_data;
        ADDR_SYM_DATA1: symbol_data_q[63:32]  <= commit_data;
        ADDR_SYM_DATA2: symbol_data_q[95:64]  <= commit_data;
        ADDR_SYM_DATA3: symbol_data_q[127:96] <= commit_data;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Change tracking
  // ==========================================================================

  logic [6:0] dirty_set;
  logic       change_write;

  always_comb begin
    dirty_set = '0;
    if (write_commit) begin
      case (commit_address)
        ADDR_BANKS:      dirty_set[DIRTY_BANKS]      = 1'b1;
        ADDR_SEED0:      dirty_set[DIRTY_SEED0]      = 1'b1;
        ADDR_SEED1:      dirty_set[DIRTY_SEED1]      = 1'b1;
        ADDR_SESSION:    dirty_set[DIRTY_SESSION]    = 1'b1;
        ADDR_FIRM:       dirty_set[DIRTY_FIRM]       = 1'b1;
        ADDR_ACCOUNT_LO: dirty_set[DIRTY_ACCOUNT_LO] = 1'b1;
        ADDR_ACCOUNT_HI: dirty_set[DIRTY_ACCOUNT_HI] = 1'b1;
        default: ;
      endcase
    end
  end

  assign change_write = |dirty_set
                        || write_commit && (commit_address == ADDR_MBIST || commit_address == ADDR_SYM_WRITE);

  // A write that lands in the cycle of the snapshot is not in it, so the
  // snapshot clears first and the write sets its flags again.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      dirty_q                  <= '0;
      change_pending_q         <= 1'b0;
      mbist_pending_q          <= 1'b0;
      symbol_write_pending_q   <= 1'b0;
      awaiting_reply_q         <= 1'b0;
      mbist_in_flight_q        <= 1'b0;
      symbol_write_in_flight_q <= 1'b0;
    end else begin

      // snapshot sent
      if (image_send) begin
        change_pending_q         <= 1'b0;
        mbist_pending_q          <= 1'b0;
        symbol_write_pending_q   <= 1'b0;
        awaiting_reply_q         <= 1'b1;
        mbist_in_flight_q        <= mbist_pending_q;
        symbol_write_in_flight_q <= symbol_write_pending_q;
      end

      // reply from the core
      if (status_valid && status_reply) begin
        awaiting_reply_q         <= 1'b0;
        mbist_in_flight_q        <= 1'b0;
        symbol_write_in_flight_q <= 1'b0;
      end

      // core asks for the whole image
      if (status_valid && status_image_request && !awaiting_reply_q) begin
        change_pending_q <= 1'b1;
      end

      // A core reset drops the change in flight. Its commands are marked
      // again and the registers still hold the requested values, so the
      // image after the reset carries the whole change once more.
      if (core_restart) begin
        awaiting_reply_q         <= 1'b0;
        mbist_in_flight_q        <= 1'b0;
        symbol_write_in_flight_q <= 1'b0;
        mbist_pending_q          <= mbist_pending_q || mbist_in_flight_q;
        symbol_write_pending_q   <= symbol_write_pending_q || symbol_write_in_flight_q;
      end

      // register write
      dirty_q <= (image_send ? 7'd0 : dirty_q) | dirty_set;
      if (change_write) begin
        change_pending_q <= 1'b1;
      end
      if (write_commit && commit_address == ADDR_MBIST && commit_data[0]) begin
        mbist_pending_q <= 1'b1;
      end
      if (write_commit && commit_address == ADDR_SYM_WRITE) begin
        symbol_write_pending_q <= 1'b1;
      end
    end
  end

  // image
  assign image_banks_valid          = banks_q == 4'd4 || banks_q == 4'd8;
  assign image_config.bank8         = banks_q == 4'd8;
  assign image_config.seed0         = seed0_q;
  assign image_config.seed1         = seed1_q;
  assign image_config.session       = session_q;
  assign image_config.firm          = firm_q;
  assign image_config.account       = {account_hi_q, account_lo_q};
  assign image_mbist_start          = mbist_pending_q;
  assign image_symbol_write         = symbol_write_pending_q;
  assign image_symbol_index         = symbol_index_q;
  assign image_symbol_entry         = symbol_data_q;

  // ==========================================================================
  // Read values
  // ==========================================================================

  logic [31:0] cfg_status_value;
  logic [31:0] mbist_value;
  logic [31:0] read_value;
  logic        change_in_progress;

  assign change_in_progress = status_change_active || change_pending_q || awaiting_reply_q;

  assign cfg_status_value = {status_change_count,
                             5'd0,
                             status_refusal,
                             change_in_progress,
                             1'b0,
                             status_seq_state,
                             status_applied.bank8 ? 4'd8 : 4'd4};

  assign mbist_value = {12'd0,
                        status_first_fail,
                        5'd0,
                        status_mbist_fail && !mbist_running,
                        status_mbist_done && !mbist_running,
                        status_mbist_busy || mbist_running,
                        8'd0};

  always_comb begin
    read_value = '0;
    case (ring_in_data)
      ADDR_ID:         read_value = BLOCK_ID;
      ADDR_BANKS:      read_value = {28'd0, banks_q};
      ADDR_SEED0:      read_value = seed0_q;
      ADDR_SEED1:      read_value = seed1_q;
      ADDR_SESSION:    read_value = {16'd0, session_q};
      ADDR_FIRM:       read_value = firm_q;
      ADDR_ACCOUNT_LO: read_value = account_lo_q;
      ADDR_ACCOUNT_HI: read_value = account_hi_q;
      ADDR_CFG_STATUS: read_value = cfg_status_value;
      ADDR_MBIST:      read_value = mbist_value;
      ADDR_SYM_INDEX:  read_value = {24'd0, symbol_index_q};
      ADDR_SYM_DATA0:  read_value = symbol_data_q[31:0];
      ADDR_SYM_DATA1:  read_value = symbol_data_q[63:32];
      ADDR_SYM_DATA2:  read_value = symbol_data_q[95:64];
      ADDR_SYM_DATA3:  read_value = symbol_data_q[127:96];
      ADDR_RX_DROPS:   read_value = {16'd0, status_rx_drops};
      default: begin
        for (int bank = 0; bank < 8; bank++) begin
          if (ring_in_data == ADDR_OCC0 + 8'(4 * bank)) begin
            read_value = {23'd0, status_occupancy[bank]};
          end
        end
      end
    endcase
  end

  // ==========================================================================
  // Frame parser
  // ==========================================================================

  logic        synced_q;
  logic [3:0]  position_q;
  logic        hop_zero_q;
  logic        execute_q;
  logic        is_write_q;
  logic        address_bad_q;
  logic [7:0]  address_q;
  logic [31:0] read_value_q;
  logic [31:0] write_data_q;
  logic        command_out_q;
  logic        is_write_command;
  logic        out_valid_q;
  logic [7:0]  out_data_q;
  logic [7:0]  forward_data;

  assign is_write_command = ring_in_data == CMD_WRITE;

  always_comb begin
    forward_data = ring_in_data;
    case (position_q)
      4'd0:    forward_data = ring_in_data == 8'd0 ? 8'd0 : ring_in_data - 8'd1;
      4'd1:    forward_data = ring_in_data | {hop_zero_q && (is_write_command || ring_in_data == CMD_READ), 7'd0};
      4'd3:    forward_data = execute_q && !is_write_q ? read_value_q[7:0]   : ring_in_data;
      4'd4:    forward_data = execute_q && !is_write_q ? read_value_q[15:8]  : ring_in_data;
      4'd5:    forward_data = execute_q && !is_write_q ? read_value_q[23:16] : ring_in_data;
      4'd6:    forward_data = execute_q && !is_write_q ? read_value_q[31:24] : ring_in_data;
      default: forward_data = ring_in_data;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      synced_q      <= 1'b0;
      position_q    <= '0;
      hop_zero_q    <= 1'b0;
      execute_q     <= 1'b0;
      is_write_q    <= 1'b0;
      address_bad_q <= 1'b0;
      address_q     <= '0;
      read_value_q  <= '0;
      write_data_q  <= '0;
      command_out_q <= 1'b0;
      out_valid_q   <= 1'b0;
      out_data_q    <= '0;
    end else begin
      out_valid_q   <= synced_q && ring_in_valid;
      out_data_q    <= forward_data;
      command_out_q <= 1'b0;

      if (!ring_in_valid) begin
        synced_q   <= 1'b1;
        position_q <= '0;
        execute_q  <= 1'b0;
      end else if (synced_q) begin
        if (position_q != 4'd8) begin
          position_q <= position_q + 4'd1;
        end
        case (position_q)
          4'd0: hop_zero_q <= ring_in_data == 8'd0;
          4'd1: begin
            execute_q     <= hop_zero_q && (is_write_command || ring_in_data == CMD_READ);
            command_out_q <= hop_zero_q && (is_write_command || ring_in_data == CMD_READ);
            is_write_q    <= is_write_command;
          end
          4'd2: begin
            address_q     <= ring_in_data;
            read_value_q  <= read_value;
            address_bad_q <= is_write_q ? !writable(ring_in_data) : !readable(ring_in_data);
          end
          4'd3: write_data_q[7:0]   <= ring_in_data;
          4'd4: write_data_q[15:8]  <= ring_in_data;
          4'd5: write_data_q[23:16] <= ring_in_data;
          4'd6: write_data_q[31:24] <= ring_in_data;
          default: ;
        endcase
      end
    end
  end

  // A write takes effect at the idle cycle after exactly seven symbols.
  assign write_commit   = synced_q && !ring_in_valid && position_q == 4'd7
                          && execute_q && is_write_q && !address_bad_q;
  assign commit_address = address_q;
  assign commit_data    = write_data_q;

  // Bit 6 of a response's command symbol depends on the address, which
  // arrives while the command symbol is on ring_out. It is therefore added
  // from ring_in_data in that cycle, a path of one decode between the ports
  // that keeps the forwarding latency at one ring_clk.
  logic address_flag;

  assign address_flag   = command_out_q && ring_in_valid
                          && (is_write_q ? !writable(ring_in_data) : !readable(ring_in_data));
  assign ring_out_valid = out_valid_q && reset_n;
  assign ring_out_data  = out_data_q | {1'b0, address_flag, 6'd0};

endmodule
