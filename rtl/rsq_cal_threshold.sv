// ----------------------------------------------------------------------------
// rsq_cal_threshold.sv
// Window maxima and release threshold of the calendar
// ----------------------------------------------------------------------------

module rsq_cal_threshold
  import rsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] reference,
  input  logic        sample_valid,
  input  logic [14:0] sample_delay,
  input  logic [15:0] cfg_margin,
  input  logic [15:0] cfg_window,
  output logic [15:0] threshold,
  output logic [14:0] delay_max,
  output logic [15:0] threshold_low,
  output logic        clamp
);

  localparam logic [16:0] T_LIMIT = 17'(CAL_T_LIMIT);

  // ==========================================================================
  // Sample register
  // ==========================================================================

  logic        delay_valid;
  logic [14:0] delay;

  always_ff @(posedge clk) begin
    if (!rst_n)
      delay_valid <= 1'b0;
    else
      delay_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    delay <= sample_delay;
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  // The windows count the steps of R, not clk cycles, so that T holds
  // while R stands still and the waiting cells do not age. One window at
  // most ends in a cycle, however far R moves.
  logic [15:0] reference_last;
  logic [15:0] step;
  logic [16:0] window_sum;
  logic [15:0] window_count;
  logic [15:0] window_last;
  logic        window_end;
  logic [14:0] current_max;
  logic [14:0] previous_max;
  logic [14:0] current_with_cell;

  always_ff @(posedge clk) begin
    reference_last <= reference;
  end

  assign step       = reference - reference_last;
  assign window_sum = {1'b0, window_count} + {1'b0, step};

  assign window_last = (cfg_window == 16'd0) ? 16'd0 : cfg_window - 16'd1;
  assign window_end  = (window_count >= window_last);

  assign current_with_cell = (delay_valid && delay > current_max) ? delay : current_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      current_max  <= '0;
      previous_max <= '0;
    end else if (window_end) begin
      window_count <= '0;
      current_max  <= '0;
      previous_max <= current_with_cell;
    end else begin
      window_count <= window_sum[16] ? 16'hffff : window_sum[15:0];
      current_max  <= current_with_cell;
    end
  end

  // ==========================================================================
  // Threshold and clamp
  // ==========================================================================

  // The larger maximum is registered before the margin is added, so T and the
  // clamp event reach the walk one cycle after the window maxima.
  logic [14:0] larger_cell;
  logic [14:0] larger_next;
  logic [14:0] larger;
  logic [14:0] larger_event;
  logic        event_valid;

  assign larger_cell = (current_with_cell > previous_max) ? current_with_cell : previous_max;
  assign larger_next = window_end ? current_with_cell : larger_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      larger       <= '0;
      larger_event <= '0;
      event_valid  <= 1'b0;
    end else begin
      larger       <= larger_next;
      larger_event <= larger_cell;
      event_valid  <= delay_valid;
    end
  end

  logic [16:0] sum;
  logic [16:0] sum_event;
  logic [16:0] sum_current;
  logic [15:0] threshold_next;
  logic [15:0] threshold_current;

  assign sum         = {2'b00, larger} + {1'b0, cfg_margin};
  assign sum_event   = {2'b00, larger_event} + {1'b0, cfg_margin};
  assign sum_current = {2'b00, current_max} + {1'b0, cfg_margin};

  assign threshold_next    = (sum > T_LIMIT) ? T_LIMIT[15:0] : sum[15:0];
  assign threshold_current = (sum_current > T_LIMIT) ? T_LIMIT[15:0] : sum_current[15:0];

  // Raise test bounds
  // A window that ends in this cycle drops the larger maximum in the next
  // one, before the delays of the cells now in the walk's classify stage
  // reach it, and T follows one cycle later. The walk's raise test is
  // therefore given the maximum and the T that hold after the edge, so that
  // a cell at the edge waits for the T that it raises. The current maximum
  // stands in for the maximum after the edge, since the cell in the sample
  // register can only raise it.
  assign delay_max     = window_end ? current_max : larger;
  assign threshold_low = window_end ? threshold_current : threshold_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= MARGIN_DEFAULT;
      clamp     <= 1'b0;
    end else begin
      threshold <= threshold_next;
      clamp     <= event_valid && (sum_event > T_LIMIT);
    end
  end

endmodule
