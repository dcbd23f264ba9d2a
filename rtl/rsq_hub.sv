// ----------------------------------------------------------------------------
// rsq_hub.sv
// Merge arbiter, bank choice and write broadcast
// ----------------------------------------------------------------------------

module rsq_hub
  import rsq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [15:0]                      time_now,

  // Receive queues
  input  logic [PLANES-1:0]                rx_valid,
  input  logic [PLANES-1:0][CODE_BITS-1:0] rx_data,
  output logic [PLANES-1:0]                rx_take,

  // Write broadcast
  output logic [PLANES-1:0]                wr_en,
  output logic [7:0]                       wr_slot,
  output logic [CODE_BITS-1:0]             wr_data,

  // Free slot prefetch
  input  logic [PLANES-1:0]                fs_valid,
  input  logic [PLANES-1:0][7:0]           fs_slot,
  output logic [PLANES-1:0]                fs_credit,

  // Calendar
  input  logic                             ins_stall,
  input  logic [15:0]                      ins_limit,
  input  logic                             ins_open,
  output logic                             ins_far,
  output logic [15:0]                      ins_far_ts,
  output logic                             ins_hold,
  input  logic                             deq_ann_valid,
  input  logic [1:0]                       deq_ann_bank,
  output logic                             ins_valid,
  output logic [CELL_ID_BITS-1:0]          ins_cell,
  output logic [15:0]                      ins_ts,
  output logic [7:0]                       ins_ctx,
  output logic                             ins_sop,
  output logic                             ins_eop,

  // Error injection
  input  logic                             inject_write,
  input  logic [1:0]                       inject_value,
  output logic [1:0]                       inject_state
);

  localparam int BANKS = PLANES;

  // ==========================================================================
  // Receive heads
  // ==========================================================================

  // The heads cross the spine in a cycle of their own, and every use below
  // reads these copies. A bank's head changes only when it has none or when
  // a pop becomes visible, which is in the third cycle after the decision,
  // so a copy loads only in those cycles.
  logic [PLANES-1:0]                take_before;
  logic [PLANES-1:0]                take_earlier;
  logic [PLANES-1:0]                head_valid;
  logic [PLANES-1:0][CODE_BITS-1:0] head_data;
  logic [PLANES-1:0]                head_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= '0;
    else
      head_valid <= rx_valid;
  end

  assign head_load = ~head_valid | take_earlier;

  for (genvar p = 0; p < PLANES; p++) begin : g_head
    logic                 head_clk;
    logic [CODE_BITS-1:0] head_copy;

    rsq_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load[p]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_copy <= rx_data[p];
    end

    assign head_data[p] = head_copy;
  end

  // ==========================================================================
  // Plane choice
  // ==========================================================================

  // A plane taken in one of the three decisions before still shows its old
  // head, so it must sit out until the pop reaches the copy. A head must
  // also fit the calendar's window.
  logic [PLANES-1:0] head_fit;
  logic [PLANES-1:0] plane_eligible;
  logic [PLANES-1:0] plane_grant;
  logic [1:0]        plane_last;
  logic              plane_found;

  assign plane_eligible = head_valid & ~rx_take & ~take_before & ~take_earlier & head_fit;

  always_comb begin
    plane_grant = '0;
    plane_found = 1'b0;
    for (int step = 1; step <= PLANES; step++) begin
      if (!plane_found && plane_eligible[2'(plane_last + step)]) begin
        plane_grant[2'(plane_last + step)] = 1'b1;
        plane_found = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bank choice
  // ==========================================================================

  logic             announce_valid;
  logic [1:0]       announce_bank;
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] bank_avoid;
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] bank_grant;
  logic [1:0]       bank_last;
  logic [1:0]       bank_index;
  logic             bank_found;

  // The top holds every bank's write for one cycle in its write stage, so a
  // write decided in this cycle reaches its bank's macro in the same cycle
  // as a read that the calendar announces in this cycle. The announcement
  // is therefore used as it arrives, from the calendar's output register.
  assign announce_valid = deq_ann_valid;
  assign announce_bank  = deq_ann_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_avoid[b] = announce_valid && announce_bank == 2'(b);
  end

  assign bank_open = bank_ready & ~bank_avoid;

  // Preference rotates past the last bank written, so writes spread evenly
  // and each queue has time to refill.
  always_comb begin
    bank_grant = '0;
    bank_index = '0;
    bank_found = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      if (!bank_found && bank_open[2'(bank_last + step)]) begin
        bank_grant[2'(bank_last + step)] = 1'b1;
        bank_index = 2'(bank_last + step);
        bank_found = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Calendar window
  // ==========================================================================

  // A head fits when its stamp files at or before the calendar's limit, or
  // when every stamp does. Both tests are registered for each plane and used
  // in the next cycle, while the head has not changed, so the plane choice
  // reads only flip-flops. A head that has just arrived waits one cycle for
  // its compare unless ins_open was set, which costs nothing outside the
  // holds of the output. The window is then one cycle older, which only
  // holds a head back, because it never moves back, and ins_open leads the
  // filing by enough cycles to cover the extra one.
  //
  // The calendar files a stamp that reads as ahead of its time_now at that
  // time_now, and a stamp 2^15 or more cycles old reads so. Such a head is
  // judged here at time_now plus the cycles until the calendar judges it,
  // so the filing time that the calendar chooses is never later than the
  // one judged here.
  localparam logic [15:0] JUDGE_LEAD = 16'd8;

  logic [15:0]             judge_time;
  logic [PLANES-1:0][15:0] head_ts;
  logic [PLANES-1:0][15:0] file_ts;
  logic [PLANES-1:0]       head_below;
  logic [PLANES-1:0]       head_fits;

  // time_now steps by one a cycle, so the judge time is registered from the
  // port one ahead, which keeps the input's budget and the adder off the
  // window compares and the search for the earliest head.
  always_ff @(posedge clk) begin
    judge_time <= time_now + JUDGE_LEAD + 16'd1;
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_fit
    assign head_ts[p]    = head_data[p][HDR_TS_LSB +: 16];
    assign file_ts[p]    = ($signed(judge_time - head_ts[p]) < 16'sd0) ? judge_time : head_ts[p];
    assign head_below[p] = !($signed(ins_limit - file_ts[p]) < 16'sd0);
    assign head_fits[p]  = ins_open || head_below[p];
  end

  // A copy that loads at the end of this cycle belongs to the plane taken
  // three decisions before, or shows no head to compare.
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_fit <= '0;
    else
      head_fit <= (head_valid & ~take_earlier & head_below) | {PLANES{ins_open}};
  end

  // When at least one plane shows a head and no head fits, the calendar is
  // asked for a new offset that files the earliest of them next. A plane
  // without a head gives no stamp, since every later cell on it files at
  // R less its own delay under the new offset. No plane was taken in the
  // three decisions before, so a copy loads at the end of this cycle only
  // into an empty plane. The judged stamps of the copies one cycle later
  // are registered with their valid bits, and searched in the cycle after
  // that, so that the judge compare and the search for the earliest head
  // are in two cycles and the wires from the far banks end at the copies.
  // A merge in any of these cycles cancels the calendar's switch, which
  // then asks again.
  logic                    far_found;
  logic                    far_judged;
  logic [PLANES-1:0][15:0] judged_ts;
  logic [PLANES-1:0]       judged_valid;
  logic [15:0]             early_ts [2];
  logic [1:0]              early_valid;
  logic [15:0]             earliest_ts;
  logic                    all_far;

  assign all_far = (|head_valid) && (rx_take == '0) && (take_before == '0) && (take_earlier == '0)
                   && ((head_fits & head_valid) == '0) && !ins_open && !ins_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_found  <= 1'b0;
      far_judged <= 1'b0;
    end else begin
      far_found  <= all_far;
      far_judged <= far_found && (|head_valid) && !ins_stall;
    end
  end

  always_ff @(posedge clk) begin
    judged_ts    <= file_ts;
    judged_valid <= head_valid;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      early_valid[k] = judged_valid[2*k] || judged_valid[2*k+1];
      if (!judged_valid[2*k])
        early_ts[k] = judged_ts[2*k+1];
      else if (!judged_valid[2*k+1])
        early_ts[k] = judged_ts[2*k];
      else
        early_ts[k] = ($signed(judged_ts[2*k+1] - judged_ts[2*k]) < 16'sd0) ? judged_ts[2*k+1] : judged_ts[2*k];
    end
    if (!early_valid[0])
      earliest_ts = early_ts[1];
    else if (!early_valid[1])
      earliest_ts = early_ts[0];
    else
      earliest_ts = ($signed(early_ts[1] - early_ts[0]) < 16'sd0) ? early_ts[1] : early_ts[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ins_far <= 1'b0;
    else
      ins_far <= far_judged && !ins_stall;
  end

  always_ff @(posedge clk) begin
    ins_far_ts <= earliest_ts;
  end

  // ==========================================================================
  // Merge decision
  // ==========================================================================

  logic merge;

  assign merge = plane_found && bank_found && !ins_stall;

  // A head that fits but finds no free slot holds the merge. The calendar
  // stops R while that lasts, so the waiting cells do not age.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ins_hold <= 1'b0;
    else
      ins_hold <= plane_found && !bank_found && !ins_stall;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_take      <= '0;
      take_before  <= '0;
      take_earlier <= '0;
      wr_en        <= '0;
      ins_valid    <= 1'b0;
      plane_last   <= '0;
      bank_last    <= '0;
    end else begin
      rx_take      <= merge ? plane_grant : '0;
      take_before  <= rx_take;
      take_earlier <= take_before;
      wr_en        <= merge ? bank_grant : '0;
      ins_valid    <= merge;

      if (merge) begin
        bank_last <= bank_index;
        for (int p = 0; p < PLANES; p++)
          if (plane_grant[p])
            plane_last <= 2'(p);
      end
    end
  end

  // One pulse per slot taken from a queue, which is exactly a write.
  assign fs_credit = wr_en;

  // ==========================================================================
  // Free slot queues
  // ==========================================================================

  logic [BANKS-1:0][7:0] bank_head;
  logic [7:0]            slot_chosen;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    rsq_hub_slot_queue u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .fs_valid (fs_valid[b]),
      .fs_slot  (fs_slot[b]),
      .pop      (merge && bank_grant[b]),
      .ready    (bank_ready[b]),
      .head     (bank_head[b])
    );
  end

  always_comb begin
    slot_chosen = '0;
    for (int b = 0; b < BANKS; b++)
      slot_chosen |= bank_head[b] & {8{bank_grant[b]}};
  end

  // ==========================================================================
  // Error injection
  // ==========================================================================

  // A write in the cycle of a merge leaves the merged cell with the old
  // setting and holds the new one for the next cell.
  logic [1:0] inject_mask;

  always_ff @(posedge clk) begin
    if (!rst_n)
      inject_state <= '0;
    else if (inject_write)
      inject_state <= inject_value;
    else if (merge)
      inject_state <= '0;
  end

  assign inject_mask = {inject_state[1], inject_state[1] | inject_state[0]};

  // ==========================================================================
  // Write crossbar
  // ==========================================================================

  logic [CODE_BITS-1:0] cell_chosen;
  logic                 payload_clk;
  logic [1:0]           write_bank;
  logic [1:0]           flipped;

  always_comb begin
    cell_chosen = '0;
    for (int p = 0; p < PLANES; p++)
      cell_chosen |= head_data[p] & {CODE_BITS{plane_grant[p]}};
  end

  rsq_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (merge),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    wr_data    <= cell_chosen ^ {{(CODE_BITS-2){1'b0}}, inject_mask};
    wr_slot    <= slot_chosen;
    write_bank <= bank_index;
    flipped    <= inject_mask;
  end

  // ==========================================================================
  // Insert descriptor
  // ==========================================================================

  // The descriptor shares the broadcast register. Timestamp bits 1:0 are
  // restored here because an injected error flips them in the stored cell.
  assign ins_cell = {write_bank, wr_slot};
  assign ins_ts   = {wr_data[HDR_TS_LSB+15:HDR_TS_LSB+2], wr_data[HDR_TS_LSB+1:HDR_TS_LSB] ^ flipped};
  assign ins_ctx  = wr_data[HDR_PRIO_LSB+1:HDR_SRC_LSB];
  assign ins_sop  = wr_data[HDR_SOP];
  assign ins_eop  = wr_data[HDR_EOP];

endmodule
