// ----------------------------------------------------------------------------
// rsq_hub_slot_queue.sv
// Prefetched free slots of one bank
// ----------------------------------------------------------------------------

module rsq_hub_slot_queue
  import rsq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fs_valid,
  input  logic [7:0] fs_slot,

  input  logic       pop,
  output logic       ready,
  output logic [7:0] head
);

  localparam int DEPTH = FS_CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic [DEPTH-1:0][7:0]  entry;
  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS-1:0]  read_index;
  logic [INDEX_BITS:0]    count;

  always_ff @(posedge clk) begin
    if (fs_valid)
      entry[write_index] <= fs_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (fs_valid)
        write_index <= write_index + 1'b1;

      if (pop)
        read_index <= read_index + 1'b1;

      if (fs_valid && !pop)
        count <= count + 1'b1;
      else if (!fs_valid && pop)
        count <= count - 1'b1;
    end
  end

  assign ready = (count != '0);
  assign head  = entry[read_index];

  // Credit bound
  // The checks start at the first reset, because the registers power up at
  // any value and the reset can reach this module through a register.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(pop && count == '0)) else $error("slot queue popped while empty");
      assert (!(fs_valid && !pop && count == DEPTH[INDEX_BITS:0])) else $error("slot queue overflow");
    end
  end

endmodule
