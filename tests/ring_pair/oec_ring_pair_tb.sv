// ============================================================================
// oec_ring_pair_tb.sv  Two copies in series on one ring
// ============================================================================

`timescale 1ns / 1ps

module oec_ring_pair_tb;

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

  // The ring clock starts off phase to keep its edges away from clk
  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Ring wiring
  // ==========================================================================
  logic            rst_n;
  logic            ring_rst_n;
  logic            master_valid;
  logic [7:0]      master_data;
  logic            return_valid;
  logic [7:0]      return_data;

  logic [1:0]      in_valid;
  logic [1:0][7:0] in_data;
  logic [1:0]      out_valid;
  logic [1:0][7:0] out_data;
  logic [1:0]      act_tready;
  logic [1:0]      rx_tready;

  // RING_PAIR_PARALLEL is the bad input of this bench. Both copies then take
  // the master's symbols, so both decode the address of a hop-0 frame in the
  // same cycle, and the series check must fail.
  assign in_valid[0] = master_valid;
  assign in_data[0]  = master_data;
`ifdef RING_PAIR_PARALLEL
  assign in_valid[1] = master_valid;
  assign in_data[1]  = master_data;
`else
  assign in_valid[1] = out_valid[0];
  assign in_data[1]  = out_data[0];
`endif
  assign return_valid = out_valid[1];
  assign return_data  = out_data[1];

  // ==========================================================================
  // Copies
  // ==========================================================================
  // The part follows the fitted bank count: oec_top with 8, oec_top_b4 with
  // 4. Both have the same ring node and ring ports.
`ifndef OEC_FITTED_BANKS
  `define OEC_FITTED_BANKS 8
`endif
  `define OEC_PART_8 oec_top
  `define OEC_PART_4 oec_top_b4
  `define OEC_PART(banks) `OEC_PART_``banks

  // decode_enable is the node's command_out_q, the only term that lets
  // ring_out_data[6] follow ring_in_data and ring_in_valid in the same cycle.
  logic [1:0] decode_enable;
  logic [1:0] address_flag;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    `OEC_PART(`OEC_FITTED_BANKS) u_top (
      .clk            (clk),
      .rst_n          (rst_n),
      .act_tvalid     (1'b0),
      .act_tready     (act_tready[copy]),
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
      .rx_tready      (rx_tready[copy]),
      .rx_tdata       ('0),
      .rx_tkeep       ('0),
      .rx_tlast       (1'b0),
      .rx_tuser       (1'b0),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_in_valid  (in_valid[copy]),
      .ring_in_data   (in_data[copy]),
      .ring_out_valid (out_valid[copy]),
      .ring_out_data  (out_data[copy]),
      .test_mode      (1'b0),
      .test_iso_en    (1'b0),
      .scan_en        (1'b0),
      .scan_in        (8'h00),
      .scan_out       ()
    );

    assign decode_enable[copy] = u_top.u_control.u_ring_node.command_out_q;
    assign address_flag[copy]  = u_top.u_control.u_ring_node.address_flag;
  end

  // ==========================================================================
  // Errors
  // ==========================================================================
  int errors;
  int series_errors;
  int reply_errors;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $error("%t %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Series decode check
  // ==========================================================================
  // A path through both decodes is live only in a cycle in which both nodes
  // hold command_out_q, so that cycle must never come.
  bit          checking;
  int unsigned ring_cycle;
  int unsigned enable_cycles  [2];
  int unsigned reading_cycles [2];
  int unsigned flag_cycles    [2];
  int unsigned both_cycles;

  series_decode_apart : assert property (
    @(posedge ring_clk) disable iff (!checking) !(decode_enable[0] && decode_enable[1])
  ) else begin
    series_errors++;
    if (series_errors <= 10) begin
      $error("%t series decode path sensitized: copy 0 and copy 1 decode ring_in_data in ring cycle %0d",
             $realtime, ring_cycle);
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_cycle++;
      for (int copy = 0; copy < 2; copy++) begin
        if ($isunknown(decode_enable[copy]) || $isunknown(address_flag[copy])) begin
          fail($sformatf("copy %0d decode state unknown", copy));
        end
        if (decode_enable[copy] === 1'b1) enable_cycles[copy]++;
        if (decode_enable[copy] === 1'b1 && in_valid[copy] === 1'b1) reading_cycles[copy]++;
        if (address_flag[copy] === 1'b1) flag_cycles[copy]++;
      end
      if (decode_enable === 2'b11) both_cycles++;
    end
  end

  // ==========================================================================
  // Ring model
  // ==========================================================================
  localparam bit [7:0] CMD_WRITE      = 8'h01;
  localparam bit [7:0] CMD_READ       = 8'h02;

  localparam bit [7:0] REG_ID         = 8'h00;
  localparam bit [7:0] REG_BANKS      = 8'h04;
  localparam bit [7:0] REG_SEED0      = 8'h08;
  localparam bit [7:0] REG_SEED1      = 8'h0C;
  localparam bit [7:0] REG_SESSION    = 8'h10;
  localparam bit [7:0] REG_FIRM       = 8'h14;
  localparam bit [7:0] REG_ACCOUNT_LO = 8'h18;
  localparam bit [7:0] REG_ACCOUNT_HI = 8'h1C;
  localparam bit [7:0] REG_CFG_STATUS = 8'h20;
  localparam bit [7:0] REG_MBIST      = 8'h24;
  localparam bit [7:0] REG_SYM_INDEX  = 8'h28;
  localparam bit [7:0] REG_SYM_DATA0  = 8'h2C;
  localparam bit [7:0] REG_SYM_WRITE  = 8'h3C;
  localparam bit [7:0] REG_RX_DROPS   = 8'h40;
  localparam bit [7:0] REG_OCC0       = 8'h44;
  localparam bit [7:0] REG_OCC7       = 8'h60;

  // Register map of Irsina-OEC Interface, section 9.2
  function automatic bit readable(input bit [7:0] address);
    return address[1:0] == 2'b00 && (address <= REG_RX_DROPS || address >= REG_OCC0 && address <= REG_OCC7);
  endfunction

  function automatic bit writable(input bit [7:0] address);
    return address[1:0] == 2'b00 && address >= REG_BANKS && address <= REG_SYM_WRITE
           && address != REG_CFG_STATUS;
  endfunction

  class ring_frame;
    bit [7:0] hop;
    bit [7:0] command;
    bit [7:0] address;
    bit [7:0] symbols[$];
    bit [7:0] expected[$];
    bit       care[$];
  endclass

  int unsigned expected_enable  [2];
  int unsigned expected_reading [2];
  int unsigned expected_flags   [2];

  // One node as its ports show it. Read data is known for ID and for an
  // unmapped address, which reads zero.
  function automatic void pass_node(input int node, ring_frame frame);
    bit [7:0]  symbols[$];
    bit        is_write;
    bit        bad;
    bit [31:0] value;
    bit        known;

    symbols = frame.expected;
    if (symbols.size() == 0) return;
    frame.expected[0] = symbols[0] == 8'd0 ? 8'd0 : symbols[0] - 8'd1;
    if (symbols.size() < 2 || symbols[0] != 8'd0) return;
    if (symbols[1] != CMD_WRITE && symbols[1] != CMD_READ) return;

    is_write = symbols[1] == CMD_WRITE;
    frame.expected[1] = symbols[1] | 8'h80;
    expected_enable[node]++;
    if (symbols.size() < 3) return;

    expected_reading[node]++;
    bad = is_write ? !writable(symbols[2]) : !readable(symbols[2]);
    if (bad) begin
      frame.expected[1] |= 8'h40;
      expected_flags[node]++;
    end
    if (is_write) return;

    known = 1'b1;
    if (bad)                       value = 32'd0;
    else if (symbols[2] == REG_ID) value = g_copy[0].u_top.u_control.u_ring_node.BLOCK_ID;
    else                           known = 1'b0;
    for (int k = 3; k < 7 && k < symbols.size(); k++) begin
      frame.expected[k] = value[8 * (k - 3) +: 8];
      frame.care[k] = known;
    end
  endfunction

  // Frames longer than seven symbols carry random filler after the data
  function automatic ring_frame make_frame(input bit [7:0] hop, input bit [7:0] command,
                                           input bit [7:0] address, input bit [31:0] data,
                                           input int length = 7);
    ring_frame frame;
    bit [7:0]  full[$];

    frame = new();
    frame.hop     = hop;
    frame.command = command;
    frame.address = address;
    full = {hop, command, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    while (full.size() < length) full.push_back(8'($urandom));
    for (int k = 0; k < length; k++) begin
      frame.symbols.push_back(full[k]);
      frame.expected.push_back(full[k]);
      frame.care.push_back(1'b1);
    end
    pass_node(0, frame);
    pass_node(1, frame);
    return frame;
  endfunction

  // ==========================================================================
  // Coverage
  // ==========================================================================
  // Seven-symbol frames by hop (0, 1, unused), kind and spacing
  localparam int KIND_WRITE     = 0;
  localparam int KIND_WRITE_BAD = 1;
  localparam int KIND_READ      = 2;
  localparam int KIND_READ_BAD  = 3;
  localparam int KIND_OTHER     = 4;
  localparam int KINDS          = 5;

  string       kind_names [KINDS] = '{"write", "write_refused", "read", "read_unmapped", "other_command"};
  string       hop_names  [3]     = '{"hop0", "hop1", "hop_unused"};
  int unsigned covered [3][KINDS][2];
  int unsigned odd_length_frames;
  int unsigned back_to_back_frames;
  int unsigned frames_sent;

  function automatic int frame_kind(ring_frame frame);
    if (frame.command == CMD_WRITE) return writable(frame.address) ? KIND_WRITE : KIND_WRITE_BAD;
    if (frame.command == CMD_READ)  return readable(frame.address) ? KIND_READ : KIND_READ_BAD;
    return KIND_OTHER;
  endfunction

  // ==========================================================================
  // Master
  // ==========================================================================
  ring_frame   pending[$];
  bit [7:0]    returned[$];
  bit [7:0]    last_reply[$];
  int unsigned frames_back;
  int          last_gap;

  // Symbols are driven on the falling edge. gap is the number of idle
  // cycles after the frame, 1 for back-to-back.
  task automatic send(ring_frame frame, input int gap);
    bit spacing;
    spacing = last_gap == 1;
    if (frame.symbols.size() == 7) begin
      covered[frame.hop > 8'd1 ? 2 : int'(frame.hop)][frame_kind(frame)][spacing]++;
    end else begin
      odd_length_frames++;
    end
    if (spacing) back_to_back_frames++;
    pending.push_back(frame);
    frames_sent++;
    foreach (frame.symbols[k]) begin
      @(negedge ring_clk);
      master_valid = 1'b1;
      master_data  = frame.symbols[k];
    end
    repeat (gap) begin
      @(negedge ring_clk);
      master_valid = 1'b0;
      master_data  = 8'($urandom);
    end
    last_gap = gap;
  endtask

  task automatic transact(ring_frame frame, output bit [7:0] reply[$]);
    send(frame, 1);
    wait (frames_back == frames_sent);
    reply = last_reply;
  endtask

  function automatic string symbols_text(input bit [7:0] symbols[$]);
    string text;
    text = "";
    foreach (symbols[k]) text = {text, $sformatf(" %02h", symbols[k])};
    return text;
  endfunction

  // A frame ends at the first idle cycle on the return
  always @(posedge ring_clk) begin
    if (checking) begin
      if ($isunknown(return_valid)) begin
        fail("ring return valid unknown");
      end else if (return_valid) begin
        if ($isunknown(return_data)) fail("ring return data unknown");
        returned.push_back(return_data);
      end else if (returned.size() > 0) begin
        if (pending.size() == 0) begin
          fail($sformatf("frame returned with none sent:%s", symbols_text(returned)));
        end else begin
          ring_frame frame;
          bit        match;
          frame = pending.pop_front();
          match = returned.size() == frame.expected.size();
          for (int k = 0; match && k < returned.size(); k++) begin
            if (frame.care[k] && returned[k] != frame.expected[k]) match = 1'b0;
          end
          if (!match) begin
            reply_errors++;
            fail($sformatf("reply of%s is%s, expected%s", symbols_text(frame.symbols),
                           symbols_text(returned), symbols_text(frame.expected)));
          end
        end
        last_reply = returned;
        returned.delete();
        frames_back++;
      end
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================
  localparam bit [7:0] OTHER_COMMANDS[6]  = '{8'h00, 8'h03, 8'h81, 8'h82, 8'hC1, 8'hFF};
  localparam bit [7:0] WRITE_TARGETS[8]   = '{REG_SESSION, REG_FIRM, REG_ACCOUNT_LO, REG_ACCOUNT_HI,
                                              REG_SYM_INDEX, REG_SYM_DATA0, REG_SEED1, REG_BANKS};
  localparam bit [7:0] WRITE_REFUSED[6]   = '{REG_ID, REG_CFG_STATUS, REG_RX_DROPS, REG_OCC0 + 8'd12,
                                              8'h11, 8'h90};
  localparam bit [7:0] READ_TARGETS[8]    = '{REG_ID, REG_BANKS, REG_SEED0, REG_SESSION, REG_CFG_STATUS,
                                              REG_MBIST, REG_RX_DROPS, REG_OCC7};
  localparam bit [7:0] READ_UNMAPPED[5]   = '{8'h64, 8'h90, 8'hFF, 8'h0A, 8'h61};
  localparam bit [7:0] HOPS[4]            = '{8'd0, 8'd1, 8'd2, 8'd5};

  // BANKS is written with 4 only, so no write changes the bank count
  function automatic bit [31:0] write_value(input bit [7:0] address);
    return address == REG_BANKS ? 32'd4 : $urandom;
  endfunction

  function automatic ring_frame random_frame(input bit [7:0] hop);
    case ($urandom_range(4))
      KIND_WRITE:     begin
        bit [7:0] address;
        address = WRITE_TARGETS[$urandom_range(7)];
        return make_frame(hop, CMD_WRITE, address, write_value(address));
      end
      KIND_WRITE_BAD: return make_frame(hop, CMD_WRITE, WRITE_REFUSED[$urandom_range(5)], $urandom);
      KIND_READ:      return make_frame(hop, CMD_READ, READ_TARGETS[$urandom_range(7)], $urandom);
      KIND_READ_BAD:  return make_frame(hop, CMD_READ, READ_UNMAPPED[$urandom_range(4)], $urandom);
      default:        return make_frame(hop, OTHER_COMMANDS[$urandom_range(5)], 8'($urandom), $urandom);
    endcase
  endfunction

  // Every kind at every hop, once spaced and once back-to-back
  task automatic sweep(input int gap);
    foreach (HOPS[h]) begin
      foreach (WRITE_TARGETS[k]) send(make_frame(HOPS[h], CMD_WRITE, WRITE_TARGETS[k], write_value(WRITE_TARGETS[k])), gap);
      foreach (WRITE_REFUSED[k]) send(make_frame(HOPS[h], CMD_WRITE, WRITE_REFUSED[k], $urandom), gap);
      foreach (READ_TARGETS[k])  send(make_frame(HOPS[h], CMD_READ, READ_TARGETS[k], $urandom), gap);
      foreach (READ_UNMAPPED[k]) send(make_frame(HOPS[h], CMD_READ, READ_UNMAPPED[k], $urandom), gap);
      foreach (OTHER_COMMANDS[k]) send(make_frame(HOPS[h], OTHER_COMMANDS[k], REG_SESSION, $urandom), gap);
    end
  endtask

  task automatic read_register(input bit [7:0] hop, input bit [7:0] address, output bit [31:0] value);
    bit [7:0] reply[$];
    transact(make_frame(hop, CMD_READ, address, 32'd0), reply);
    value = reply.size() == 7 ? {reply[6], reply[5], reply[4], reply[3]} : 32'hXXXXXXXX;
  endtask

  task automatic wait_settled(input bit [7:0] hop);
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      read_register(hop, REG_CFG_STATUS, status);
      polls++;
    end while (status[7] !== 1'b0 && polls < 100);
    if (status[7] !== 1'b0) fail($sformatf("hop %0d: CFG_STATUS %08h after %0d polls", hop, status, polls));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  localparam int RANDOM_FRAMES  = 300;
  localparam int ODD_LENGTHS[7] = '{1, 2, 3, 5, 6, 8, 9};

  initial begin
    bit [31:0] value;
    bit [15:0] session [2];

    $timeformat(-9, 3, " ns", 10);
    master_valid = 1'b0;
    master_data  = 8'h00;
    checking     = 1'b0;
    last_gap     = 0;

    // Both resets, then the cores fetch their images over the ring. The
    // assertions of the copies wait until the synchronizers hold the core
    // reset, because their disable terms are unknown before that.
    $assertoff(0, g_copy[0].u_top, g_copy[1].u_top);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    $asserton(0, g_copy[0].u_top, g_copy[1].u_top);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    checking   = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycles = 0; cycles < 5000 && !(&act_tready === 1'b1 && &rx_tready === 1'b1); cycles++) begin
      @(posedge clk);
    end
    if (&act_tready !== 1'b1 || &rx_tready !== 1'b1) fail("core ports closed after initialisation");
    repeat (4) @(posedge ring_clk);

    // Directed sweeps, spaced then back-to-back
    sweep(3);
    sweep(1);

    // Random frames and gaps
    for (int n = 0; n < RANDOM_FRAMES; n++) begin
      int gap;
      gap = $urandom_range(3) == 0 ? $urandom_range(2, 6) : 1;
      send(random_frame(HOPS[$urandom_range(3)]), gap);
    end

    // Frames of another length, which no node executes as a write
    for (int hop = 0; hop < 3; hop++) begin
      foreach (ODD_LENGTHS[k]) begin
        send(make_frame(8'(hop), CMD_READ, REG_ID, $urandom, ODD_LENGTHS[k]), 1);
        send(make_frame(8'(hop), CMD_WRITE, REG_SESSION, $urandom, ODD_LENGTHS[k]), 2);
        send(make_frame(8'(hop), CMD_READ, 8'h90, $urandom, ODD_LENGTHS[k]), 1);
      end
    end

    // Each copy answers its own hop
    session[0] = 16'($urandom);
    session[1] = ~session[0];
    send(make_frame(8'd0, CMD_WRITE, REG_SESSION, {16'd0, session[0]}), 1);
    send(make_frame(8'd1, CMD_WRITE, REG_SESSION, {16'd0, session[1]}), 1);
    for (int hop = 0; hop < 2; hop++) begin
      wait_settled(8'(hop));
      read_register(8'(hop), REG_SESSION, value);
      if (value !== {16'd0, session[hop]}) begin
        fail($sformatf("hop %0d: SESSION reads %08h, %04h written", hop, value, session[hop]));
      end
    end
    repeat (4) @(posedge ring_clk);
    if (&act_tready !== 1'b1 || &rx_tready !== 1'b1) fail("core ports closed at the end");
    checking = 1'b0;

    // Counts
    if (frames_back != frames_sent) fail($sformatf("%0d frames sent, %0d returned", frames_sent, frames_back));
    for (int copy = 0; copy < 2; copy++) begin
      if (enable_cycles[copy] == 0) fail($sformatf("copy %0d never decoded an address", copy));
      if (enable_cycles[copy] != expected_enable[copy] || reading_cycles[copy] != expected_reading[copy]
          || flag_cycles[copy] != expected_flags[copy]) begin
        fail($sformatf("copy %0d decode cycles %0d, with a symbol %0d, flagged %0d; expected %0d, %0d, %0d",
                       copy, enable_cycles[copy], reading_cycles[copy], flag_cycles[copy],
                       expected_enable[copy], expected_reading[copy], expected_flags[copy]));
      end
    end
    foreach (covered[hop, kind, spacing]) begin
      if (covered[hop][kind][spacing] == 0) begin
        fail($sformatf("no %s frame at %s %s", kind_names[kind], hop_names[hop],
                       spacing ? "back-to-back" : "spaced"));
      end
    end

    $display("FIGURE ring_pair_ring_cycles %0d", ring_cycle);
    $display("FIGURE ring_pair_frames %0d", frames_sent);
    $display("FIGURE ring_pair_frames_back_to_back %0d", back_to_back_frames);
    $display("FIGURE ring_pair_frames_odd_length %0d", odd_length_frames);
    for (int copy = 0; copy < 2; copy++) begin
      $display("FIGURE ring_pair_copy%0d_decode_cycles %0d", copy, enable_cycles[copy]);
      $display("FIGURE ring_pair_copy%0d_decode_cycles_with_symbol %0d", copy, reading_cycles[copy]);
      $display("FIGURE ring_pair_copy%0d_address_flag_cycles %0d", copy, flag_cycles[copy]);
    end
    $display("FIGURE ring_pair_both_decode_cycles %0d", both_cycles);
    foreach (covered[hop, kind, spacing]) begin
      $display("coverage %s %s %s %0d", hop_names[hop], kind_names[kind],
               spacing ? "back-to-back" : "spaced", covered[hop][kind][spacing]);
    end

    if (errors + series_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("series decode errors %0d, reply errors %0d, other errors %0d", series_errors, reply_errors,
               errors - reply_errors);
      $display("BENCH FAIL: %0d errors", errors + series_errors);
    end
    $finish;
  end

  initial begin
    #500us;
    $display("BENCH FAIL: time-out");
    $fatal(1, "ring pair run did not end");
  end

endmodule
