// ============================================================================
// oec_check_ring.sv  Ring master for the simulation checks
// ============================================================================

module oec_check_ring (
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [7:0]  ring_in_data,
  input  logic        ring_out_valid,
  input  logic [7:0]  ring_out_data
);

  // ==========================================================================
  // Register addresses
  // ==========================================================================
  localparam bit [7:0] REG_ID         = 8'h00;
  localparam bit [7:0] REG_BANKS      = 8'h04;
  localparam bit [7:0] REG_CFG_STATUS = 8'h20;
  localparam bit [7:0] REG_MBIST      = 8'h24;
  localparam bit [7:0] REG_SYM_INDEX  = 8'h28;
  localparam bit [7:0] REG_SYM_DATA0  = 8'h2C;
  localparam bit [7:0] REG_SYM_WRITE  = 8'h3C;
  localparam bit [7:0] REG_OCC0       = 8'h44;

  localparam bit [7:0] CMD_WRITE      = 8'h01;
  localparam bit [7:0] CMD_READ       = 8'h02;

  int errors;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    errors        = 0;
  end

  // ==========================================================================
  // Frames
  // ==========================================================================
  // Symbols are driven on the falling edge, and symbol k comes back on the
  // rising edge k + 1 from a node at hop zero.
  task automatic frame(input bit [7:0] command, input bit [7:0] address, input bit [31:0] data,
                       output bit [31:0] reply_data);
    bit [7:0] symbols[7];
    bit [7:0] reply[7];
    int       valid_count;

    symbols = '{8'd0, command, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    valid_count = 0;
    @(negedge ring_clk);
    for (int k = 0; k <= 7; k++) begin
      ring_in_valid = k < 7;
      ring_in_data  = k < 7 ? symbols[k] : 8'h00;
      @(posedge ring_clk);
      if (k > 0) begin
        reply[k - 1] = ring_out_data;
        if (ring_out_valid === 1'b1) valid_count++;
      end
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;

    reply_data = {reply[6], reply[5], reply[4], reply[3]};
    if (valid_count != 7 || reply[1] !== (command | 8'h80) || reply[2] !== address) begin
      errors++;
      $error("ring: command %02h address %02h: %0d of 7 symbols back, header %02h %02h",
             command, address, valid_count, reply[1], reply[2]);
    end
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] echo;
    frame(CMD_WRITE, address, data, echo);
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] data);
    frame(CMD_READ, address, 32'd0, data);
  endtask

  task automatic write_symbol(input bit [7:0] index, input bit [127:0] entry);
    write(REG_SYM_INDEX, {24'd0, index});
    for (int word = 0; word < 4; word++) begin
      write(REG_SYM_DATA0 + 8'(4 * word), entry[32 * word +: 32]);
    end
    write(REG_SYM_WRITE, 32'd1);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Configuration status
  // ==========================================================================
  // Polls CFG_STATUS until no change is in progress and the sequencer and
  // bank count match, or the poll limit runs out.
  task automatic wait_settled(input int banks, input bit [2:0] sequencer, input int limit,
                              output bit [31:0] status);
    int polls;
    polls = 0;
    do begin
      read(REG_CFG_STATUS, status);
      polls++;
    end while ((status[7] || status[3:0] != 4'(banks) || status[6:4] != sequencer) && polls < limit);
    if (polls >= limit) begin
      errors++;
      $error("ring: CFG_STATUS %08h after %0d polls, expected %0d banks, sequencer %0d",
             status, polls, banks, sequencer);
    end
  endtask

  // Polls CFG_STATUS until no change is in progress and the refusal reason
  // shows, or the poll limit runs out. The reason of an earlier write reads
  // until the new one is answered, so only a reason that differs from the
  // last one can be waited for.
  task automatic wait_refused(input bit [2:0] reason, input int limit, output bit [31:0] status);
    int polls;
    polls = 0;
    do begin
      read(REG_CFG_STATUS, status);
      polls++;
    end while ((status[7] || status[10:8] != reason) && polls < limit);
    if (polls >= limit) begin
      errors++;
      $error("ring: CFG_STATUS %08h after %0d polls, expected refusal reason %0d", status, polls, reason);
    end
  endtask

endmodule
