// ----------------------------------------------------------------------------
// rsq_reasm.sv
// Context linking, packet close, eviction and timeout
// ----------------------------------------------------------------------------

module rsq_reasm
  import rsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        release_valid,
  input  logic [9:0]  release_cell,
  input  logic [9:0]  release_desc,
  output logic        hold,
  output logic        inject,
  input  logic [9:0]  cfg_reserve,
  input  logic [9:0]  cfg_cell_limit,
  input  logic [15:0] cfg_timeout,
  input  logic [10:0] occupancy,
  output logic        low_free,
  output logic        push_first,
  output logic [22:0] push_first_entry,
  output logic        push_second,
  output logic [22:0] push_second_entry,
  input  logic [5:0]  fifo_free,
  input  logic        evict_done,
  input  logic        output_waiting,
  input  logic        backpressure,
  output logic        plink_wen,
  output logic [9:0]  plink_waddr,
  output logic [9:0]  plink_wdata,
  output logic        ev_evict,
  output logic        ev_limit,
  output logic        ev_timeout,
  output logic        ev_discard,
  output logic        ev_pkts_drop
);

  // Releases that can still push after the free count was sampled: the
  // registered hold, the edge stage, two context stages and the push
  // register, each with up to two pushes
  localparam logic [5:0] PIPE_PUSHES = 6'd10;

  localparam int GROUP  = 4;
  localparam int GROUPS = CONTEXTS / GROUP;

  // Context row {discard, count[9:0], tail[9:0], head[9:0]}, open while the
  // count is not zero
  localparam int ROW_BITS = 31;

  localparam logic [63:0] LOW_LANE  = {32'd0, 1'b0, {ROW_BITS{1'b1}}};
  localparam logic [63:0] HIGH_LANE = {1'b0, {ROW_BITS{1'b1}}, 32'd0};

  // ==========================================================================
  // Context table clear after reset
  // ==========================================================================

  // The CTX macro holds the context state, so its rows are written to zero
  // after every reset, and the walk is held until that is done.
  logic       clearing;
  logic [6:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'h7f)
        clearing <= 1'b0;
    end
  end

  // ==========================================================================
  // Hold and drop requests
  // ==========================================================================

  logic       request_valid;
  logic [7:0] request_ctx;
  logic       request_evict;
  logic       evict_take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold <= 1'b1;
    else
      hold <= clearing || (fifo_free < PIPE_PUSHES);
  end

  assign inject = request_valid && !hold;

  // ==========================================================================
  // Edge stage, CTX read
  // ==========================================================================

  logic       r0_valid;
  logic       r0_drop;
  logic       r0_evict;
  logic [9:0] r0_cell;
  logic [9:0] r0_desc;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r0_valid <= 1'b0;
    else
      r0_valid <= release_valid || inject;
  end

  always_ff @(posedge clk) begin
    r0_drop  <= inject;
    r0_evict <= request_evict;
    r0_cell  <= release_cell;
    r0_desc  <= inject ? {request_ctx, 2'b00} : release_desc;
  end

  logic [63:0] ctx_rdata;
  logic        ctx_wen;
  logic [6:0]  ctx_waddr;
  logic [63:0] ctx_wdata;
  logic [63:0] ctx_wmask;

  rsq_rf_128x64 u_ctx (
    .rclk      (clk),
    .wclk      (clk),
    .scan_en   (scan_en),
    .ren_in    (r0_valid),
    .raddr_in  (r0_desc[9:3]),
    .rdata_out (ctx_rdata),
    .wen_in    (ctx_wen),
    .waddr_in  (ctx_waddr),
    .wdata_in  (ctx_wdata),
    .wmask_in  (ctx_wmask)
  );

  // ==========================================================================
  // Context stage
  // ==========================================================================

  logic                r1_valid;
  logic                r1_drop;
  logic                r1_evict;
  logic [9:0]          r1_cell;
  logic [7:0]          r1_ctx;
  logic                r1_sop;
  logic                r1_eop;
  logic                r1_bypass;
  logic [ROW_BITS-1:0] last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid  <= 1'b0;
      r1_bypass <= 1'b0;
    end else begin
      r1_valid  <= r0_valid;
      r1_bypass <= r0_valid && r1_valid && (r1_ctx == r0_desc[9:2]);
    end
  end

  always_ff @(posedge clk) begin
    r1_drop  <= r0_drop;
    r1_evict <= r0_evict;
    r1_cell  <= r0_cell;
    r1_ctx   <= r0_desc[9:2];
    r1_sop   <= r0_desc[1];
    r1_eop   <= r0_desc[0];
  end

  // A row written on the edge of its read comes from the last write
  logic [ROW_BITS-1:0] ctx_lane;
  logic [ROW_BITS-1:0] row;
  logic [9:0]          ctx_head;
  logic [9:0]          ctx_tail;
  logic [9:0]          ctx_count;
  logic                ctx_discard;
  logic                ctx_open;
  logic                ctx_over;
  logic [10:0]         count_next;

  assign ctx_lane    = r1_ctx[0] ? ctx_rdata[32 +: ROW_BITS] : ctx_rdata[ROW_BITS-1:0];
  assign row         = r1_bypass ? last_row : ctx_lane;
  assign ctx_head    = row[9:0];
  assign ctx_tail    = row[19:10];
  assign ctx_count   = row[29:20];
  assign ctx_discard = row[30];
  assign ctx_open    = (ctx_count != '0);
  assign ctx_over    = (ctx_count >= cfg_cell_limit);
  assign count_next  = {1'b0, ctx_count} + 11'd1;

  // Timeout marks, read here so that a drop stands only for the packet that
  // earned it
  logic [CONTEXTS-1:0] mark;
  logic                r1_mark;

  assign r1_mark = mark[r1_ctx];

  logic                first_d;
  logic [22:0]         first_entry_d;
  logic                second_d;
  logic [22:0]         second_entry_d;
  logic [ROW_BITS-1:0] row_new;
  logic                clear_mark;
  logic                drop_missed;

  assign clear_mark = r1_valid && !r1_drop && r1_sop;

  always_comb begin
    first_d        = 1'b0;
    first_entry_d  = '0;
    second_d       = 1'b0;
    second_entry_d = '0;
    plink_wen      = 1'b0;
    row_new        = row;
    drop_missed    = 1'b0;
    ev_evict       = 1'b0;
    ev_limit       = 1'b0;
    ev_timeout     = 1'b0;
    ev_discard     = 1'b0;
    ev_pkts_drop   = 1'b0;

    if (r1_valid && r1_drop) begin
      if (ctx_open && (r1_evict || r1_mark)) begin
        first_d       = 1'b1;
        first_entry_d = {r1_evict, 1'b1, {1'b0, ctx_count}, ctx_head};
        row_new       = {1'b1, 10'd0, ctx_tail, ctx_head};
        ev_evict      = r1_evict;
        ev_timeout    = !r1_evict;
        ev_pkts_drop  = 1'b1;
      end else begin
        drop_missed = r1_evict;
      end
    end else if (r1_valid && r1_sop) begin
      if (ctx_open) begin
        first_d       = 1'b1;
        first_entry_d = {1'b0, 1'b1, {1'b0, ctx_count}, ctx_head};
        ev_pkts_drop  = 1'b1;
      end
      if (r1_eop) begin
        row_new = {1'b0, 10'd0, r1_cell, r1_cell};
        if (ctx_open) begin
          second_d       = 1'b1;
          second_entry_d = {2'b00, 11'd1, r1_cell};
        end else begin
          first_d       = 1'b1;
          first_entry_d = {2'b00, 11'd1, r1_cell};
        end
      end else begin
        row_new = {1'b0, 10'd1, r1_cell, r1_cell};
      end
    end else if (r1_valid && ctx_open) begin
      plink_wen = 1'b1;
      if (ctx_over) begin
        first_d       = 1'b1;
        first_entry_d = {1'b0, 1'b1, count_next, ctx_head};
        row_new       = {!r1_eop, 10'd0, ctx_tail, ctx_head};
        ev_limit      = 1'b1;
        ev_discard    = 1'b1;
        ev_pkts_drop  = 1'b1;
      end else if (r1_eop) begin
        first_d       = 1'b1;
        first_entry_d = {2'b00, count_next, ctx_head};
        row_new       = {1'b0, 10'd0, ctx_tail, ctx_head};
      end else begin
        row_new = {1'b0, count_next[9:0], r1_cell, ctx_head};
      end
    end else if (r1_valid) begin
      first_d       = 1'b1;
      first_entry_d = {1'b0, 1'b1, 11'd1, r1_cell};
      ev_discard    = 1'b1;
      if (ctx_discard && r1_eop)
        row_new = {1'b0, 10'd0, ctx_tail, ctx_head};
    end
  end

  assign plink_waddr = ctx_tail;
  assign plink_wdata = r1_cell;

  // Every context stage writes its row back, changed or not
  assign ctx_wen   = clearing || r1_valid;
  assign ctx_waddr = clearing ? clear_row : r1_ctx[7:1];
  assign ctx_wdata = clearing ? '0 : {2{1'b0, row_new}};
  assign ctx_wmask = clearing  ? (LOW_LANE | HIGH_LANE)
                   : r1_ctx[0] ? HIGH_LANE
                   :             LOW_LANE;

  always_ff @(posedge clk) begin
    last_row <= row_new;
  end

  // ==========================================================================
  // Packet FIFO push register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_first  <= 1'b0;
      push_second <= 1'b0;
    end else begin
      push_first  <= first_d;
      push_second <= second_d;
    end
  end

  always_ff @(posedge clk) begin
    push_first_entry  <= first_entry_d;
    push_second_entry <= second_entry_d;
  end

  // ==========================================================================
  // Cell counts of open contexts for the sweeps
  // ==========================================================================

  // A copy of every row's count, written one cycle after the row, kept in
  // flip-flops because the eviction sweep reads four contexts a cycle
  logic       count_write;
  logic [7:0] count_ctx;
  logic [9:0] count_value;
  logic       count_open;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_write <= 1'b0;
    else
      count_write <= r1_valid;
  end

  always_ff @(posedge clk) begin
    count_ctx   <= r1_ctx;
    count_value <= row_new[29:20];
    count_open  <= (row_new[29:20] != '0);
  end

  logic [9:0] count_data;
  logic       open_data;
  logic [9:0] count_array [CONTEXTS];
  logic       open_array  [CONTEXTS];

  assign count_data = rst_n ? count_value : '0;
  assign open_data  = rst_n && count_open;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_count
    logic       gated_clk;
    logic [9:0] count_held;
    logic       open_held;

    rsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (count_write && count_ctx == 8'(c))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      count_held <= count_data;
      open_held  <= open_data;
    end

    assign count_array[c] = count_held;
    assign open_array[c]  = open_held;
  end

  // ==========================================================================
  // Eviction candidate, four contexts a cycle
  // ==========================================================================

  logic [$clog2(GROUPS)-1:0] group;
  logic [$clog2(GROUPS)-1:0] scan_group;
  logic [9:0]                scan_count [GROUP];
  logic                      scan_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group     <= '0;
      scan_last <= 1'b0;
    end else begin
      group     <= group + 1'b1;
      scan_last <= (group == '1);
    end
  end

  always_ff @(posedge clk) begin
    scan_group <= group;
    for (int k = 0; k < GROUP; k++)
      scan_count[k] <= count_array[{group, 2'(k)}];
  end

  logic [7:0] pair_ctx   [2];
  logic [9:0] pair_count [2];
  logic [7:0] best_ctx;
  logic [9:0] best_count;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (scan_count[2 * p + 1] > scan_count[2 * p]) begin
        pair_ctx[p]   = {scan_group, 2'(2 * p + 1)};
        pair_count[p] = scan_count[2 * p + 1];
      end else begin
        pair_ctx[p]   = {scan_group, 2'(2 * p)};
        pair_count[p] = scan_count[2 * p];
      end
    end
    best_ctx   = (pair_count[1] > pair_count[0]) ? pair_ctx[1] : pair_ctx[0];
    best_count = (pair_count[1] > pair_count[0]) ? pair_count[1] : pair_count[0];
  end

  logic [7:0] group_ctx;
  logic [9:0] group_count;
  logic       group_last;
  logic [7:0] running_ctx;
  logic [9:0] running_count;
  logic       candidate_valid;
  logic [7:0] candidate_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count     <= '0;
      group_last      <= 1'b0;
      running_count   <= '0;
      candidate_valid <= 1'b0;
    end else begin
      group_count <= best_count;
      group_last  <= scan_last;
      if (group_last) begin
        running_count   <= '0;
        candidate_valid <= (group_count > running_count) ? (group_count != '0) : (running_count != '0);
      end else if (group_count > running_count) begin
        running_count <= group_count;
      end
      if (evict_take)
        candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    group_ctx <= best_ctx;
    if (group_last)
      candidate_ctx <= (group_count > running_count) ? group_ctx : running_ctx;
    if (group_count > running_count && !group_last)
      running_ctx <= group_ctx;
  end

  // ==========================================================================
  // Eviction and timeout requests
  // ==========================================================================

  logic        evict_pending;
  logic        sweep_active;
  logic [7:0]  sweep_ctx;
  logic [15:0] epoch;
  logic        sweep_open;
  logic        sweep_expired;
  logic        timeout_take;
  logic [10:0] free_slots;

  assign free_slots = 11'(SLOTS * PLANES) - occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      low_free <= 1'b0;
    else
      low_free <= (free_slots < {1'b0, cfg_reserve});
  end

  // Eviction waits while a complete or errored packet can still free slots.
  // The timeout stands still while backpressure holds the walk, the merge or
  // the output walker, because the missing cells cannot arrive then.
  logic sweep_pause;

  assign sweep_pause   = hold || backpressure;
  assign evict_take    = low_free && !evict_pending && candidate_valid && !request_valid
                      && !output_waiting && !push_first;
  assign sweep_open    = open_array[sweep_ctx];
  assign sweep_expired = sweep_active && sweep_open && mark[sweep_ctx];
  assign timeout_take  = sweep_expired && !request_valid && !evict_take && !sweep_pause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      evict_pending <= 1'b0;
    end else begin
      if (evict_take || timeout_take)
        request_valid <= 1'b1;
      else if (inject)
        request_valid <= 1'b0;
      if (evict_take)
        evict_pending <= 1'b1;
      else if (evict_done || drop_missed)
        evict_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_take) begin
      request_ctx   <= candidate_ctx;
      request_evict <= 1'b1;
    end else if (timeout_take) begin
      request_ctx   <= sweep_ctx;
      request_evict <= 1'b0;
    end
  end

  // The next sweep starts TIMEOUT cycles after the last one ended, and waits
  // on a context whose drop cannot be requested yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_ctx    <= '0;
      epoch        <= '0;
    end else if (!sweep_pause) begin
      if (!sweep_active) begin
        if (epoch >= cfg_timeout) begin
          sweep_active <= 1'b1;
          sweep_ctx    <= '0;
          epoch        <= '0;
        end else begin
          epoch <= epoch + 16'd1;
        end
      end else if (!sweep_expired || timeout_take) begin
        sweep_ctx <= sweep_ctx + 8'd1;
        if (sweep_ctx == 8'hff)
          sweep_active <= 1'b0;
      end
    end
  end

  // The open flag may be a cycle or two old here. A mark set on a packet
  // that has just ended is harmless, because the drop is checked against the
  // context row and the mark again when it reaches the context stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark <= '0;
    end else begin
      if (sweep_active && !sweep_expired && !sweep_pause && !(r1_valid && sweep_ctx == r1_ctx))
        mark[sweep_ctx] <= sweep_open;
      if (clear_mark)
        mark[r1_ctx] <= 1'b0;
    end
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

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(clearing && r1_valid))
        else $error("release reached the context stage while CTX was cleared");
    end
  end

endmodule
