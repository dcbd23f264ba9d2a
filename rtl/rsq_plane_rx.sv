// ----------------------------------------------------------------------------
// rsq_plane_rx.sv
// Plane receiver with CRC check, coding and credits
// ----------------------------------------------------------------------------

module rsq_plane_rx
  import rsq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           bank_id,
  input  logic [BEAT_BITS-1:0] plane_data,
  input  logic                 plane_valid,
  output logic                 plane_credit,
  output logic                 rx_valid,
  output logic [CODE_BITS-1:0] rx_data,
  input  logic                 rx_take,
  output logic                 ev_crc_drop
);

  localparam logic [31:0] CRC_SEED    = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int          LANE_BITS   = BEAT_BITS + 16;

  logic [BEAT_BITS-1:0] beat;
  logic                 beat_valid;
  logic [1:0]           beat_index;
  logic [31:0]          crc_seed;
  logic [31:0]          crc_next;
  logic [31:0]          crc_state;
  logic [15:0]          beat_check;
  logic [BEATS-1:0]     lane_load;
  logic [BEATS-1:0]     lane_clk;
  logic [CODE_BITS-1:0] coded_cell;
  logic                 cell_done;
  logic                 crc_good;
  logic                 push;
  logic                 drop;
  logic                 pop;
  logic [1:0]           returned;
  logic                 credit_give;
  logic [2:0]           credit_pending;

  // ==========================================================================
  // Beat register
  // ==========================================================================

  always_ff @(posedge clk) begin
    beat <= plane_data;
  end

  // Beats are dropped here while in reset, and the count restarts at zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
    end else begin
      beat_valid <= plane_valid;
      if (beat_valid)
        beat_index <= beat_index + 2'd1;
    end
  end

  // ==========================================================================
  // CRC and check bytes
  // ==========================================================================

  assign crc_seed = (beat_index == 2'd0) ? CRC_SEED : crc_state;

  rsq_crc32 u_crc (
    .crc_in  (crc_seed),
    .data_in (beat),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (beat_valid)
      crc_state <= crc_next;
  end

  rsq_secded_enc u_encode_low (
    .data_in   (beat[63:0]),
    .check_out (beat_check[7:0])
  );

  rsq_secded_enc u_encode_high (
    .data_in   (beat[127:64]),
    .check_out (beat_check[15:8])
  );

  // ==========================================================================
  // Cell assembly
  // ==========================================================================

  for (genvar k = 0; k < BEATS; k++) begin : g_lane
    assign lane_load[k] = beat_valid & (beat_index == 2'(k));

    rsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_load[k]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[k])
    );

    logic [LANE_BITS-1:0] lane_data;

    always_ff @(posedge lane_clk[k]) begin
      lane_data <= {beat_check, beat};
    end

    assign coded_cell[BEAT_BITS*k +: BEAT_BITS] = lane_data[BEAT_BITS-1:0];
    assign coded_cell[CELL_BITS + 16*k +: 16]   = lane_data[LANE_BITS-1:BEAT_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cell_done <= 1'b0;
    else
      cell_done <= beat_valid & (beat_index == 2'(BEATS - 1));
  end

  // ==========================================================================
  // Check and queue
  // ==========================================================================

  assign crc_good = (crc_state == CRC_RESIDUE);
  assign push     = cell_done & crc_good;
  assign drop     = cell_done & ~crc_good;

  rsq_bank_rx_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .bank_id   (bank_id),
    .push      (push),
    .push_data (coded_cell),
    .rx_take   (rx_take),
    .rx_valid  (rx_valid),
    .rx_data   (rx_data),
    .pop       (pop)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_crc_drop <= 1'b0;
    else
      ev_crc_drop <= drop;
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // A pop and a drop can fall in one cycle, and the six reset credits are
  // held as pending, so the count hands them out one per cycle.
  assign returned    = 2'(pop) + 2'(drop);
  assign credit_give = (credit_pending != 3'd0) | (returned != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 3'(PLANE_CREDITS);
      plane_credit   <= 1'b0;
    end else begin
      credit_pending <= credit_pending + 3'(returned) - 3'(credit_give);
      plane_credit   <= credit_give;
    end
  end

  // The checks start at the first reset, because the registers power up at
  // any value and the reset can reach this module through a register.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(credit_pending == 3'(PLANE_CREDITS) && returned != 2'd0))
        else $error("bank %0d: more plane credits due than were granted", bank_id);
    end
  end

endmodule
