// ============================================================================
// oec_control.sv  Configuration, region power and memory test control
// ============================================================================

module oec_control
  import oec_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                ring_clk,
  input  logic                ring_reset_n,
  input  logic                test_mode,
  input  logic                test_iso_en,

  // ring
  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,

  // pipeline state
  input  logic                action_pending,
  input  logic                report_pending,
  input  logic                pipeline_idle,
  input  logic [7:0][8:0]     occupancy,
  input  logic [15:0]         rx_drop_count,

  // configuration and ports
  output config_t             config_applied,
  output logic                accept_enable,
  output logic [7:0]          occupancy_clear,

  // region
  output logic                clamp_n,
  output logic                region_clock_enable,
  output logic                region_reset_n,
  output logic [1:0]          region_state,

  // clear and memory test access
  output logic                bist_active,
  output logic [9:0]          bist_enable,
  output logic                bist_write,
  output logic [7:0]          bist_address,
  output logic [127:0]        bist_write_data,
  input  logic [7:0][127:0]   bank_read_data,
  input  logic [127:0]        symbol_read_data,

  // symbol table writes
  output logic                symbol_write,
  output logic [7:0]          symbol_index,
  output logic [127:0]        symbol_entry
);

  // ==========================================================================
  // Crossing words
  // ==========================================================================

  typedef struct packed {
    logic         banks_valid;
    config_t      settings;
    logic         mbist_start;
    logic         symbol_write;
    logic [7:0]   symbol_index;
    logic [127:0] symbol_entry;
  } image_t;

  typedef struct packed {
    config_t        applied;
    logic [1:0]     seq_state;
    logic           change_active;
    logic [2:0]     refusal;
    logic [15:0]    change_count;
    logic           mbist_busy;
    logic           mbist_done;
    logic           mbist_fail;
    logic [3:0]     first_fail;
    logic [15:0]    rx_drops;
    logic [7:0][8:0] occupancy;
    logic           reply;
    logic           image_request;
  } status_t;

  image_t  ring_image;
  image_t  core_image;
  status_t core_status;
  status_t ring_status;

  logic image_send;
  logic image_idle;
  logic core_restart;
  logic status_valid;
  logic image_ready;
  logic image_valid;
  logic status_taken;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  oec_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .reset_n              (ring_reset_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .image_send           (image_send),
    .image_idle           (image_idle),
    .core_restart         (core_restart),
    .image_banks_valid    (ring_image.banks_valid),
    .image_config         (ring_image.settings),
    .image_mbist_start    (ring_image.mbist_start),
    .image_symbol_write   (ring_image.symbol_write),
    .image_symbol_index   (ring_image.symbol_index),
    .image_symbol_entry   (ring_image.symbol_entry),
    .status_valid         (status_valid),
    .status_applied       (ring_status.applied),
    .status_seq_state     (ring_status.seq_state),
    .status_change_active (ring_status.change_active),
    .status_refusal       (ring_status.refusal),
    .status_change_count  (ring_status.change_count),
    .status_mbist_busy    (ring_status.mbist_busy),
    .status_mbist_done    (ring_status.mbist_done),
    .status_mbist_fail    (ring_status.mbist_fail),
    .status_first_fail    (ring_status.first_fail),
    .status_rx_drops      (ring_status.rx_drops),
    .status_occupancy     (ring_status.occupancy),
    .status_reply         (ring_status.reply),
    .status_image_request (ring_status.image_request)
  );

  // ==========================================================================
  // Crossing
  // ==========================================================================

  oec_cfg_sync #(
    .IMAGE_WIDTH  ($bits(image_t)),
    .STATUS_WIDTH ($bits(status_t))
  ) u_cfg_sync (
    .clk          (clk),
    .reset_n      (reset_n),
    .ring_clk     (ring_clk),
    .ring_reset_n (ring_reset_n),
    .image_send   (image_send),
    .image_in     (ring_image),
    .image_idle   (image_idle),
    .core_restart (core_restart),
    .status_valid (status_valid),
    .status_out   (ring_status),
    .image_ready  (image_ready),
    .image_valid  (image_valid),
    .image_out    (core_image),
    .status_in    (core_status),
    .status_taken (status_taken)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic       power_up;
  logic       power_down;
  logic       sequence_done;
  logic       clear_request;
  logic       clear_done;
  logic       bist_start;
  logic       bist_clear_only;
  logic [9:0] bist_mask;
  logic       bist_done;

  oec_config_ctrl u_config_ctrl (
    .clk                  (clk),
    .reset_n              (reset_n),
    .image_valid          (image_valid),
    .image_ready          (image_ready),
    .image_banks_valid    (core_image.banks_valid),
    .image_config         (core_image.settings),
    .image_mbist_start    (core_image.mbist_start),
    .image_symbol_write   (core_image.symbol_write),
    .image_symbol_index   (core_image.symbol_index),
    .image_symbol_entry   (core_image.symbol_entry),
    .status_taken         (status_taken),
    .status_reply         (core_status.reply),
    .status_image_request (core_status.image_request),
    .status_change_active (core_status.change_active),
    .status_refusal       (core_status.refusal),
    .status_change_count  (core_status.change_count),
    .action_pending       (action_pending),
    .report_pending       (report_pending),
    .pipeline_idle        (pipeline_idle),
    .occupancy            (occupancy),
    .config_applied       (config_applied),
    .accept_enable        (accept_enable),
    .occupancy_clear      (occupancy_clear),
    .power_up             (power_up),
    .power_down           (power_down),
    .sequence_done        (sequence_done),
    .clear_request        (clear_request),
    .clear_done           (clear_done),
    .bist_start           (bist_start),
    .bist_clear_only      (bist_clear_only),
    .bist_mask            (bist_mask),
    .bist_done            (bist_done),
    .symbol_write         (symbol_write),
    .symbol_index         (symbol_index),
    .symbol_entry         (symbol_entry)
  );

  oec_region_seq u_region_seq (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .test_iso_en         (test_iso_en),
    .power_up            (power_up),
    .power_down          (power_down),
    .clear_done          (clear_done),
    .clear_request       (clear_request),
    .sequence_done       (sequence_done),
    .state               (core_status.seq_state),
    .clamp_n             (clamp_n),
    .region_clock_enable (region_clock_enable),
    .region_reset_n      (region_reset_n)
  );

  oec_mbist u_mbist (
    .clk              (clk),
    .reset_n          (reset_n),
    .start            (bist_start),
    .clear_only       (bist_clear_only),
    .mask             (bist_mask),
    .done             (bist_done),
    .bist_active      (bist_active),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_write_data  (bist_write_data),
    .bank_read_data   (bank_read_data),
    .symbol_read_data (symbol_read_data),
    .test_busy        (core_status.mbist_busy),
    .test_done        (core_status.mbist_done),
    .test_fail        (core_status.mbist_fail),
    .first_fail       (core_status.first_fail)
  );

  assign region_state          = core_status.seq_state;
  assign core_status.applied   = config_applied;
  assign core_status.rx_drops  = rx_drop_count;
  assign core_status.occupancy = occupancy;

endmodule
