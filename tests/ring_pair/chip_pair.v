// ============================================================================
// chip_pair.v  Timing netlist of two copies and a ring master
// ============================================================================

module oec_chip_master (
  input  wire       ring_clk,
  input  wire       next_valid,
  input  wire [7:0] next_data,
  output wire       send_valid,
  output wire [7:0] send_data,
  input  wire       return_valid,
  input  wire [7:0] return_data
);

  // Launch registers, toward ring_in of copy 0
  DFFHQNx1_ASAP7_75t_R send_valid_q  (.CLK(ring_clk), .D(next_valid),   .QN(send_valid));
  DFFHQNx1_ASAP7_75t_R send_data_q_0 (.CLK(ring_clk), .D(next_data[0]), .QN(send_data[0]));
  DFFHQNx1_ASAP7_75t_R send_data_q_1 (.CLK(ring_clk), .D(next_data[1]), .QN(send_data[1]));
  DFFHQNx1_ASAP7_75t_R send_data_q_2 (.CLK(ring_clk), .D(next_data[2]), .QN(send_data[2]));
  DFFHQNx1_ASAP7_75t_R send_data_q_3 (.CLK(ring_clk), .D(next_data[3]), .QN(send_data[3]));
  DFFHQNx1_ASAP7_75t_R send_data_q_4 (.CLK(ring_clk), .D(next_data[4]), .QN(send_data[4]));
  DFFHQNx1_ASAP7_75t_R send_data_q_5 (.CLK(ring_clk), .D(next_data[5]), .QN(send_data[5]));
  DFFHQNx1_ASAP7_75t_R send_data_q_6 (.CLK(ring_clk), .D(next_data[6]), .QN(send_data[6]));
  DFFHQNx1_ASAP7_75t_R send_data_q_7 (.CLK(ring_clk), .D(next_data[7]), .QN(send_data[7]));

  // Capture registers, from ring_out of copy 1
  DFFHQNx1_ASAP7_75t_R return_valid_q  (.CLK(ring_clk), .D(return_valid),   .QN());
  DFFHQNx1_ASAP7_75t_R return_data_q_0 (.CLK(ring_clk), .D(return_data[0]), .QN());
  DFFHQNx1_ASAP7_75t_R return_data_q_1 (.CLK(ring_clk), .D(return_data[1]), .QN());
  DFFHQNx1_ASAP7_75t_R return_data_q_2 (.CLK(ring_clk), .D(return_data[2]), .QN());
  DFFHQNx1_ASAP7_75t_R return_data_q_3 (.CLK(ring_clk), .D(return_data[3]), .QN());
  DFFHQNx1_ASAP7_75t_R return_data_q_4 (.CLK(ring_clk), .D(return_data[4]), .QN());
  DFFHQNx1_ASAP7_75t_R return_data_q_5 (.CLK(ring_clk), .D(return_data[5]), .QN());
  DFFHQNx1_ASAP7_75t_R return_data_q_6 (.CLK(ring_clk), .D(return_data[6]), .QN());
  DFFHQNx1_ASAP7_75t_R return_data_q_7 (.CLK(ring_clk), .D(return_data[7]), .QN());

endmodule

module oec_chip_pair (
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire       next_valid,
  input  wire [7:0] next_data
);

  wire       send_valid;
  wire [7:0] send_data;
  wire       link_valid;
  wire [7:0] link_data;
  wire       return_valid;
  wire [7:0] return_data;

  oec_chip_master u_ring_master (
    .ring_clk     (ring_clk),
    .next_valid   (next_valid),
    .next_data    (next_data),
    .send_valid   (send_valid),
    .send_data    (send_data),
    .return_valid (return_valid),
    .return_data  (return_data)
  );

  // Copy 0 answers hop 0 and copy 1 hop 1
  oec_top u_oec0 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (send_valid),
    .ring_in_data   (send_data),
    .ring_out_valid (link_valid),
    .ring_out_data  (link_data)
  );

  oec_top u_oec1 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (link_valid),
    .ring_in_data   (link_data),
    .ring_out_valid (return_valid),
    .ring_out_data  (return_data)
  );

endmodule
