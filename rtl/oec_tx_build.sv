// ============================================================================
// oec_tx_build.sv  Exchange message builder and TX FIFO
// ============================================================================

module oec_tx_build
  import oec_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t      config_applied,
  input  logic         result_valid,
  input  result_t      result,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         tx_tuser,
  output logic         message_sent
);

  // --------------------------------------------------------------------------
  // Message formats
  // --------------------------------------------------------------------------
  logic                push;
  logic                is_cancel;
  logic                is_replace;
  logic [7:0]          length;
  logic [31:0]         sequence_number;
  logic [127:0]        header_beat;
  logic [127:0]        new_beat1;
  logic [127:0]        new_beat2;
  logic [127:0]        cancel_beat1;
  logic [127:0]        replace_beat1;
  logic [127:0]        replace_beat2;
  logic [2:0]          built_last;
  logic [2:0]          built_half;
  logic [2:0][127:0]   built_beat;

  assign push       = result_valid & result.send_message;
  assign is_cancel  = (result.message_type == MSG_CANCEL);
  assign is_replace = (result.message_type == MSG_REPLACE);
  assign length     = is_cancel ? 8'd32 : (is_replace ? 8'd40 : 8'd48);

  assign header_beat   = {config_applied.firm, result.id, sequence_number,
                          config_applied.session, result.message_type, length};
  assign new_beat1     = {result.sym_entry[63:0], 7'd0, result.side, result.qty, result.price};
  assign new_beat2     = {config_applied.account, result.sym_entry[127:64]};
  assign cancel_beat1  = {24'd0, result.sym, 7'd0, result.side, result.record_leaves, config_applied.account};
  assign replace_beat1 = {config_applied.account, 7'd0, result.side, result.qty, result.price};
  assign replace_beat2 = {64'd0, result.sym, result.record_leaves, result.record_price};

  // Flags are kept per beat. A CANCEL leaves its third beat unused.
  assign built_last    = is_cancel ? 3'b010 : 3'b100;
  assign built_half    = is_replace ? 3'b100 : 3'b000;
  assign built_beat[0] = header_beat;
  assign built_beat[1] = is_cancel ? cancel_beat1 : (is_replace ? replace_beat1 : new_beat1);
  assign built_beat[2] = is_replace ? replace_beat2 : new_beat2;

  // Sequence number
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequence_number <= 32'd1;
    end else if (push) begin
      sequence_number <= sequence_number + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Message store
  // --------------------------------------------------------------------------
  // Three entries written at a pointer and never shifted. The head entry
  // stays in place until its last beat leaves the port.
  logic [1:0]               write_entry;
  logic [1:0]               read_entry;
  logic [2:0][2:0]          store_last;
  logic [2:0][2:0]          store_half;
  logic [2:0][2:0][127:0]   store_beat;

  function automatic logic [1:0] entry_after(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (push && write_entry == 2'(entry)) begin
        store_last[entry] <= built_last;
        store_half[entry] <= built_half;
        store_beat[entry] <= built_beat;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat register on the port
  // --------------------------------------------------------------------------
  logic                     port_valid;
  logic                     port_first;
  logic                     port_last;
  logic                     port_half;
  logic [127:0]             port_data;
  logic [1:0]               follow_entry;
  logic [1:0]               follow_beat;
  logic                     handshake;
  logic                     pop;
  logic                     stored_behind;
  logic                     from_store;
  logic                     port_enable;
  logic                     port_load;
  logic                     stored_last;
  logic                     stored_half;
  logic [127:0]             stored_data;
  logic [1:0]               loaded_entry;
  logic [1:0]               loaded_beat;
  logic                     loaded_last;

  assign handshake    = port_valid & tx_tready;
  assign pop          = handshake & port_last;
  assign message_sent = pop;

  // The next beat is chosen from registers alone, so that tx_tready only
  // enables the beat register and the read pointer. A push goes straight to
  // the port when the port is empty, or when its last beat is out with
  // nothing stored behind it.
  assign stored_behind = (write_entry != entry_after(read_entry));
  assign from_store    = port_valid & (~port_last | stored_behind);
  assign port_enable   = tx_tready | ~port_valid;
  assign port_load     = port_enable & (from_store | push);

  assign stored_last = store_last[follow_entry][follow_beat];
  assign stored_half = store_half[follow_entry][follow_beat];
  assign stored_data = store_beat[follow_entry][follow_beat];

  assign loaded_entry = from_store ? follow_entry : write_entry;
  assign loaded_beat  = from_store ? follow_beat : 2'd0;
  assign loaded_last  = from_store ? stored_last : built_last[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid   <= 1'b0;
      port_first   <= 1'b0;
      port_last    <= 1'b0;
      port_half    <= 1'b0;
      follow_entry <= 2'd0;
      follow_beat  <= 2'd0;
    end else begin
      if (port_enable) begin
        port_valid <= from_store | push;
      end
      if (port_load) begin
        port_first   <= (loaded_beat == 2'd0);
        port_last    <= loaded_last;
        port_half    <= from_store ? stored_half : built_half[0];
        follow_entry <= loaded_last ? entry_after(loaded_entry) : loaded_entry;
        follow_beat  <= loaded_last ? 2'd0 : loaded_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data <= from_store ? stored_data : built_beat[0];
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_entry <= 2'd0;
      read_entry  <= 2'd0;
    end else begin
      if (push) begin
        write_entry <= entry_after(write_entry);
      end
      if (pop) begin
        read_entry <= entry_after(read_entry);
      end
    end
  end

  assign tx_tvalid = port_valid;
  assign tx_tuser  = port_first;
  assign tx_tlast  = port_last;
  assign tx_tkeep  = {{8{~port_half}}, 8'hFF};
  assign tx_tdata  = port_data;

  // Issue holds one credit per message, so a push never meets a full FIFO
  no_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(push && !pop && port_valid && write_entry == read_entry));

endmodule
