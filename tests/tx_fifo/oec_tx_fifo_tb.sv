// ============================================================================
// oec_tx_fifo_tb.sv  TX FIFO of oec_tx_build beside release 3.0's
// ============================================================================

`timescale 1ns / 1ps

module oec_tx_fifo_tb;

  import oec_pkg::*;

  // ==========================================================================
  // Clock and limits
  // ==========================================================================
  localparam real CLK_PERIOD     = 1.25;
  localparam int  PRINTED_ERRORS = 5;
  localparam int  MAX_CYCLES     = 200000;
  localparam int  DRAIN_CYCLES   = 1000;
  localparam int  UNITS          = 2;
  localparam int  NEW_UNIT       = 0;
  localparam int  OLD_UNIT       = 1;

  logic clk = 1'b0;

  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  // Unit 0 is the one under test, unit 1 is release 3.0's, both on the same
  // inputs
  logic         reset_n;
  config_t      config_applied;
  logic         result_valid;
  result_t      result;
  logic         tx_tready;

  logic         tx_tvalid    [UNITS];
  logic [127:0] tx_tdata     [UNITS];
  logic [15:0]  tx_tkeep     [UNITS];
  logic         tx_tlast     [UNITS];
  logic         tx_tuser     [UNITS];
  logic         message_sent [UNITS];

  oec_tx_build u_dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .config_applied (config_applied),
    .result_valid   (result_valid),
    .result         (result),
    .tx_tvalid      (tx_tvalid[NEW_UNIT]),
    .tx_tready      (tx_tready),
    .tx_tdata       (tx_tdata[NEW_UNIT]),
    .tx_tkeep       (tx_tkeep[NEW_UNIT]),
    .tx_tlast       (tx_tlast[NEW_UNIT]),
    .tx_tuser       (tx_tuser[NEW_UNIT]),
    .message_sent   (message_sent[NEW_UNIT])
  );

  oec_tx_build_r30 u_r30 (
    .clk            (clk),
    .reset_n        (reset_n),
    .config_applied (config_applied),
    .result_valid   (result_valid),
    .result         (result),
    .tx_tvalid      (tx_tvalid[OLD_UNIT]),
    .tx_tready      (tx_tready),
    .tx_tdata       (tx_tdata[OLD_UNIT]),
    .tx_tkeep       (tx_tkeep[OLD_UNIT]),
    .tx_tlast       (tx_tlast[OLD_UNIT]),
    .tx_tuser       (tx_tuser[OLD_UNIT]),
    .message_sent   (message_sent[OLD_UNIT])
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  // Each check keeps its own count, and the bad-input runs look for the name
  // of the check that must catch them
  typedef enum int {
    CHECK_REFERENCE, CHECK_RELEASE, CHECK_FIRST_BEAT, CHECK_HOLD, CHECK_COUNT, CHECK_COVERAGE, CHECKS
  } check_t;

  string check_names  [CHECKS] = '{"reference", "release 3.0", "first beat", "hold", "count", "coverage"};
  int    check_errors [CHECKS];
  int    errors = 0;
  int    cycle  = 0;

  task automatic fail(input check_t check, input string message);
    errors++;
    check_errors[check]++;
    if (check_errors[check] <= PRINTED_ERRORS) begin
      $error("%s: %s (cycle %0d)", check_names[check], message, cycle);
    end
  endtask

  task automatic report_errors();
    for (int check = 0; check < CHECKS; check++) begin
      $display("errors %s %0d", check_names[check], check_errors[check]);
    end
  endtask

  // ==========================================================================
  // Expected messages
  // ==========================================================================
  typedef struct {
    int                number;
    logic [7:0]        kind;
    int                beats;
    logic [2:0][127:0] data;
    logic [2:0][15:0]  keep;
  } message_t;

  // Beats as interface section 4 lays out the bytes
  function automatic message_t build_message(input result_t r, input config_t c,
                                             input logic [31:0] message_sequence, input int number);
    message_t   m;
    logic [7:0] length;

    m.number = number;
    m.kind   = r.message_type;
    m.beats  = (r.message_type == MSG_CANCEL) ? 2 : 3;
    m.data   = '0;
    m.keep   = {3{16'hFFFF}};
    length   = (r.message_type == MSG_CANCEL) ? 8'd32 : (r.message_type == MSG_REPLACE) ? 8'd40 : 8'd48;

    m.data[0] = {c.firm, r.id, message_sequence, c.session, r.message_type, length};
    case (r.message_type)
      MSG_CANCEL: begin
        m.data[1] = {24'd0, r.sym, 7'd0, r.side, r.record_leaves, c.account};
      end
      MSG_REPLACE: begin
        m.data[1] = {c.account, 7'd0, r.side, r.qty, r.price};
        m.data[2] = {64'd0, r.sym, r.record_leaves, r.record_price};
        m.keep[2] = 16'h00FF;
      end
      default: begin
        m.data[1] = {r.sym_entry[63:0], 7'd0, r.side, r.qty, r.price};
        m.data[2] = {c.account, r.sym_entry[127:64]};
      end
    endcase
    return m;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  message_t     expected [$];
  int           beat_index;
  logic [31:0]  sequence_number;
  int           pushed;
  int           pushed_since_reset;
  int           sent             [UNITS];
  int           sent_since_reset [UNITS];
  int           dropped;
  int           checked_messages;
  int           checked_beats;
  int           held;
  bit           checking;

  int           first_cycles  [UNITS][$];
  int           first_compared;
  bit           first_waiting [UNITS];

  bit           stalled;
  logic [127:0] stalled_data;
  logic [15:0]  stalled_keep;
  logic         stalled_last;
  logic         stalled_user;

  // Corners reached
  int kind_count [3];
  int push_empty;
  int push_last_alone;
  int push_last_behind;
  int push_stalled_last;
  int three_held;
  int resets_in_traffic;
  int handshake_run;
  int longest_handshake_run;
  int ready_low_run;
  int ready_low_bursts;

  function automatic int min_sent();
    return (sent_since_reset[NEW_UNIT] < sent_since_reset[OLD_UNIT]) ? sent_since_reset[NEW_UNIT]
                                                                      : sent_since_reset[OLD_UNIT];
  endfunction

  // Outputs of the unit under test against release 3.0's
  task automatic compare_units();
    if (tx_tvalid[NEW_UNIT] !== tx_tvalid[OLD_UNIT]) begin
      fail(CHECK_RELEASE, $sformatf("tx_tvalid %b, release 3.0 %b", tx_tvalid[NEW_UNIT], tx_tvalid[OLD_UNIT]));
    end else if (tx_tvalid[OLD_UNIT] === 1'b1) begin
      if (tx_tdata[NEW_UNIT] !== tx_tdata[OLD_UNIT]) begin
        fail(CHECK_RELEASE, $sformatf("tx_tdata %h, release 3.0 %h", tx_tdata[NEW_UNIT], tx_tdata[OLD_UNIT]));
      end
      if (tx_tkeep[NEW_UNIT] !== tx_tkeep[OLD_UNIT]) begin
        fail(CHECK_RELEASE, $sformatf("tx_tkeep %h, release 3.0 %h", tx_tkeep[NEW_UNIT], tx_tkeep[OLD_UNIT]));
      end
      if (tx_tlast[NEW_UNIT] !== tx_tlast[OLD_UNIT]) begin
        fail(CHECK_RELEASE, $sformatf("tx_tlast %b, release 3.0 %b", tx_tlast[NEW_UNIT], tx_tlast[OLD_UNIT]));
      end
      if (tx_tuser[NEW_UNIT] !== tx_tuser[OLD_UNIT]) begin
        fail(CHECK_RELEASE, $sformatf("tx_tuser %b, release 3.0 %b", tx_tuser[NEW_UNIT], tx_tuser[OLD_UNIT]));
      end
    end
    if (message_sent[NEW_UNIT] !== message_sent[OLD_UNIT]) begin
      fail(CHECK_RELEASE, $sformatf("message_sent %b, release 3.0 %b", message_sent[NEW_UNIT],
                                    message_sent[OLD_UNIT]));
    end
  endtask

  // A beat offered against tx_tready low must stay on the port
  task automatic check_hold();
    if (stalled) begin
      if (tx_tvalid[NEW_UNIT] !== 1'b1) begin
        fail(CHECK_HOLD, "tx_tvalid fell before its handshake");
      end else if (tx_tdata[NEW_UNIT] !== stalled_data || tx_tkeep[NEW_UNIT] !== stalled_keep
                   || tx_tlast[NEW_UNIT] !== stalled_last || tx_tuser[NEW_UNIT] !== stalled_user) begin
        fail(CHECK_HOLD, $sformatf("beat changed while stalled, tdata %h tkeep %h tlast %b tuser %b, was %h %h %b %b",
                                   tx_tdata[NEW_UNIT], tx_tkeep[NEW_UNIT], tx_tlast[NEW_UNIT], tx_tuser[NEW_UNIT],
                                   stalled_data, stalled_keep, stalled_last, stalled_user));
      end
    end
    stalled      = (tx_tvalid[NEW_UNIT] === 1'b1) && (tx_tready !== 1'b1);
    stalled_data = tx_tdata[NEW_UNIT];
    stalled_keep = tx_tkeep[NEW_UNIT];
    stalled_last = tx_tlast[NEW_UNIT];
    stalled_user = tx_tuser[NEW_UNIT];
  endtask

  // First-beat cycle of each message in both units, compared in order
  task automatic track_first_beats();
    for (int unit = 0; unit < UNITS; unit++) begin
      if (tx_tvalid[unit] === 1'b1 && tx_tuser[unit] === 1'b1 && !first_waiting[unit]) begin
        first_cycles[unit].push_back(cycle);
      end
      first_waiting[unit] = (tx_tvalid[unit] === 1'b1) && (tx_tuser[unit] === 1'b1) && (tx_tready !== 1'b1);
    end
    while (first_cycles[NEW_UNIT].size() > first_compared && first_cycles[OLD_UNIT].size() > first_compared) begin
      if (first_cycles[NEW_UNIT][first_compared] != first_cycles[OLD_UNIT][first_compared]) begin
        fail(CHECK_FIRST_BEAT, $sformatf("message %0d of the run shown in cycle %0d, release 3.0 in cycle %0d",
                                         first_compared, first_cycles[NEW_UNIT][first_compared],
                                         first_cycles[OLD_UNIT][first_compared]));
      end
      first_compared++;
    end
  endtask

  // Handshake of the unit under test against the head of the queue
  task automatic check_handshake();
    message_t head;
    logic     last;

    if (tx_tvalid[NEW_UNIT] !== 1'b1 || tx_tready !== 1'b1) begin
      return;
    end
    if (expected.size() == 0) begin
      fail(CHECK_REFERENCE, $sformatf("beat handshaken with no message queued, tdata %h", tx_tdata[NEW_UNIT]));
      return;
    end

    head = expected[0];
    last = (beat_index == head.beats - 1);
    if ((tx_tdata[NEW_UNIT] & keep_mask(head.keep[beat_index])) !== head.data[beat_index]
        || tx_tkeep[NEW_UNIT] !== head.keep[beat_index] || tx_tlast[NEW_UNIT] !== last
        || tx_tuser[NEW_UNIT] !== (beat_index == 0)) begin
      fail(CHECK_REFERENCE, $sformatf({"message %0d type %0d beat %0d, tdata %h tkeep %h tlast %b tuser %b, ",
                                        "expected %h %h %b %b"},
                                       head.number, head.kind, beat_index, tx_tdata[NEW_UNIT], tx_tkeep[NEW_UNIT],
                                       tx_tlast[NEW_UNIT], tx_tuser[NEW_UNIT], head.data[beat_index],
                                       head.keep[beat_index], last, beat_index == 0));
    end
    checked_beats++;

    // The queue follows the unit's tlast, so one wrong flag gives one error
    // and not a string of them
    if (tx_tlast[NEW_UNIT] === 1'b1 || last) begin
      void'(expected.pop_front());
      beat_index = 0;
      checked_messages++;
    end else begin
      beat_index++;
    end
  endtask

  function automatic logic [127:0] keep_mask(input logic [15:0] keep);
    logic [127:0] mask;
    for (int lane = 0; lane < 16; lane++) begin
      mask[8 * lane +: 8] = {8{keep[lane]}};
    end
    return mask;
  endfunction

  task automatic count_sent();
    for (int unit = 0; unit < UNITS; unit++) begin
      logic last_handshake;
      last_handshake = tx_tvalid[unit] & tx_tready & tx_tlast[unit];
      if (unit == NEW_UNIT && message_sent[unit] !== last_handshake) begin
        fail(CHECK_COUNT, $sformatf("message_sent %b with tvalid %b tready %b tlast %b", message_sent[unit],
                                    tx_tvalid[unit], tx_tready, tx_tlast[unit]));
      end
      if (last_handshake === 1'b1) begin
        sent[unit]++;
        sent_since_reset[unit]++;
      end
    end
  endtask

  task automatic track_corners(input bit push);
    logic last_leaves;
    logic last_stalled;

    last_leaves  = tx_tvalid[NEW_UNIT] & tx_tready & tx_tlast[NEW_UNIT];
    last_stalled = tx_tvalid[NEW_UNIT] & ~tx_tready & tx_tlast[NEW_UNIT];
    if (push && held == 0) push_empty++;
    if (push && held == 1 && last_leaves === 1'b1) push_last_alone++;
    if (push && held == 2 && last_leaves === 1'b1) push_last_behind++;
    if (push && last_stalled === 1'b1) push_stalled_last++;

    if (tx_tvalid[NEW_UNIT] === 1'b1 && tx_tready === 1'b1) begin
      handshake_run++;
      if (handshake_run > longest_handshake_run) longest_handshake_run = handshake_run;
    end else begin
      handshake_run = 0;
    end

    if (tx_tready === 1'b0) begin
      ready_low_run++;
    end else begin
      if (ready_low_run >= 10) ready_low_bursts++;
      ready_low_run = 0;
    end
  endtask

  always @(posedge clk) begin
    bit push;

    cycle++;
    push = (reset_n === 1'b1) && (result_valid === 1'b1) && (result.send_message === 1'b1);

    if (checking) begin
      compare_units();
    end

    if (reset_n !== 1'b1) begin
      if (checking && held > 0) resets_in_traffic++;
      dropped += expected.size();
      expected.delete();
      beat_index         = 0;
      sequence_number    = 32'd1;
      pushed_since_reset = 0;
      sent_since_reset   = '{default: 0};
      held               = 0;
      stalled            = 1'b0;
      first_waiting      = '{default: 1'b0};
      checking           = 1'b1;
    end else if (checking) begin
      check_hold();
      track_first_beats();
      check_handshake();
      count_sent();
      track_corners(push);

      if (push) begin
        if (held >= TX_MESSAGES) begin
          fail(CHECK_COUNT, "the bench pushed with no credit free");
        end
        expected.push_back(build_message(result, config_applied, sequence_number, pushed));
        kind_count[result.message_type - 1]++;
        sequence_number++;
        pushed++;
        pushed_since_reset++;
      end
      held = pushed_since_reset - min_sent();
      if (held == TX_MESSAGES) three_held++;
    end

    if (cycle >= MAX_CYCLES) begin
      $error("time-out after %0d cycles", cycle);
      report_errors();
      $display("BENCH FAIL: time-out");
      $finish;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change on the falling edge. The monitor's held count is a
  // message's credit, which comes back at the edge that takes its last beat.
  typedef enum {PUSH_THIRD, PUSH_GAPS}                 push_mode_t;
  typedef enum {READY_HIGH, READY_RANDOM, READY_BURSTS} ready_mode_t;

  push_mode_t  push_mode;
  ready_mode_t ready_mode;
  bit          cancel_allowed;
  int          ready_percent;
  int          ready_left;
  logic        ready_burst;
  int          gap_left;

  function automatic logic [7:0] random_kind();
    int pick;
    pick = cancel_allowed ? $urandom_range(2, 0) : 2 * $urandom_range(1, 0);
    return (pick == 0) ? MSG_NEW : (pick == 1) ? MSG_CANCEL : MSG_REPLACE;
  endfunction

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Every field is random, also on cycles without a push, so a wrong capture
  // shows in the data
  task automatic drive_result(input bit push);
    result.send_completion = $urandom_range(1, 0);
    result.message_type    = ($urandom_range(7, 0) == 0) ? 8'($urandom) : random_kind();
    result.id              = $urandom;
    result.price           = $urandom;
    result.qty             = 24'($urandom);
    result.side            = $urandom_range(1, 0);
    result.sym             = 8'($urandom);
    result.sym_entry       = random_wide();
    result.record_price    = $urandom;
    result.record_leaves   = 24'($urandom);
    result.completion      = random_wide();
    if (push) begin
      result.message_type = random_kind();
      result_valid        = 1'b1;
      result.send_message = 1'b1;
    end else if ($urandom_range(1, 0)) begin
      result_valid        = 1'b1;
      result.send_message = 1'b0;
    end else begin
      result_valid        = 1'b0;
      result.send_message = $urandom_range(1, 0);
    end
  endtask

  task automatic drive_config();
    config_applied.bank8   = $urandom_range(1, 0);
    config_applied.seed0   = $urandom;
    config_applied.seed1   = $urandom;
    config_applied.session = 16'($urandom);
    config_applied.firm    = $urandom;
    config_applied.account = {$urandom, $urandom};
  endtask

  // One cycle. A push is dropped when no credit is free.
  task automatic step(input bit want_push, input logic ready);
    bit push;

    push = want_push && (held < TX_MESSAGES);
    tx_tready = ready;
    drive_result(push);
    if ($urandom_range(31, 0) == 0) drive_config();
    @(negedge clk);
  endtask

  function automatic logic next_ready();
    case (ready_mode)
      READY_HIGH: begin
        return 1'b1;
      end
      READY_RANDOM: begin
        if (ready_left == 0) begin
          ready_percent = 10 + 20 * $urandom_range(4, 0);
          ready_left    = $urandom_range(300, 50);
        end
        ready_left--;
        return $urandom_range(99, 0) < ready_percent;
      end
      default: begin
        if (ready_left == 0) begin
          ready_burst = ~ready_burst;
          ready_left  = ready_burst ? $urandom_range(60, 1) : $urandom_range(120, 10);
        end
        ready_left--;
        return ready_burst;
      end
    endcase
  endfunction

  function automatic bit next_push();
    if (push_mode == PUSH_THIRD) begin
      return (cycle % 3) == 0;
    end
    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    if (held >= TX_MESSAGES) begin
      return 1'b1;
    end
    case ($urandom_range(3, 0))
      0:       gap_left = 0;
      1:       gap_left = $urandom_range(3, 1);
      2:       gap_left = $urandom_range(12, 4);
      default: gap_left = $urandom_range(40, 13);
    endcase
    return 1'b1;
  endfunction

  task automatic run_phase(input string name, input push_mode_t pushes, input ready_mode_t ready,
                           input bit cancels, input int messages);
    int start;

    $display("phase %s, %0d messages", name, messages);
    push_mode      = pushes;
    ready_mode     = ready;
    cancel_allowed = cancels;
    ready_left     = 0;
    ready_burst    = 1'b1;
    gap_left       = 0;
    start          = pushed;
    while (pushed - start < messages) begin
      step(next_push(), next_ready());
    end
    cancel_allowed = 1'b1;
  endtask

  // ==========================================================================
  // Corners
  // ==========================================================================
  task automatic drain();
    int limit;

    limit = cycle + DRAIN_CYCLES;
    while (held != 0 && cycle < limit) begin
      step(1'b0, 1'b1);
    end
    if (held != 0) begin
      fail(CHECK_COUNT, $sformatf("%0d messages still held after %0d cycles of tx_tready high", held, DRAIN_CYCLES));
    end
  endtask

  // Steps with random tready until the head's last beat is on the port
  task automatic wait_last_beat();
    int limit;

    limit = cycle + DRAIN_CYCLES;
    while (!(tx_tvalid[NEW_UNIT] === 1'b1 && tx_tlast[NEW_UNIT] === 1'b1) && cycle < limit) begin
      step(1'b0, $urandom_range(1, 0));
    end
  endtask

  task automatic fill(input int messages, input logic ready);
    int limit;

    limit = cycle + DRAIN_CYCLES;
    while (held < messages && cycle < limit) begin
      step(1'b1, ready);
    end
  endtask

  task automatic random_steps(input int cycles);
    repeat (cycles) step($urandom_range(2, 0) == 0, $urandom_range(3, 0) != 0);
  endtask

  // Push into an empty unit
  task automatic corner_empty();
    drain();
    repeat ($urandom_range(2, 0)) step(1'b0, $urandom_range(1, 0));
    step(1'b1, $urandom_range(1, 0));
    random_steps($urandom_range(6, 0));
  endtask

  // Push in the cycle that the head's last beat leaves, with nothing or one
  // message behind it
  task automatic corner_last_leaves(input int behind);
    drain();
    fill(1 + behind, $urandom_range(1, 0));
    while (held > 1 + behind) step(1'b0, 1'b1);
    wait_last_beat();
    repeat ($urandom_range(3, 0)) step(1'b0, 1'b0);
    if (held == 1 + behind) step(1'b1, 1'b1);
    random_steps($urandom_range(6, 0));
  endtask

  // Push while the head's last beat waits on tx_tready
  task automatic corner_stalled_last();
    drain();
    fill($urandom_range(2, 1), $urandom_range(1, 0));
    wait_last_beat();
    step(1'b1, 1'b0);
    repeat ($urandom_range(5, 0)) step(1'b0, 1'b0);
    random_steps($urandom_range(8, 0));
  endtask

  // Three messages held, then tx_tready released with a push whenever a
  // credit comes back
  task automatic corner_three_held();
    fill(TX_MESSAGES, 1'b0);
    repeat ($urandom_range(8, 0)) step(1'b1, 1'b0);
    repeat ($urandom_range(15, 3)) step(1'b1, $urandom_range(4, 0) != 0);
  endtask

  task automatic apply_reset(input int cycles);
    reset_n = 1'b0;
    repeat (cycles) step(1'b0, $urandom_range(1, 0));
    reset_n = 1'b1;
  endtask

  // Reset with messages held, on a stalled last beat or mid-message, then a
  // push in the first cycle out of reset
  task automatic corner_reset();
    case ($urandom_range(2, 0))
      0: fill($urandom_range(3, 1), 1'b0);
      1: begin
        fill($urandom_range(2, 1), 1'b1);
        wait_last_beat();
      end
      default: random_steps($urandom_range(20, 1));
    endcase
    apply_reset($urandom_range(3, 1));
    step($urandom_range(1, 0), $urandom_range(1, 0));
    random_steps($urandom_range(10, 0));
  endtask

  task automatic run_corners(input int rounds);
    $display("phase corners, %0d rounds", rounds);
    cancel_allowed = 1'b1;
    repeat (rounds) begin
      case ($urandom_range(5, 0))
        0: corner_empty();
        1: corner_last_leaves(0);
        2: corner_last_leaves(1);
        3: corner_stalled_last();
        4: corner_three_held();
        default: corner_reset();
      endcase
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic require(input string name, input int count, input int least);
    $display("FIGURE tx_fifo_%s %0d", name, count);
    if (count < least) begin
      fail(CHECK_COVERAGE, $sformatf("%s reached %0d times, fewer than %0d", name, count, least));
    end
  endtask

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) $display("oec_tx_fifo_tb: seed %0d", seed);
    reset_n        = 1'b0;
    tx_tready      = 1'b0;
    cancel_allowed = 1'b1;
    drive_config();
    drive_result(1'b0);
    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    // Traffic
    run_phase("full rate", PUSH_THIRD, READY_HIGH, 1'b0, 600);
    run_phase("every third cycle, random tready", PUSH_THIRD, READY_RANDOM, 1'b1, 700);
    run_phase("random gaps, random tready", PUSH_GAPS, READY_RANDOM, 1'b1, 700);
    run_phase("every third cycle, tready bursts", PUSH_THIRD, READY_BURSTS, 1'b1, 350);
    run_phase("random gaps, tready bursts", PUSH_GAPS, READY_BURSTS, 1'b1, 350);
    run_corners(400);
    run_phase("random gaps, tready high", PUSH_GAPS, READY_HIGH, 1'b1, 300);

    // Reset during traffic
    $display("phase reset in traffic");
    ready_mode = READY_RANDOM;
    push_mode  = PUSH_GAPS;
    repeat (20) begin
      repeat ($urandom_range(60, 5)) step(next_push(), next_ready());
      apply_reset($urandom_range(4, 1));
    end

    drain();
    repeat (10) step(1'b0, 1'b1);

    // Counts
    $display("FIGURE tx_fifo_cycles %0d", cycle);
    $display("FIGURE tx_fifo_messages_pushed %0d", pushed);
    $display("FIGURE tx_fifo_messages_sent %0d", sent[NEW_UNIT]);
    $display("FIGURE tx_fifo_messages_dropped_by_reset %0d", dropped);
    $display("FIGURE tx_fifo_messages_checked %0d", checked_messages);
    $display("FIGURE tx_fifo_beats_checked %0d", checked_beats);
    $display("FIGURE tx_fifo_first_beats_compared %0d", first_compared);
    if (pushed != sent[NEW_UNIT] + dropped || pushed != sent[OLD_UNIT] + dropped) begin
      fail(CHECK_COUNT, $sformatf("%0d pushed, %0d sent (release 3.0 %0d), %0d dropped by reset", pushed,
                                  sent[NEW_UNIT], sent[OLD_UNIT], dropped));
    end
    if (checked_messages != sent[NEW_UNIT] || expected.size() != 0) begin
      fail(CHECK_COUNT, $sformatf("%0d messages checked of %0d sent, %0d left in the queue", checked_messages,
                                  sent[NEW_UNIT], expected.size()));
    end
    if (first_cycles[NEW_UNIT].size() != first_cycles[OLD_UNIT].size()) begin
      fail(CHECK_FIRST_BEAT, $sformatf("%0d first beats, release 3.0 %0d", first_cycles[NEW_UNIT].size(),
                                       first_cycles[OLD_UNIT].size()));
    end

    // Corners
    require("new_messages", kind_count[0], 100);
    require("cancel_messages", kind_count[1], 100);
    require("replace_messages", kind_count[2], 100);
    require("push_empty", push_empty, 20);
    require("push_last_beat_leaves_alone", push_last_alone, 20);
    require("push_last_beat_leaves_one_behind", push_last_behind, 20);
    require("push_stalled_last_beat", push_stalled_last, 20);
    require("three_held_cycles", three_held, 20);
    require("longest_handshake_run", longest_handshake_run, 1500);
    require("tready_low_bursts", ready_low_bursts, 20);
    require("resets_in_traffic", resets_in_traffic, 10);

    report_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
