// ----------------------------------------------------------------------------
// rsq_hub_tb.sv
// Unit testbench of the merge hub
// ----------------------------------------------------------------------------

module rsq_hub_tb;

  import rsq_pkg::*;

  localparam int BANKS = PLANES;

  // Cycles from fs_credit visible to the next fs_valid visible, two in the
  // free-slot loop of the specification, section 11.2
  int fs_latency = 2;

  // ==========================================================================
  // Clock, reset and the device
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [PLANES-1:0]                rx_valid;
  logic [PLANES-1:0][CODE_BITS-1:0] rx_data;
  logic [PLANES-1:0]                rx_take;
  logic [BANKS-1:0]                 wr_en;
  logic [7:0]                       wr_slot;
  logic [CODE_BITS-1:0]             wr_data;
  logic [BANKS-1:0]                 fs_valid;
  logic [BANKS-1:0][7:0]            fs_slot;
  logic [BANKS-1:0]                 fs_credit;
  logic                             ins_stall;
  logic [15:0]                      ins_limit;
  logic                             ins_open;
  logic                             ins_far;
  logic [15:0]                      ins_far_ts;
  logic                             ins_hold;
  logic [15:0]                      time_now;
  logic                             deq_ann_valid;
  logic [1:0]                       deq_ann_bank;
  logic                             ins_valid;
  logic [CELL_ID_BITS-1:0]          ins_cell;
  logic [15:0]                      ins_ts;
  logic [7:0]                       ins_ctx;
  logic                             ins_sop;
  logic                             ins_eop;
  logic                             inject_write;
  logic [1:0]                       inject_value;
  logic [1:0]                       inject_state;

  rsq_hub dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .time_now      (time_now),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_take       (rx_take),
    .wr_en         (wr_en),
    .wr_slot       (wr_slot),
    .wr_data       (wr_data),
    .fs_valid      (fs_valid),
    .fs_slot       (fs_slot),
    .fs_credit     (fs_credit),
    .ins_stall     (ins_stall),
    .ins_limit     (ins_limit),
    .ins_open      (ins_open),
    .ins_far       (ins_far),
    .ins_far_ts    (ins_far_ts),
    .ins_hold      (ins_hold),
    .deq_ann_valid (deq_ann_valid),
    .deq_ann_bank  (deq_ann_bank),
    .ins_valid     (ins_valid),
    .ins_cell      (ins_cell),
    .ins_ts        (ins_ts),
    .ins_ctx       (ins_ctx),
    .ins_sop       (ins_sop),
    .ins_eop       (ins_eop),
    .inject_write  (inject_write),
    .inject_value  (inject_value),
    .inject_state  (inject_state)
  );

  // ==========================================================================
  // Test controls
  // ==========================================================================

  int  errors = 0;
  int  cycle = 0;

  // Plane feed: 0 idle, 1 queues kept full, 2 one cell every four cycles,
  // 3 only the queue of plane 0 kept full
  int  feed_mode = 0;
  int  announce_percent = 0;
  int  stall_percent = 0;
  int  offer_percent = 100;

  // Stamps: 0 any value, 1 near time_now, some after it and some about 2^15
  // before it
  int  stamp_mode = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Receive queue model
  // ==========================================================================

  logic [CODE_BITS-1:0] queue [PLANES][$];
  int                   feed_timer [PLANES];
  logic [PLANES-1:0]    pop_next;
  logic [2:0]           take_recent [PLANES];
  int                   cells_made = 0;

  function automatic logic [15:0] near_stamp();
    case ($urandom % 4)
      0:       return time_now - 16'($urandom_range(300));
      1:       return time_now + 16'($urandom_range(24));
      2:       return time_now + 16'h8000 + 16'($urandom_range(120)) - 16'd60;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [CODE_BITS-1:0] random_cell();
    logic [CODE_BITS-1:0] head_cell;
    for (int w = 0; w < CODE_BITS / 32; w++)
      head_cell[32*w +: 32] = $urandom;
    if (stamp_mode == 1)
      head_cell[15:0] = near_stamp();
    return head_cell;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PLANES; p++) begin
        queue[p].delete();
        feed_timer[p] = p;
        take_recent[p] <= '0;
      end
      pop_next <= '0;
      rx_valid <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        if (pop_next[p]) begin
          if (queue[p].size() == 0)
            fail($sformatf("plane %0d taken while empty", p));
          else
            void'(queue[p].pop_front());
        end

        // The hub sees a pop one cycle after the bank does, so a plane sits
        // out three decisions.
        if (rx_take[p] && take_recent[p] != '0)
          fail($sformatf("plane %0d taken again within three decisions", p));
        take_recent[p] <= {take_recent[p][1:0], rx_take[p]};

        if ((feed_mode == 1 || (feed_mode == 3 && p == 0)) && queue[p].size() < RX_QUEUE_DEPTH) begin
          queue[p].push_back(random_cell());
          cells_made++;
        end

        if (feed_mode == 2) begin
          if (feed_timer[p] == 0 && queue[p].size() < RX_QUEUE_DEPTH) begin
            queue[p].push_back(random_cell());
            cells_made++;
          end
          feed_timer[p] = (feed_timer[p] + 1) % BEATS;
        end
      end
      pop_next <= rx_take;

      // An empty queue shows random data, which the hub must ignore
      for (int p = 0; p < PLANES; p++) begin
        rx_valid[p] <= queue[p].size() != 0;
        rx_data[p]  <= (queue[p].size() != 0) ? queue[p][0] : random_cell();
      end
    end
  end

  // ==========================================================================
  // Free slot model of the banks
  // ==========================================================================

  int                    bank_credit [BANKS];
  int                    next_slot [BANKS];
  int                    credit_delay [BANKS][$];
  logic [7:0]            prefetched [BANKS][$];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_credit[b] = FS_CREDITS;
        next_slot[b]   = 0;
        credit_delay[b].delete();
        prefetched[b].delete();
      end
      fs_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (fs_credit[b])
          credit_delay[b].push_back(fs_latency - 1);

        for (int i = 0; i < credit_delay[b].size(); i++)
          credit_delay[b][i]--;

        while (credit_delay[b].size() != 0 && credit_delay[b][0] <= 0) begin
          void'(credit_delay[b].pop_front());
          bank_credit[b]++;
          if (bank_credit[b] > FS_CREDITS)
            fail($sformatf("bank %0d got more credits than it gave slots", b));
        end

        if (bank_credit[b] > 0 && ($urandom % 100) < offer_percent) begin
          fs_valid[b]    <= 1'b1;
          fs_slot[b]     <= 8'(next_slot[b]);
          prefetched[b].push_back(8'(next_slot[b]));
          next_slot[b]   = (next_slot[b] + 1) % SLOTS;
          bank_credit[b]--;
        end else begin
          fs_valid[b] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Calendar model
  // ==========================================================================

  logic [1:0]  read_bank_seen;
  logic        read_valid_seen;
  logic        stall_seen;
  logic [15:0] window_limit = '0;
  logic        window_open = 1'b1;
  logic        far_answer = 1'b0;
  logic [15:0] limit_seen;
  logic [15:0] limit_before;
  logic        open_seen;
  logic        open_before;
  logic [15:0] time_seen;
  logic [15:0] time_before;

  // time_now runs through reset, from a random start
  always @(posedge clk) begin
    time_now    <= time_now + 16'd1;
    time_seen   <= time_now;
    time_before <= time_seen;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      deq_ann_valid      <= 1'b0;
      deq_ann_bank       <= '0;
      ins_stall          <= 1'b0;
      ins_limit          <= '0;
      ins_open           <= 1'b1;
      read_valid_seen    <= 1'b0;
      stall_seen         <= 1'b0;
      limit_seen         <= '0;
      limit_before       <= '0;
      open_seen          <= 1'b1;
      open_before        <= 1'b1;
    end else begin
      ins_limit          <= window_limit;
      ins_open           <= window_open;
      limit_seen         <= ins_limit;
      limit_before       <= limit_seen;
      open_seen          <= ins_open;
      open_before        <= open_seen;
      deq_ann_valid      <= ($urandom % 100) < announce_percent;
      deq_ann_bank       <= 2'($urandom);
      ins_stall          <= ($urandom % 100) < stall_percent;
      read_valid_seen    <= deq_ann_valid;
      read_bank_seen     <= deq_ann_bank;
      stall_seen         <= ins_stall;

      // Offset switch, which moves the limit to the requested stamp plus a
      // lead of up to 15
      if (far_answer && ins_far && $signed(16'(ins_far_ts - window_limit)) > 16'sd0)
        window_limit = ins_far_ts + 16'($urandom_range(15));
    end
  end

  // ==========================================================================
  // Merge, hold and offset request model
  // ==========================================================================

  // The hub judges the heads that the queues showed one cycle before. A head
  // files at its stamp, or at time_now + 8 when the stamp reads as after that,
  // and fits the window when ins_open is high or its filing stamp is not
  // after ins_limit. A plane is eligible while it shows a head, sat out the
  // three decisions before, and its head fitted in the cycle before, unless
  // its copy loaded at the end of that cycle. Only ins_open then makes it fit.
  // A bank is open when its queue holds a slot and it is not the bank
  // announced for a read in the same cycle.
  localparam logic [15:0] JUDGE_LEAD = 16'd8;

  function automatic logic after(input logic [15:0] a, input logic [15:0] b);
    return $signed(16'(b - a)) < 16'sd0;
  endfunction

  function automatic logic [15:0] filing(input logic [15:0] stamp, input logic [15:0] judge);
    return after(stamp, judge) ? judge : stamp;
  endfunction

  logic [PLANES-1:0]       take_seen = '0;
  logic [PLANES-1:0]       take_older = '0;
  logic [PLANES-1:0]       head_seen = '0;
  logic [PLANES-1:0][15:0] stamp_seen = '0;
  logic [PLANES-1:0]       fit_seen = '0;
  logic [BANKS-1:0]        offer_seen = '0;
  int                      slots_ready [BANKS];
  logic                    found_expect = 1'b0;
  logic                    far_stage = 1'b0;
  logic [15:0]             far_ts_stage = '0;
  logic                    far_expect = 1'b0;
  logic [15:0]             far_ts_expect = '0;
  logic                    merge_expect = 1'b0;
  logic                    hold_expect = 1'b0;

  // Coverage figures
  int far_cycles = 0;
  int far_partial = 0;
  int far_judged = 0;
  int held_cycles = 0;
  int judged_heads = 0;
  int judge_decided = 0;
  int hold_cycles = 0;
  int hold_by_read = 0;

  always @(posedge clk) begin
    logic [15:0]       judge;
    logic [15:0]       filed;
    logic [15:0]       earliest;
    logic              earliest_judged;
    logic              any_head;
    logic [PLANES-1:0] below;
    logic [PLANES-1:0] fits;
    logic [PLANES-1:0] eligible;
    logic [BANKS-1:0]  bank_open;
    logic [BANKS-1:0]  bank_filled;
    logic              request;
    logic              merge;
    logic              hold;

    // Heads against the window
    judge           = time_now + JUDGE_LEAD;
    earliest        = '0;
    earliest_judged = 1'b0;
    any_head        = 1'b0;
    for (int p = 0; p < PLANES; p++) begin
      filed    = filing(stamp_seen[p], judge);
      below[p] = !after(filed, ins_limit);
      fits[p]  = ins_open || below[p];
      if (head_seen[p] && (!any_head || after(earliest, filed))) begin
        earliest        = filed;
        earliest_judged = (filed != stamp_seen[p]);
      end
      any_head = any_head || head_seen[p];
    end

    // Free slots, one cycle after they are offered
    for (int b = 0; b < BANKS; b++) begin
      if (rst_n)
        slots_ready[b] = slots_ready[b] + int'(offer_seen[b]) - int'(wr_en[b]);
      else
        slots_ready[b] = 0;
      bank_filled[b] = slots_ready[b] > 0;
      bank_open[b]   = bank_filled[b] && !(deq_ann_valid && deq_ann_bank == 2'(b));
    end

    eligible = head_seen & ~rx_take & ~take_seen & ~take_older & fit_seen;
    merge    = (eligible != '0) && (bank_open != '0) && !ins_stall;
    hold     = (eligible != '0) && (bank_open == '0) && !ins_stall;
    request  = any_head && ((head_seen & fits) == '0) && !ins_open && !ins_stall
               && (rx_take == '0) && (take_seen == '0) && (take_older == '0);

    if (!rst_n) begin
      take_seen    <= '0;
      take_older   <= '0;
      head_seen    <= '0;
      fit_seen     <= '0;
      offer_seen   <= '0;
      found_expect <= 1'b0;
      far_stage    <= 1'b0;
      far_expect   <= 1'b0;
      merge_expect <= 1'b0;
      hold_expect  <= 1'b0;
    end else begin
      if (ins_far !== far_expect)
        fail($sformatf("ins_far %0b, model %0b", ins_far, far_expect));
      else if (far_expect && ins_far_ts != far_ts_expect)
        fail($sformatf("ins_far_ts %0d, model %0d", ins_far_ts, far_ts_expect));
      if (ins_valid !== merge_expect)
        fail($sformatf("ins_valid %0b, model %0b", ins_valid, merge_expect));
      if (ins_hold !== hold_expect)
        fail($sformatf("ins_hold %0b, model %0b", ins_hold, hold_expect));

      // Figures
      if (ins_far)
        far_cycles++;
      if (found_expect && any_head && !ins_stall && head_seen != '1)
        far_partial++;
      if (found_expect && any_head && !ins_stall && earliest_judged)
        far_judged++;
      if ((head_seen & ~fits) != '0)
        held_cycles++;
      for (int p = 0; p < PLANES; p++) begin
        if (head_seen[p] && after(stamp_seen[p], judge)) begin
          judged_heads++;
          if (!ins_open && below[p] == after(stamp_seen[p], ins_limit))
            judge_decided++;
        end
      end
      if (ins_hold)
        hold_cycles++;
      if (hold && bank_filled != '0)
        hold_by_read++;

      take_seen       <= rx_take;
      take_older      <= take_seen;
      head_seen       <= rx_valid;
      for (int p = 0; p < PLANES; p++)
        stamp_seen[p] <= rx_data[p][15:0];
      fit_seen        <= (head_seen & ~take_older & below) | {PLANES{ins_open}};
      offer_seen      <= fs_valid;
      found_expect    <= request;
      far_stage       <= found_expect && any_head && !ins_stall;
      far_ts_stage    <= earliest;
      far_expect      <= far_stage && !ins_stall;
      far_ts_expect   <= far_ts_stage;
      merge_expect    <= merge;
      hold_expect     <= hold;
    end
  end

  // ==========================================================================
  // Error injection model
  // ==========================================================================

  // state_before is the setting in the cycle of the decision, which is the
  // cycle before the write becomes visible.
  logic [1:0] state_before = '0;
  logic       write_before = 1'b0;
  logic [1:0] value_before = '0;
  logic [1:0] expected_flip;
  int         flipped_cells = 0;

  task automatic step_inject_model();
    logic [1:0] state_now;

    expected_flip = {state_before[1], state_before[1] | state_before[0]};

    if (write_before)
      state_now = value_before;
    else if (ins_valid)
      state_now = '0;
    else
      state_now = state_before;

    if (inject_state != state_now)
      fail($sformatf("ECC_INJECT holds %0d, model %0d", inject_state, state_now));

    state_before = state_now;
    write_before = inject_write;
    value_before = inject_value;
  endtask

  // ==========================================================================
  // Checks on every cycle
  // ==========================================================================

  int merges = 0;
  int plane_merges [PLANES];
  int bank_merges [BANKS];

  always @(posedge clk) begin
    if (!rst_n) begin
      state_before = '0;
      write_before = 1'b0;
    end else begin
      cycle++;
      step_inject_model();

      // The top's write stage holds each write one cycle, so a write leaves
      // the hub one cycle after the announcement of the read that it must
      // not meet at the bank.
      if (read_valid_seen && wr_en[read_bank_seen])
        fail($sformatf("write to bank %0d meets its announced read", read_bank_seen));

      if ($countones(wr_en) > 1)
        fail("more than one bank written");

      if (ins_valid != (wr_en != '0))
        fail("ins_valid out of step with wr_en");

      if (ins_valid && stall_seen)
        fail("merge decided while ins_stall was visible");

      if ((rx_take != '0) != ins_valid || $countones(rx_take) > 1)
        fail("rx_take does not match the write");

      if (wr_en != '0)
        check_write();
    end
  end

  task automatic check_write();
    int                   plane = 0;
    int                   bank = 0;
    logic [CODE_BITS-1:0] head_cell;
    logic [7:0]           slot;
    logic [15:0]          filed;

    for (int p = 0; p < PLANES; p++)
      if (rx_take[p])
        plane = p;

    for (int b = 0; b < BANKS; b++)
      if (wr_en[b])
        bank = b;

    merges++;
    plane_merges[plane]++;
    bank_merges[bank]++;

    if (expected_flip != '0)
      flipped_cells++;

    if (queue[plane].size() == 0) begin
      fail("write without a queued cell");
      return;
    end

    head_cell = queue[plane][0];

    // The head was judged two cycles before the write, against the window
    // of that cycle. A later limit can read a stamp near 2^15 behind it as
    // ahead.
    filed = filing(head_cell[15:0], time_before + JUDGE_LEAD);
    if (!open_before && after(filed, limit_before))
      fail($sformatf("stamp %0d filed at %0d merged past the window limit %0d", head_cell[15:0], filed,
                     limit_before));

    if (wr_data != (head_cell ^ {{(CODE_BITS-2){1'b0}}, expected_flip}))
      fail($sformatf("wr_data from plane %0d differs from its head cell, flip %0d", plane, expected_flip));

    if (ins_ts != head_cell[15:0] || ins_ctx != head_cell[23:16] || ins_sop != head_cell[24] || ins_eop != head_cell[25])
      fail("insert descriptor differs from the head_cell header");

    if (prefetched[bank].size() == 0) begin
      fail($sformatf("bank %0d written without a prefetched slot", bank));
    end else begin
      slot = prefetched[bank].pop_front();
      if (wr_slot != slot)
        fail($sformatf("bank %0d slot %0d used, %0d expected", bank, wr_slot, slot));
    end

    if (ins_cell != {2'(bank), wr_slot})
      fail("ins_cell differs from the written bank and slot");
  endtask

  // Inputs change a little after the clock edge, as from a register.
  task automatic inject(input logic [1:0] value);
    inject_write = 1'b1;
    inject_value = value;
    @(posedge clk);
    #0.1;
    inject_write = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic drain();
    feed_mode        = 0;
    announce_percent = 0;
    stall_percent    = 0;
    offer_percent    = 100;
    run(20);
  endtask

  // Feeds in the given mode with the window closed, moving its limit on by
  // the given step every 50 cycles, then opens it and drains
  task automatic hold_window(input int mode, input int steps, input logic [15:0] limit_step);
    feed_mode   = mode;
    window_open = 1'b0;
    for (int step = 0; step < steps; step++) begin
      run(50);
      window_limit = window_limit + limit_step;
    end
    window_open = 1'b1;
    drain();
  endtask

  int start_merges;
  int start_holds;
  int start_read_holds;
  int start_cycle;
  int low;
  int high;
  real rate;

  initial begin
    inject_write = 1'b0;
    inject_value = '0;
    time_now     = 16'($urandom);
    void'($value$plusargs("fs_latency=%d", fs_latency));
    $display("FIGURE hub_fs_latency %0d", fs_latency);
    for (int p = 0; p < PLANES; p++)
      plane_merges[p] = 0;
    for (int b = 0; b < BANKS; b++)
      bank_merges[b] = 0;

    run(4);
    #0.1;
    rst_n = 1'b1;
    run(4);

    // Fairness with every plane backlogged and no reads
    feed_mode = 1;
    run(400);
    low  = plane_merges[0];
    high = plane_merges[0];
    for (int p = 1; p < PLANES; p++) begin
      low  = (plane_merges[p] < low) ? plane_merges[p] : low;
      high = (plane_merges[p] > high) ? plane_merges[p] : high;
    end
    $display("FIGURE fairness_merges_per_plane %0d %0d %0d %0d", plane_merges[0], plane_merges[1], plane_merges[2], plane_merges[3]);
    if (high - low > 1)
      fail($sformatf("round robin unfair: %0d to %0d merges per plane", low, high));
    drain();

    // Full rate on four planes with a read in every cycle
    feed_mode        = 2;
    announce_percent = 100;
    run(100);
    start_merges = merges;
    start_cycle  = cycle;
    for (int b = 0; b < BANKS; b++)
      bank_merges[b] = 0;
    run(4000);
    rate = real'(merges - start_merges) / real'(cycle - start_cycle);
    $display("FIGURE hub_cells_per_cycle %0.4f", rate);
    $display("FIGURE hub_bank_writes %0d %0d %0d %0d", bank_merges[0], bank_merges[1], bank_merges[2], bank_merges[3]);
    if (rate < 0.995)
      fail($sformatf("merge rate %0.4f below 0.995", rate));
    low  = bank_merges[0];
    high = bank_merges[0];
    for (int b = 1; b < BANKS; b++) begin
      low  = (bank_merges[b] < low) ? bank_merges[b] : low;
      high = (bank_merges[b] > high) ? bank_merges[b] : high;
    end
    if (high > low + low / 10)
      fail($sformatf("writes not spread over the banks: %0d to %0d", low, high));
    drain();

    // Random reads and calendar stalls
    feed_mode        = 1;
    announce_percent = 70;
    stall_percent    = 20;
    run(3000);
    drain();

    // Heads past the window wait, and waiting heads ask for a new offset.
    // The limit then moves on in steps. Like the calendar's, it is valid
    // before the window closes and never moves back.
    window_limit = 16'($urandom);
    run(4);
    start_merges = merges;
    hold_window(1, 40, 16'd1500);
    // One plane alone is taken again as soon as its new head shows, so that
    // head must wait for its own compare. It asks for an offset alone.
    window_limit = 16'($urandom);
    run(4);
    hold_window(3, 10, 16'd1500);
    // With one cell every four cycles a plane often shows no head, and a head
    // can arrive in the cycle in which the request is searched.
    window_limit = 16'($urandom);
    run(4);
    hold_window(2, 20, 16'd1500);
    // With random stalls, a request found in one cycle is withheld when the
    // next is stalled.
    window_limit  = 16'($urandom);
    run(4);
    stall_percent = 20;
    hold_window(1, 20, 16'd1500);
    // Stamps near time_now, with the limit moving on as time does and to
    // each requested stamp
    stamp_mode = 1;
    far_answer = 1'b1;
    for (int round = 0; round < 4; round++) begin
      window_limit     = time_now - 16'($urandom_range(200));
      run(4);
      stall_percent    = 20 * (round % 2);
      announce_percent = 50 * (round % 2);
      hold_window(1 + round / 2, 20, 16'd50);
    end
    stamp_mode = 0;
    far_answer = 1'b0;
    // The window opens for one to three cycles, so the last plane taken
    // still shows its merged head for three cycles after the merge stops,
    // and it must not join an offset request.
    stall_percent = 0;
    feed_mode     = 1;
    for (int i = 0; i < 600; i++) begin
      window_limit = 16'($urandom);
      window_open  = 1'b1;
      run(1 + i % 3);
      window_open  = 1'b0;
      run(10);
    end
    window_open = 1'b1;
    drain();
    $display("FIGURE hub_window merges %0d held_cycles %0d far_cycles %0d", merges - start_merges, held_cycles, far_cycles);
    $display("FIGURE hub_judge judged_heads %0d decided_by_judge %0d far_partial %0d far_judged %0d",
             judged_heads, judge_decided, far_partial, far_judged);
    if (held_cycles == 0 || far_cycles == 0 || merges == start_merges)
      fail("window run held no head, asked for no offset or merged nothing");
    if (judge_decided == 0 || far_partial == 0 || far_judged == 0)
      fail("window run had no head decided by the judge time, or no request with fewer heads or a judged stamp");

    // Fitting heads wait with no free slot. The banks first offer none for
    // 40 cycles at a time, then offer at random with reads and stalls, and
    // last with the window closed and stamps near time_now.
    start_merges     = merges;
    start_holds      = hold_cycles;
    start_read_holds = hold_by_read;
    feed_mode        = 1;
    for (int i = 0; i < 20; i++) begin
      offer_percent = 0;
      run(40);
      offer_percent = 100;
      run(20);
    end
    offer_percent    = 10;
    announce_percent = 70;
    stall_percent    = 20;
    run(2000);
    stall_percent = 0;
    offer_percent = 5;
    stamp_mode    = 1;
    far_answer    = 1'b1;
    window_limit  = time_now;
    run(4);
    hold_window(1, 20, 16'd50);
    stamp_mode = 0;
    far_answer = 1'b0;
    $display("FIGURE hub_slots merges %0d hold_cycles %0d hold_by_read %0d", merges - start_merges,
             hold_cycles - start_holds, hold_by_read - start_read_holds);
    if (hold_cycles == start_holds || hold_by_read == start_read_holds || merges == start_merges)
      fail("slot run held no merge for want of a slot or merged nothing");

    // Single and double error with an idle merge
    inject(2'b01);
    run(2);
    feed_mode = 1;
    run(10);
    drain();
    inject(2'b10);
    run(2);
    feed_mode = 1;
    run(10);
    drain();
    if (flipped_cells != 2)
      fail($sformatf("%0d cells flipped by two idle writes", flipped_cells));

    // Writes while a cell is merged in every cycle
    feed_mode = 1;
    run(10);
    for (int i = 0; i < 200; i++) begin
      inject(2'($urandom));
      run($urandom % 4);
    end
    drain();
    $display("FIGURE hub_flipped_cells %0d", flipped_cells);

    if (merges == 0)
      fail("no head_cell merged");

    $display("FIGURE hub_merges %0d", merges);
    if (errors == 0)
      $display("PASS rsq_hub_tb");
    else
      $display("FAIL rsq_hub_tb: %0d errors", errors);
    $finish;
  end

endmodule
