// ----------------------------------------------------------------------------
// rsq_owalk.sv
// Output walker over PLINK with read announce and credits
// ----------------------------------------------------------------------------

module rsq_owalk
  import rsq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [22:0]  head_entry,
  output logic         pop,
  output logic         plink_ren,
  output logic [6:0]   plink_raddr,
  input  logic [127:0] plink_rdata,
  input  logic         credit,
  output logic         evict_done,
  output logic         busy,
  output logic         blocked,
  output logic         deq_ann_valid,
  output logic [1:0]   deq_ann_bank,
  output logic         deq_valid,
  output logic [9:0]   deq_cell,
  output logic         deq_read,
  output logic         deq_sop,
  output logic         deq_eop
);

  // Entry fields {evict, errored, count[10:0], head[9:0]}
  logic [9:0]  entry_head;
  logic [10:0] entry_count;
  logic        entry_errored;
  logic        entry_evict;

  assign entry_head    = head_entry[9:0];
  assign entry_count   = head_entry[20:10];
  assign entry_errored = head_entry[21];
  assign entry_evict   = head_entry[22];

  // ==========================================================================
  // Current cell
  // ==========================================================================

  logic        current_valid;
  logic [9:0]  current_cell;
  logic [7:0]  current_lane;
  logic        current_go;
  logic [10:0] current_left;
  logic        current_more;
  logic        current_errored;
  logic        current_evict;
  logic        current_first;
  logic [3:0]  credits;

  logic        follow;
  logic        issue;
  logic        next_valid;
  logic [9:0]  other_cell;
  logic [9:0]  next_cell;
  logic [7:0]  next_lane;
  logic [10:0] next_left;
  logic        next_more;
  logic        next_errored;
  logic        next_evict;
  logic        next_first;
  logic        next_go;
  logic [3:0]  credits_after;

  assign issue  = current_valid && current_go;
  assign follow = issue && current_more;

  always_comb begin
    pop          = 1'b0;
    next_valid   = current_valid;
    other_cell   = current_cell;
    next_left    = current_left;
    next_more    = current_more;
    next_errored = current_errored;
    next_evict   = current_evict;
    next_first   = current_first;
    if (current_valid && !current_go) begin
      next_valid = 1'b1;
    end else if (current_valid && current_more) begin
      next_left  = current_left - 11'd1;
      next_more  = (current_left != 11'd1);
      next_first = 1'b0;
    end else if (head_valid) begin
      pop          = 1'b1;
      next_valid   = 1'b1;
      other_cell   = entry_head;
      next_left    = entry_count - 11'd1;
      next_more    = (entry_count != 11'd1);
      next_errored = entry_errored;
      next_evict   = entry_evict;
      next_first   = 1'b1;
    end else begin
      next_valid = 1'b0;
    end
  end

  // The PLINK data is late, so it meets only one AND-OR level. Its select is
  // one-hot on {macro, lane} of the current cell and already holds the
  // follow decision. Both the select and the other cell are kept as nets,
  // so that synthesis, which takes every input as arriving at once, cannot
  // fold the cell choice in behind the PLINK data.
  (* keep *) logic [7:0] plink_select;
  (* keep *) logic [9:0] plink_base;

  assign plink_select = current_lane & {8{follow}};
  assign plink_base   = other_cell & {10{!follow}};

  always_comb begin
    next_cell = plink_base;
    for (int k = 0; k < 8; k++)
      next_cell = next_cell | ({10{plink_select[k]}} & plink_rdata[(k / 4) * 64 + (k % 4) * 16 +: 10]);
  end

  always_comb begin
    next_lane = '0;
    next_lane[{next_cell[9], next_cell[1:0]}] = 1'b1;
  end

  // A read takes its credit when announced, one cycle before the request
  assign next_go       = next_valid && (next_errored || credits != '0);
  assign credits_after = credits - 4'(next_go && !next_errored) + 4'(credit);

  // Both macros are read, so the read enable does not wait for the data
  assign plink_ren   = next_valid;
  assign plink_raddr = next_cell[8:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_go    <= 1'b0;
      credits       <= 4'(OUT_CREDITS);
      deq_ann_valid <= 1'b0;
      deq_valid     <= 1'b0;
      evict_done    <= 1'b0;
    end else begin
      current_valid <= next_valid;
      current_go    <= next_go;
      credits       <= credits_after;
      deq_ann_valid <= next_go && !next_errored;
      deq_valid     <= issue;
      evict_done    <= issue && current_evict && !current_more;
    end
  end

  always_ff @(posedge clk) begin
    current_cell    <= next_cell;
    current_lane    <= next_lane;
    current_left    <= next_left;
    current_more    <= next_more;
    current_errored <= next_errored;
    current_evict   <= next_evict;
    current_first   <= next_first;
    deq_ann_bank    <= next_cell[9:8];
    deq_cell        <= current_cell;
    deq_read        <= !current_errored;
    deq_sop         <= current_first;
    deq_eop         <= !current_more;
  end

  // A packet is being read, and its next request waits for a credit
  assign busy    = current_valid;
  assign blocked = current_valid && !current_go;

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

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (32'(credits) + 32'(credit) <= OUT_CREDITS)
        else $error("output credit returned beyond OUT_CREDITS");
      assert (!current_valid || current_more == (current_left != '0))
        else $error("output walker cell count and flag disagree");
    end
  end

endmodule
