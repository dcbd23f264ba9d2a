// ----------------------------------------------------------------------------
// rsq_free_list.sv
// Free-slot list and prefetch to the hub
// ----------------------------------------------------------------------------

module rsq_free_list
  import rsq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] bank_id,
  input  logic       free_valid,
  input  logic [7:0] free_slot,
  input  logic       fs_credit,
  output logic       fs_valid,
  output logic [7:0] fs_slot
);

  logic        credit_return;
  logic [2:0]  credits;
  logic        credit_available;
  logic [8:0]  new_slot;
  logic        counter_active;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        list_ready;
  logic        same_row;
  logic        issue;
  logic        macro_read;
  logic [63:0] write_mask;
  logic [63:0] tail_row;
  logic [7:0]  tail_slot;
  logic [63:0] read_row;
  logic        pick_valid;
  logic        pick_from_macro;
  logic [2:0]  pick_lane;
  logic [7:0]  pick_slot;
  logic [7:0]  macro_slot;

  // ==========================================================================
  // Credits from the hub
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= 1'b0;
    else
      credit_return <= fs_credit;
  end

  assign credit_available = (credits != 3'd0) | credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 3'(FS_CREDITS);
    else
      credits <= credits + 3'(credit_return) - 3'(issue);
  end

  // ==========================================================================
  // List in the register file
  // ==========================================================================

  // Pointers run over 64 rows of eight slots, twice the 256 entries the
  // list can hold, so equal rows always mean a nearly empty list.
  assign write_mask = 64'hFF << {write_pointer[2:0], 3'b000};

  rsq_rf_64x64 u_list (
    .rclk      (clk),
    .wclk      (clk),
    .scan_en   (scan_en),
    .ren_in    (macro_read),
    .raddr_in  (read_pointer[8:3]),
    .rdata_out (read_row),
    .wen_in    (free_valid),
    .waddr_in  (write_pointer[8:3]),
    .wdata_in  ({8{free_slot}}),
    .wmask_in  (write_mask)
  );

  // The row being filled is mirrored here. A read of that row is served
  // from this copy and never from the macro, because the macro may be
  // writing the same row on that edge.
  // Lanes are written one by one rather than through a variable part-select,
  // which some netlist writers turn into a negative-offset select that
  // simulators read as zero.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (free_valid && write_pointer[2:0] == 3'(lane))
        tail_row[8*lane +: 8] <= free_slot;
    end
  end

  assign tail_slot = tail_row[8*read_pointer[2:0] +: 8];

  // ==========================================================================
  // Slot choice
  // ==========================================================================

  assign counter_active = ~new_slot[8];
  assign list_ready     = (read_pointer != write_pointer);
  assign same_row       = (read_pointer[8:3] == write_pointer[8:3]);
  assign issue          = credit_available & (counter_active | list_ready);
  assign macro_read     = issue & ~counter_active & ~same_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_slot      <= 9'd0;
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      pick_valid    <= 1'b0;
    end else begin
      if (issue && counter_active)
        new_slot <= new_slot + 9'd1;
      if (free_valid)
        write_pointer <= write_pointer + 9'd1;
      if (issue && !counter_active)
        read_pointer <= read_pointer + 9'd1;
      pick_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    pick_from_macro <= macro_read;
    pick_lane       <= read_pointer[2:0];
    pick_slot       <= counter_active ? new_slot[7:0] : tail_slot;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  assign macro_slot = read_row[8*pick_lane +: 8];

  always_ff @(posedge clk) begin
    fs_slot <= pick_from_macro ? macro_slot : pick_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fs_valid <= 1'b0;
    else
      fs_valid <= pick_valid;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start at the first reset, because the registers power up at
  // any value and the reset can reach this module through a register.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(credits == 3'(FS_CREDITS) && credit_return && !issue))
        else $error("bank %0d: fs_credit beyond the %0d granted", bank_id, FS_CREDITS);
      assert (!(free_valid && (write_pointer - read_pointer) == 9'(SLOTS)))
        else $error("bank %0d: free list overflow", bank_id);
      assert (!(macro_read && free_valid && read_pointer[8:3] == write_pointer[8:3]))
        else $error("bank %0d: free list row read while it is written", bank_id);
    end
  end

endmodule
