// ============================================================================
// oec_top.sv  Order-entry codec top level
// ============================================================================

module oec_top (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Host actions
  input  logic         act_tvalid,
  output logic         act_tready,
  input  logic [127:0] act_tdata,

  // Host completions
  output logic         cpl_tvalid,
  input  logic         cpl_tready,
  output logic [127:0] cpl_tdata,

  // Exchange messages
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         tx_tuser,

  // Execution reports
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tuser,

  // Configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // Test
  input  logic         test_mode,
  input  logic         test_iso_en,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import oec_pkg::*;

  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset_n;
  logic ring_reset_n;

  oec_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  oec_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  // ==========================================================================
  // Signals
  // ==========================================================================
  config_t                  config_applied;
  logic                     accept_enable;
  logic                     clamp_n;
  logic                     region_clock_enable;
  logic                     control_region_reset_n;
  logic [1:0]               region_state;
  logic                     region_clk;
  logic                     region_reset_n;
  logic [7:0]               occupancy_clear;
  logic [7:0][8:0]          occupancy;
  logic                     pipeline_idle;
  logic [15:0]              rx_drop_count;

  logic                     bist_active;
  logic [9:0]               bist_enable;
  logic                     bist_write;
  logic [7:0]               bist_address;
  logic [127:0]             bist_write_data;
  logic [7:0][127:0]        bank_read_data;
  logic [127:0]             symbol_read_data;
  logic                     symbol_write;
  logic [7:0]               symbol_index;
  logic [127:0]             symbol_entry;
  logic                     symbol_read_enable;
  logic [7:0]               symbol_read_index;

  logic                     action_valid;
  op_t                      action_op;
  logic                     action_take;
  logic                     report_valid;
  op_t                      report_op;
  logic                     report_take;

  logic                     entry_available;
  logic [ENTRY_BITS-1:0]    free_entry;
  logic                     allocate;
  logic                     message_sent;
  logic                     completion_sent;
  logic                     message_credit_return;
  logic                     completion_credit_return;

  logic [7:0]               read_busy;
  logic                     even_write_valid;
  logic [2:0]               even_write_bank;
  logic [7:0]               even_write_word;
  logic [127:0]             even_write_data;
  logic                     odd_write_valid;
  logic [2:0]               odd_write_bank;
  logic [7:0]               odd_write_word;
  logic [127:0]             odd_write_data;

  logic [7:0]               bank_enable;
  logic [7:0]               bank_write;
  logic [7:0][7:0]          bank_address;
  logic [127:0]             write_data_even;
  logic [127:0]             write_data_odd;
  logic [3:0][127:0]        lane_read_data;
  logic [3:0][127:0]        region_read_data;
  logic                     region_scan_out;

  logic                     issue_valid;
  op_t                      issue_op;
  logic [ENTRY_BITS-1:0]    issue_entry;
  logic                     read_valid;
  op_t                      read_op;
  logic [ENTRY_BITS-1:0]    read_entry;
  logic [127:0]             read_word0;
  logic [127:0]             read_word1;
  logic                     merge_valid;
  op_t                      merge_op;
  logic [ENTRY_BITS-1:0]    merge_entry;
  logic [127:0]             merge_word0;
  logic [127:0]             merge_word1;
  logic                     merge_tag_equal0;
  logic                     merge_tag_equal1;
  logic                     merge_same_id;

  logic [WINDOW_DEPTH-1:0]          entry_live;
  logic [WINDOW_DEPTH-1:0][2:0]     entry_bank;
  logic [WINDOW_DEPTH-1:0][7:0]     entry_word;
  logic [WINDOW_DEPTH-1:0][127:0]   entry_content;

  logic                     update_valid;
  logic [ENTRY_BITS-1:0]    update_entry;
  logic                     update_keep;
  logic [2:0]               update_bank;
  logic [7:0]               update_word;
  logic [127:0]             update_content;
  logic                     occupancy_insert;
  logic                     occupancy_release;
  logic [2:0]               occupancy_bank;

  logic                     result_valid;
  result_t                  result;

  // ==========================================================================
  // Stream ends
  // ==========================================================================
  // The stream ready outputs are gated by core_reset_n, which asserts
  // asynchronously, so that they fall in the cycle in which rst_n falls.
  oec_act_in u_act_in (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .ready_gate_n   (rst_n),
    .accept_enable  (accept_enable),
    .act_tvalid     (act_tvalid),
    .act_tready     (act_tready),
    .act_tdata      (act_tdata),
    .config_applied (config_applied),
    .op_valid       (action_valid),
    .op             (action_op),
    .op_take        (action_take)
  );

  oec_rpt_decode u_rpt_decode (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .ready_gate_n   (rst_n),
    .accept_enable  (accept_enable),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .rx_tuser       (rx_tuser),
    .config_applied (config_applied),
    .op_valid       (report_valid),
    .op             (report_op),
    .op_take        (report_take),
    .drop_count     (rx_drop_count)
  );

  oec_tx_build u_tx_build (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .config_applied (config_applied),
    .result_valid   (result_valid),
    .result         (result),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
    .tx_tdata       (tx_tdata),
    .tx_tkeep       (tx_tkeep),
    .tx_tlast       (tx_tlast),
    .tx_tuser       (tx_tuser),
    .message_sent   (message_sent)
  );

  oec_cpl_build u_cpl_build (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .result_valid    (result_valid),
    .result          (result),
    .cpl_tvalid      (cpl_tvalid),
    .cpl_tready      (cpl_tready),
    .cpl_tdata       (cpl_tdata),
    .completion_sent (completion_sent)
  );

  // Both symbol halves take part in a BIST pass on either of them.
  oec_symtab u_symtab (
    .clk             (clk),
    .read_enable     (symbol_read_enable),
    .read_index      (symbol_read_index),
    .read_entry      (symbol_read_data),
    .write_enable    (symbol_write),
    .write_index     (symbol_index),
    .write_entry     (symbol_entry),
    .bist_enable     (bist_enable[8] || bist_enable[9]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================
  oec_issue u_issue (
    .clk                      (clk),
    .reset_n                  (core_reset_n),
    .action_valid             (action_valid),
    .action_op                (action_op),
    .action_take              (action_take),
    .report_valid             (report_valid),
    .report_op                (report_op),
    .report_take              (report_take),
    .entry_available          (entry_available),
    .free_entry               (free_entry),
    .allocate                 (allocate),
    .message_sent             (message_sent),
    .completion_sent          (completion_sent),
    .message_credit_return    (message_credit_return),
    .completion_credit_return (completion_credit_return),
    .bist_active              (bist_active),
    .bist_enable              (bist_enable[7:0]),
    .bist_write               (bist_write),
    .bist_address             (bist_address),
    .bist_write_data          (bist_write_data),
    .read_busy                (read_busy),
    .even_write_valid         (even_write_valid),
    .even_write_bank          (even_write_bank),
    .even_write_word          (even_write_word),
    .even_write_data          (even_write_data),
    .odd_write_valid          (odd_write_valid),
    .odd_write_bank           (odd_write_bank),
    .odd_write_word           (odd_write_word),
    .odd_write_data           (odd_write_data),
    .bank_enable              (bank_enable),
    .bank_write               (bank_write),
    .bank_address             (bank_address),
    .write_data_even          (write_data_even),
    .write_data_odd           (write_data_odd),
    .issue_valid              (issue_valid),
    .issue_op                 (issue_op),
    .issue_entry              (issue_entry)
  );

  // ==========================================================================
  // Lanes 0 to 3
  // ==========================================================================
  oec_bank_lane u_lane0 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data_even),
    .read_data  (lane_read_data[0])
  );

  oec_bank_lane u_lane1 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data_odd),
    .read_data  (lane_read_data[1])
  );

  oec_bank_lane u_lane2 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data_even),
    .read_data  (lane_read_data[2])
  );

  oec_bank_lane u_lane3 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data_odd),
    .read_data  (lane_read_data[3])
  );

  // ==========================================================================
  // Switched region, lanes 4 to 7
  // ==========================================================================
  oec_clock_gate u_region_clock_gate (
    .clk         (clk),
    .enable      (region_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  // The gate passes an edge only where its enable, sampled before the edge,
  // or scan_en was high, core reset included.
  region_clock_stopped : assert property (
    @(posedge region_clk) $isunknown(region_clock_enable) || region_clock_enable || scan_en
  );

  // With the sequencer OFF, core reset included, the region may be unpowered
  // and its clock buffers lie on VDD_SW, so only scan_en opens the gate. Both
  // checks read the values sampled before the edge and start once those are
  // known, from the first clk edge of the power-on reset.
  region_clock_off : assert property (
    @(posedge region_clk) $isunknown(region_state) || region_state != 2'd0 || scan_en
  );

  assign region_reset_n = core_reset_n && control_region_reset_n;

  oec_bank_region u_bank_region (
    .clk             (region_clk),
    .reset_n         (region_reset_n),
    .enable          (bank_enable[7:4]),
    .write           (bank_write[7:4]),
    .address         (bank_address[7:4]),
    .write_data_even (write_data_even),
    .write_data_odd  (write_data_odd),
    .read_data       (region_read_data),
    .scan_out        (region_scan_out)
  );

  oec_iso_clamp u_scan_clamp (
    .data_in  (region_scan_out),
    .clamp_n  (clamp_n),
    .data_out (scan_out[7])
  );

  // Chains 0 to 6 are stitched in the layout, which also connects scan_in.
  assign scan_out[6:0] = 7'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Read, merge and modify
  // ==========================================================================
  oec_read_mux u_read_mux (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .lane_read_data     (lane_read_data),
    .region_read_data   (region_read_data),
    .clamp_n            (clamp_n),
    .bank_read_data     (bank_read_data),
    .issue_valid        (issue_valid),
    .issue_op           (issue_op),
    .issue_entry        (issue_entry),
    .read_valid         (read_valid),
    .read_op            (read_op),
    .read_entry         (read_entry),
    .read_word0         (read_word0),
    .read_word1         (read_word1),
    .symbol_read_enable (symbol_read_enable),
    .symbol_read_index  (symbol_read_index)
  );

  oec_window u_window (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .entry_available  (entry_available),
    .free_entry       (free_entry),
    .allocate         (allocate),
    .update_valid     (update_valid),
    .update_entry     (update_entry),
    .update_keep      (update_keep),
    .update_bank      (update_bank),
    .update_word      (update_word),
    .update_content   (update_content),
    .entry_live       (entry_live),
    .entry_bank       (entry_bank),
    .entry_word       (entry_word),
    .entry_content    (entry_content),
    .read_busy        (read_busy),
    .even_write_valid (even_write_valid),
    .even_write_bank  (even_write_bank),
    .even_write_word  (even_write_word),
    .even_write_data  (even_write_data),
    .odd_write_valid  (odd_write_valid),
    .odd_write_bank   (odd_write_bank),
    .odd_write_word   (odd_write_word),
    .odd_write_data   (odd_write_data),
    .empty            (pipeline_idle)
  );

  oec_merge u_merge (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .read_valid       (read_valid),
    .read_op          (read_op),
    .read_entry       (read_entry),
    .read_word0       (read_word0),
    .read_word1       (read_word1),
    .entry_live       (entry_live),
    .entry_bank       (entry_bank),
    .entry_word       (entry_word),
    .entry_content    (entry_content),
    .merge_valid      (merge_valid),
    .merge_op         (merge_op),
    .merge_entry      (merge_entry),
    .merge_word0      (merge_word0),
    .merge_word1      (merge_word1),
    .merge_tag_equal0 (merge_tag_equal0),
    .merge_tag_equal1 (merge_tag_equal1),
    .merge_same_id    (merge_same_id)
  );

  oec_modify u_modify (
    .clk                      (clk),
    .reset_n                  (core_reset_n),
    .merge_valid              (merge_valid),
    .merge_op                 (merge_op),
    .merge_entry              (merge_entry),
    .merge_word0              (merge_word0),
    .merge_word1              (merge_word1),
    .merge_tag_equal0         (merge_tag_equal0),
    .merge_tag_equal1         (merge_tag_equal1),
    .merge_same_id            (merge_same_id),
    .symbol_entry             (symbol_read_data),
    .result_valid             (result_valid),
    .result                   (result),
    .update_valid             (update_valid),
    .update_entry             (update_entry),
    .update_keep              (update_keep),
    .update_bank              (update_bank),
    .update_word              (update_word),
    .update_content           (update_content),
    .message_credit_return    (message_credit_return),
    .completion_credit_return (completion_credit_return),
    .occupancy_insert         (occupancy_insert),
    .occupancy_release        (occupancy_release),
    .occupancy_bank           (occupancy_bank)
  );

  oec_occupancy u_occupancy (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .insert         (occupancy_insert),
    .release_record (occupancy_release),
    .bank           (occupancy_bank),
    .clear          (occupancy_clear),
    .occupancy      (occupancy)
  );

  // ==========================================================================
  // Control
  // ==========================================================================
  // Every operation holds a window entry from issue until it leaves modify,
  // so an empty window means that the pipeline has drained.
  // The ring output closes with the raw ring reset, ahead of the synchronized
  // one that stops the node two ring_clk cycles later.
  logic ring_valid;

  assign ring_out_valid = ring_valid & ring_rst_n;

  oec_control u_control (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .ring_clk            (ring_clk),
    .ring_reset_n        (ring_reset_n),
    .test_mode           (test_mode),
    .test_iso_en         (test_iso_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_valid),
    .ring_out_data       (ring_out_data),
    .action_pending      (action_valid),
    .report_pending      (report_valid),
    .pipeline_idle       (pipeline_idle),
    .occupancy           (occupancy),
    .rx_drop_count       (rx_drop_count),
    .config_applied      (config_applied),
    .accept_enable       (accept_enable),
    .occupancy_clear     (occupancy_clear),
    .clamp_n             (clamp_n),
    .region_clock_enable (region_clock_enable),
    .region_reset_n      (control_region_reset_n),
    .region_state        (region_state),
    .bist_active         (bist_active),
    .bist_enable         (bist_enable),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_data     (bist_write_data),
    .bank_read_data      (bank_read_data),
    .symbol_read_data    (symbol_read_data),
    .symbol_write        (symbol_write),
    .symbol_index        (symbol_index),
    .symbol_entry        (symbol_entry)
  );

endmodule
