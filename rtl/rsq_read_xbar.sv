// ----------------------------------------------------------------------------
// rsq_read_xbar.sv
// Read requests to the banks and return multiplexer
// ----------------------------------------------------------------------------

module rsq_read_xbar
  import rsq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Output walker
  input  logic                             deq_valid,
  input  logic [CELL_ID_BITS-1:0]          deq_cell,
  input  logic                             deq_read,
  input  logic                             deq_sop,
  input  logic                             deq_eop,

  // Bank requests
  output logic [PLANES-1:0]                rd_en,
  output logic [PLANES-1:0]                rd_free,
  output logic [7:0]                       rd_slot,

  // Bank returns
  input  logic [PLANES-1:0]                rd_valid,
  input  logic [PLANES-1:0][CELL_BITS-1:0] rd_data,
  input  logic [PLANES-1:0]                rd_err,

  // Returned cell
  output logic                             ret_valid,
  output logic [CELL_BITS-1:0]             ret_data,
  output logic                             ret_sop,
  output logic                             ret_eop,
  output logic                             ret_err
);

  localparam int BANKS = PLANES;

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic [BANKS-1:0] deq_bank;
  logic [1:0]       request_marks;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      deq_bank[b] = deq_cell[CELL_ID_BITS-1:8] == 2'(b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en   <= '0;
      rd_free <= '0;
    end else begin
      rd_en   <= (deq_valid && deq_read) ? deq_bank : '0;
      rd_free <= deq_valid ? deq_bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    rd_slot       <= deq_cell[7:0];
    request_marks <= {deq_sop, deq_eop};
  end

  // ==========================================================================
  // Return tracking
  // ==========================================================================

  // The bank answers three cycles after the request, so the one-hot bank
  // and the packet marks travel alongside and select the return.
  localparam int TRACK = 3;

  logic [TRACK-1:0][BANKS-1:0] track_bank;
  logic [TRACK-1:0][1:0]       track_marks;

  always_ff @(posedge clk) begin
    if (!rst_n)
      track_bank <= '0;
    else
      track_bank <= {track_bank[TRACK-2:0], rd_en};
  end

  always_ff @(posedge clk) begin
    track_marks <= {track_marks[TRACK-2:0], request_marks};
  end

  logic [BANKS-1:0] return_bank;
  logic             return_valid;

  assign return_bank  = track_bank[TRACK-1];
  assign return_valid = |return_bank;

  // The return select drives every bit of the return multiplexer. From one
  // register per bank it reached the 512 multiplexers through a fanout tree
  // of five levels and missed setup at the top's placement by 14.9 ps (run
  // 169). Each group of 64 bits therefore has its own copy of the last
  // stage, placed by the multiplexers that it drives. The copies are kept
  // apart in synthesis, which would otherwise merge equal registers.
  localparam int GROUP_BITS = 64;
  localparam int GROUPS     = CELL_BITS / GROUP_BITS;

  logic [GROUPS-1:0][BANKS-1:0] return_select;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      return_select <= '0;
    else
      return_select <= {GROUPS{track_bank[TRACK-2]}};
  end

  // ==========================================================================
  // Return register
  // ==========================================================================

  logic [CELL_BITS-1:0] return_data;
  logic                 return_err;
  logic                 return_clk;

  // Each bit is selected by the copy of its group.
  logic [BANKS-1:0][CELL_BITS-1:0] return_mask;

  for (genvar g = 0; g < GROUPS; g++) begin : g_return_group
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign return_mask[b][g*GROUP_BITS +: GROUP_BITS] = {GROUP_BITS{return_select[g][b]}};
    end
  end

  always_comb begin
    return_data = '0;
    for (int b = 0; b < BANKS; b++)
      return_data |= rd_data[b] & return_mask[b];
  end

  assign return_err = |(rd_err & return_bank);

  rsq_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (return_valid),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_valid <= 1'b0;
    else
      ret_valid <= return_valid;
  end

  always_ff @(posedge return_clk) begin
    ret_data <= return_data;
    ret_err  <= return_err;
    {ret_sop, ret_eop} <= track_marks[TRACK-1];
  end

  // Return timing
  // The checks start at the first reset, because the registers power up at
  // any value and the reset can reach this module through a register.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking)
      assert (rd_valid == return_bank) else $error("bank return out of step with its request");
  end

  // The copies of the select always equal the last stage of the tracking.
  always @(posedge clk) begin
    if (rst_n && checking)
      for (int g = 0; g < GROUPS; g++)
        assert (return_select[g] == return_bank) else $error("return select copy %0d differs from the return bank", g);
  end

endmodule
