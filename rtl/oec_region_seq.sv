// ============================================================================
// oec_region_seq.sv  Power sequencer of the switched bank region
// ============================================================================

module oec_region_seq #(
  parameter int RESET_CYCLES = 4
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_mode,
  input  logic       test_iso_en,

  // requests from the configuration controller
  input  logic       power_up,
  input  logic       power_down,
  input  logic       clear_done,
  output logic       clear_request,
  output logic       sequence_done,
  output logic [1:0] state,

  // region controls
  output logic       clamp_n,
  output logic       region_clock_enable,
  output logic       region_reset_n
);

  localparam logic [1:0] OFF        = 2'd0;
  localparam logic [1:0] POWER_UP   = 2'd1;
  localparam logic [1:0] ON         = 2'd2;
  localparam logic [1:0] POWER_DOWN = 2'd3;

  logic [1:0] state_q;
  logic       step_q;
  logic [2:0] count_q;
  logic       clamp_n_q;
  logic       region_clock_enable_q;
  logic       region_reset_n_q;

  // OFF, the state from the first cycle of a core reset, holds the region
  // clock stopped. The region takes its reset in POWER_UP, which holds it for
  // RESET_CYCLES edges of the running clock before the clamps open.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q               <= OFF;
      step_q                <= 1'b0;
      count_q               <= '0;
      clamp_n_q             <= 1'b0;
      region_clock_enable_q <= 1'b0;
      region_reset_n_q      <= 1'b0;
      clear_request         <= 1'b0;
      sequence_done         <= 1'b0;
    end else begin
      clear_request <= 1'b0;
      sequence_done <= 1'b0;

      case (state_q)

        OFF: begin
          region_clock_enable_q <= 1'b0;
          if (power_up) begin
            region_clock_enable_q <= 1'b1;
            step_q                <= 1'b0;
            count_q               <= '0;
            state_q               <= POWER_UP;
          end
        end

        // clock on with reset held, release, clear banks 4..7, open clamps
        // The count starts in the cycle the enable reaches the clock gate,
        // so the region sees RESET_CYCLES clock edges with reset held.
        POWER_UP: begin
          if (!step_q) begin
            count_q <= count_q + 3'd1;
            if (count_q == 3'(RESET_CYCLES - 1)) begin
              region_reset_n_q <= 1'b1;
              clear_request    <= 1'b1;
              step_q           <= 1'b1;
            end
          end else if (clear_done) begin
            clamp_n_q     <= 1'b1;
            sequence_done <= 1'b1;
            state_q       <= ON;
          end
        end

        ON: begin
          if (power_down) begin
            clamp_n_q <= 1'b0;
            step_q    <= 1'b0;
            state_q   <= POWER_DOWN;
          end
        end

        // clamps on, reset held with the clock running, clock off
        POWER_DOWN: begin
          if (!step_q) begin
            region_reset_n_q <= 1'b0;
            count_q          <= '0;
            step_q           <= 1'b1;
          end else begin
            count_q <= count_q + 3'd1;
            if (count_q == 3'(RESET_CYCLES - 1)) begin
              region_clock_enable_q <= 1'b0;
              sequence_done         <= 1'b1;
              state_q               <= OFF;
            end
          end
        end

      endcase
    end
  end

  // reset_n is the synchronized core reset, so the clamps close in the clk
  // cycle in which it falls, without waiting for the next edge to clear
  // clamp_n_q.
  assign clamp_n             = test_mode ? !test_iso_en : clamp_n_q && reset_n;
  assign region_clock_enable = region_clock_enable_q;
  assign region_reset_n      = region_reset_n_q;
  assign state               = state_q;

endmodule
