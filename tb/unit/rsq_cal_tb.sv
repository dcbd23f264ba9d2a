// ----------------------------------------------------------------------------
// rsq_cal_tb.sv
// Unit testbench of the calendar partition
// ----------------------------------------------------------------------------

module rsq_cal_tb;

  import rsq_pkg::*;

  localparam int MAX_PACKETS = 4096;

  // ==========================================================================
  // Partition
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic [15:0] time_now;
  logic        ins_valid;
  logic [9:0]  ins_cell;
  logic [15:0] ins_ts;
  logic [7:0]  ins_ctx;
  logic        ins_sop;
  logic        ins_eop;
  logic        ins_stall;
  logic [15:0] ins_limit;
  logic        ins_open;
  logic        ins_far;
  logic [15:0] ins_far_ts;
  logic        ins_hold;
  logic        deq_ann_valid;
  logic [1:0]  deq_ann_bank;
  logic        deq_valid;
  logic [9:0]  deq_cell;
  logic        deq_read;
  logic        deq_sop;
  logic        deq_eop;
  logic        deq_credit;
  logic [15:0] cfg_margin;
  logic [15:0] cfg_window;
  logic [9:0]  cfg_reserve;
  logic [9:0]  cfg_cell_limit;
  logic [15:0] cfg_timeout;
  logic [15:0] stat_threshold;
  logic [10:0] stat_occupancy;
  logic        stat_low_free;
  logic        ev_late;
  logic        ev_ahead;
  logic        ev_clamp;
  logic        ev_lag_stall;
  logic        ev_evict;
  logic        ev_limit;
  logic        ev_timeout;
  logic        ev_discard;
  logic        ev_pkts_drop;
  logic [7:0]  scan_out;

  rsq_cal dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .time_now       (time_now),
    .ins_valid      (ins_valid),
    .ins_cell       (ins_cell),
    .ins_ts         (ins_ts),
    .ins_ctx        (ins_ctx),
    .ins_sop        (ins_sop),
    .ins_eop        (ins_eop),
    .ins_stall      (ins_stall),
    .ins_limit      (ins_limit),
    .ins_open       (ins_open),
    .ins_far        (ins_far),
    .ins_far_ts     (ins_far_ts),
    .ins_hold       (ins_hold),
    .deq_ann_valid  (deq_ann_valid),
    .deq_ann_bank   (deq_ann_bank),
    .deq_valid      (deq_valid),
    .deq_cell       (deq_cell),
    .deq_read       (deq_read),
    .deq_sop        (deq_sop),
    .deq_eop        (deq_eop),
    .deq_credit     (deq_credit),
    .cfg_margin     (cfg_margin),
    .cfg_window     (cfg_window),
    .cfg_reserve    (cfg_reserve),
    .cfg_cell_limit (cfg_cell_limit),
    .cfg_timeout    (cfg_timeout),
    .stat_threshold (stat_threshold),
    .stat_occupancy (stat_occupancy),
    .stat_low_free  (stat_low_free),
    .ev_late        (ev_late),
    .ev_ahead       (ev_ahead),
    .ev_clamp       (ev_clamp),
    .ev_lag_stall   (ev_lag_stall),
    .ev_evict       (ev_evict),
    .ev_limit       (ev_limit),
    .ev_timeout     (ev_timeout),
    .ev_discard     (ev_discard),
    .ev_pkts_drop   (ev_pkts_drop),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // Reference state
  // ==========================================================================

  // Each cell id belongs to one packet and position while in the slice
  bit          cell_used     [1024];
  int          cell_packet   [1024];
  int          cell_index    [1024];
  int          cell_ts       [1024];

  // Packets as sent, and whether the slice must send or free them
  int          packet_ctx    [MAX_PACKETS];
  int          packet_length [MAX_PACKETS];
  int          packet_sent   [MAX_PACKETS];
  bit          packet_whole  [MAX_PACKETS];
  int          packet_count;

  // Reads of the packet being sent
  int          out_packet;
  int          out_index;
  bit          out_open;
  int          next_packet_of_ctx [256];

  int          errors;
  int          section_start;
  int          inserts;
  int          frees;
  int          reads;
  int          free_only;
  int          outstanding;
  int          events [string];

  int          time_base;
  bit          announce_seen;
  logic [1:0]  announce_bank;

  function automatic string int_list(input int values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
    return text;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t %s", $time, message);
  endtask

  // ==========================================================================
  // Time and output credits
  // ==========================================================================

  bit output_hold;
  int credit_percent;
  int credit_queue [$];

  always_ff @(posedge clk) begin
    if (!rst_n)
      time_now <= '0;
    else
      time_now <= time_now + 16'd1;
  end

  // The output FIFO returns a credit for each beat that leaves
  always @(posedge clk) begin
    deq_credit <= 1'b0;
    if (rst_n && !output_hold && credit_queue.size() > 0 && ($urandom_range(99) < credit_percent)) begin
      void'(credit_queue.pop_front());
      deq_credit <= 1'b1;
      outstanding--;
    end
  end

  // ==========================================================================
  // Release log and lookup fill
  // ==========================================================================

  // Timestamp and time of every read request while the log is on
  bit release_log_on;
  int release_ts [$];
  int release_at [$];

  // Largest age of the logged cells from the first one given at their read
  // requests
  function automatic int oldest_read(input int first);
    int oldest;
    oldest = 0;
    foreach (release_ts[i])
      if (i >= first && release_at[i] - release_ts[i] > oldest)
        oldest = release_at[i] - release_ts[i];
    return oldest;
  endfunction

  // For each bucket of a list, the cycles from the bucket change that makes
  // the bucket before it the prefetch to the edge that loads it into the
  // lookup. The lookup register has no port, so this reaches into the walk.
  bit fill_watch;
  int fill_times [$];
  int take_at    [$];
  int lookup_at  [$];

  function automatic int fill_index(input logic [15:0] bucket_time);
    foreach (fill_times[i])
      if (16'(fill_times[i]) == bucket_time)
        return i;
    return -1;
  endfunction

  always @(posedge clk) begin
    int index;
    if (rst_n && fill_watch) begin
      if (dut.u_walk.take) begin
        index = fill_index(dut.u_walk.pre_time);
        if (index >= 0 && take_at[index] < 0)
          take_at[index] = now();
      end
      if (dut.u_walk.lookup_valid) begin
        index = fill_index(dut.u_walk.lookup_time);
        if (index >= 0 && lookup_at[index] < 0)
          lookup_at[index] = now();
      end
    end
  end

  // ==========================================================================
  // Request checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      // announce one cycle ahead of every read, never of a free
      if (announce_seen != (deq_valid && deq_read))
        fail($sformatf("announce %0d but read %0d", announce_seen, deq_valid && deq_read));
      else if (announce_seen && announce_bank != deq_cell[9:8])
        fail("announced bank differs from the read");
      announce_seen = deq_ann_valid;
      announce_bank = deq_ann_bank;

      if (deq_valid)
        check_request();
      if (ev_evict)      events["evict"]++;
      if (ev_limit)      events["limit"]++;
      if (ev_timeout)    events["timeout"]++;
      if (ev_discard)    events["discard"]++;
      if (ev_pkts_drop)  events["pkts_drop"]++;
      if (ev_late)       events["late"]++;
      if (ev_ahead)      events["ahead"]++;
      if (ev_clamp)      events["clamp"]++;
      if (ev_lag_stall)  events["lag_stall"]++;
      if (ins_hold)      events["hold"]++;
    end else begin
      announce_seen = 1'b0;
    end
  end

  task automatic check_request();
    int packet;
    if (!cell_used[deq_cell]) begin
      fail($sformatf("request for free cell %0d", deq_cell));
      return;
    end
    packet = cell_packet[deq_cell];
    cell_used[deq_cell] = 1'b0;
    frees++;

    if (!deq_read) begin
      free_only++;
      if (packet_whole[packet])
        fail($sformatf("cell %0d of whole packet %0d freed without read", deq_cell, packet));
      return;
    end

    reads++;
    if (release_log_on) begin
      release_ts.push_back(cell_ts[deq_cell]);
      release_at.push_back(now());
    end
    outstanding++;
    credit_queue.push_back(1);
    if (outstanding > OUT_CREDITS)
      fail("more reads outstanding than output credits");
    if (!packet_whole[packet])
      fail($sformatf("cell %0d of dropped packet %0d read", deq_cell, packet));

    // beats of one packet back to back, in cell order
    if (!out_open) begin
      if (!deq_sop)
        fail("first beat without sop");
      if (cell_index[deq_cell] != 0)
        fail($sformatf("packet %0d starts at cell %0d", packet, cell_index[deq_cell]));
      if (next_packet_of_ctx[packet_ctx[packet]] != packet)
        fail($sformatf("packet %0d of context %0d out of order", packet, packet_ctx[packet]));
      out_packet = packet;
      out_index  = 0;
      out_open   = 1'b1;
    end else begin
      if (deq_sop)
        fail("sop inside a packet");
      if (packet != out_packet)
        fail($sformatf("beat of packet %0d inside packet %0d", packet, out_packet));
      out_index++;
      if (cell_index[deq_cell] != out_index)
        fail($sformatf("packet %0d cell %0d sent at position %0d", packet, cell_index[deq_cell], out_index));
    end
    packet_sent[packet]++;
    if (deq_eop != (out_index == packet_length[packet] - 1))
      fail($sformatf("eop wrong in packet %0d", packet));
    if (deq_eop) begin
      out_open = 1'b0;
      next_packet_of_ctx[packet_ctx[packet]] = next_whole_packet(packet_ctx[packet], packet + 1);
    end
  endtask

  function automatic int next_whole_packet(input int ctx, input int from);
    for (int p = from; p < packet_count; p++)
      if (packet_ctx[p] == ctx && packet_whole[p])
        return p;
    return MAX_PACKETS;
  endfunction

  // ==========================================================================
  // Insert driver
  // ==========================================================================

  typedef struct {
    int packet;
    int index;
    int ts;
    int arrive;
    bit sop;
    bit eop;
  } pending_t;

  pending_t pending [$];
  int       free_ids [$];

  task automatic add_packet(input int ctx, input int length, input int first_ts,
                            input int spread, input bit whole);
    int p;
    p = packet_count++;
    packet_ctx[p]    = ctx;
    packet_length[p] = length;
    packet_sent[p]   = 0;
    packet_whole[p]  = whole;
    if (whole && next_packet_of_ctx[ctx] == MAX_PACKETS)
      next_packet_of_ctx[ctx] = p;
    for (int k = 0; k < length; k++) begin
      pending_t entry;
      entry.packet = p;
      entry.index  = k;
      entry.ts     = first_ts + k;
      entry.arrive = entry.ts + int'($urandom_range(spread));
      entry.sop    = (k == 0);
      entry.eop    = (k == length - 1);
      pending.push_back(entry);
    end
  endtask

  // Plane model: each plane is a queue with its own delay, and the merge
  // takes the planes round-robin like the hub
  bit       plane_mode;
  int       plane_delay [4];
  pending_t plane_queue [4][$];
  int       plane_next;
  int       plane_cells;

  task automatic add_plane_cell(input int packet, input int index, input int ts, input int plane);
    pending_t entry;
    entry.packet = packet;
    entry.index  = index;
    entry.ts     = ts;
    entry.arrive = ts + plane_delay[plane];
    entry.sop    = (index == 0);
    entry.eop    = (index == packet_length[packet] - 1);
    plane_queue[plane].push_back(entry);
    plane_cells++;
  endtask

  function automatic int new_packet(input int ctx, input int length);
    int p;
    p = packet_count++;
    packet_ctx[p]    = ctx;
    packet_length[p] = length;
    packet_sent[p]   = 0;
    packet_whole[p]  = 1'b1;
    if (next_packet_of_ctx[ctx] == MAX_PACKETS)
      next_packet_of_ctx[ctx] = p;
    return p;
  endfunction

  task automatic merge_cell(input pending_t entry);
    int id;
    id = free_ids.pop_front();
    cell_used[id]   = 1'b1;
    cell_packet[id] = entry.packet;
    cell_index[id]  = entry.index;
    cell_ts[id]     = entry.ts;
    ins_valid <= 1'b1;
    ins_cell  <= 10'(id);
    ins_ts    <= 16'(entry.ts);
    ins_ctx   <= 8'(packet_ctx[entry.packet]);
    ins_sop   <= entry.sop;
    ins_eop   <= entry.eop;
    inserts++;
  endtask

  // A cell is merged only when it files inside the window, as in the hub.
  // A stamp after time_now + 8 files at time_now + 8.
  function automatic logic [15:0] filing(input int ts);
    logic [15:0] judge;
    judge = time_now + 16'd8;
    return ($signed(judge - 16'(ts)) < 16'sd0) ? judge : 16'(ts);
  endfunction

  function automatic bit fits(input int ts);
    return ins_open || ($signed(ins_limit - filing(ts)) >= 16'sd0);
  endfunction

  // When at least one plane shows a head and none fits, the earliest filing
  // stamp of those heads asks for a new offset, after two cycles without a
  // merge. The request is visible two cycles later, unless the cycle between
  // is stalled. ins_far_ts carries the earliest filing stamp of the heads
  // shown in every cycle, as the hub sends it, and without planes every
  // arrived cell counts as a head. One merge per cycle, none while the
  // partition stalls. A fitting cell that finds no free cell id raises
  // ins_hold in the next cycle, as the hub does when it finds no free slot,
  // and hold_force raises it by itself.
  int          merged_before;
  logic        far_found = 1'b0;
  logic [15:0] far_found_ts = '0;
  bit          hold_force;

  always @(posedge clk) begin
    bit          all_far;
    bit          any_head;
    bit          waiting;
    logic [15:0] earliest;
    all_far  = rst_n && plane_mode && !ins_stall && !ins_open && merged_before == 0;
    any_head = 1'b0;
    earliest = '0;
    for (int p = 0; p < 4; p++) begin
      if (plane_queue[p].size() > 0 && plane_queue[p][0].arrive <= now()) begin
        if (fits(plane_queue[p][0].ts))
          all_far = 1'b0;
        if (!any_head || $signed(filing(plane_queue[p][0].ts) - earliest) < 16'sd0)
          earliest = filing(plane_queue[p][0].ts);
        any_head = 1'b1;
      end
    end
    if (!plane_mode) begin
      foreach (pending[i]) begin
        if (pending[i].arrive <= now() && (!any_head || $signed(filing(pending[i].ts) - earliest) < 16'sd0)) begin
          earliest = filing(pending[i].ts);
          any_head = 1'b1;
        end
      end
    end
    far_found    <= all_far && any_head;
    far_found_ts <= earliest;
    ins_far      <= rst_n && far_found && !ins_stall;
    ins_far_ts   <= far_found_ts;

    waiting = 1'b0;
    if (plane_mode) begin
      for (int p = 0; p < 4; p++)
        if (plane_queue[p].size() > 0 && plane_queue[p][0].arrive <= now() && fits(plane_queue[p][0].ts))
          waiting = 1'b1;
    end else begin
      foreach (pending[i])
        if (pending[i].arrive <= now() && fits(pending[i].ts))
          waiting = 1'b1;
    end
    ins_hold <= rst_n && !ins_stall && ((waiting && free_ids.size() == 0) || hold_force);

    ins_valid <= 1'b0;
    merged_before = (merged_before > 0) ? merged_before - 1 : 0;
    if (rst_n && !ins_stall && free_ids.size() > 0 && plane_mode) begin
      for (int k = 0; k < 4; k++) begin
        int p;
        p = (plane_next + k) % 4;
        if (plane_queue[p].size() > 0 && plane_queue[p][0].arrive <= now() && fits(plane_queue[p][0].ts)) begin
          merge_cell(plane_queue[p].pop_front());
          plane_cells--;
          plane_next = (p + 1) % 4;
          merged_before = 2;
          break;
        end
      end
    end else if (rst_n && !ins_stall && free_ids.size() > 0) begin
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].arrive <= now() && fits(pending[i].ts)) begin
          merge_cell(pending[i]);
          pending.delete(i);
          break;
        end
      end
    end
  end

  // freed ids go back to the pool
  always @(posedge clk) begin
    if (rst_n && deq_valid)
      free_ids.push_back(int'(deq_cell));
  end

  // Errors since the last reset, for the result line of a run
  function automatic int section_errors();
    return errors - section_start;
  endfunction

  task automatic section_end(input string name);
    $display("RESULT %s errors %0d", name, section_errors());
  endtask

  task automatic reset_all();
    section_start = errors;
    rst_n = 1'b0;
    pending.delete();
    for (int p = 0; p < 4; p++)
      plane_queue[p].delete();
    plane_cells = 0;
    plane_next  = 0;
    plane_mode  = 1'b0;
    output_hold = 1'b0;
    free_ids.delete();
    credit_queue.delete();
    for (int i = 0; i < 1024; i++) begin
      cell_used[i] = 1'b0;
      free_ids.push_back(i);
    end
    for (int c = 0; c < 256; c++)
      next_packet_of_ctx[c] = MAX_PACKETS;
    packet_count = 0;
    out_open     = 1'b0;
    outstanding  = 0;
    inserts      = 0;
    frees        = 0;
    reads        = 0;
    free_only    = 0;
    events.delete();
    time_base    = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((pending.size() > 0 || plane_cells > 0 || free_ids.size() != 1024 || outstanding != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not drained: %0d pending, %0d cells held, %0d outstanding",
                     pending.size(), 1024 - free_ids.size(), outstanding));
    repeat (8) @(posedge clk);
    if (stat_occupancy != 0)
      fail($sformatf("occupancy %0d after drain", stat_occupancy));
  endtask

  task automatic expect_event(input string name, input int count);
    int seen;
    seen = events.exists(name) ? events[name] : 0;
    if (seen != count)
      fail($sformatf("%s counted %0d, expected %0d", name, seen, count));
  endtask

  function automatic int now();
    return int'(time_now) + time_base;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_random(input int cycles);
    int next_ts [8];
    for (int c = 0; c < 8; c++)
      next_ts[c] = 0;
    for (int t = 0; t < cycles; t++) begin
      if (pending.size() < 24) begin
        int ctx;
        int length;
        ctx    = $urandom_range(7);
        length = $urandom_range(1, 6);
        if (next_ts[ctx] < now())
          next_ts[ctx] = now();
        add_packet(ctx, length, next_ts[ctx], 10, 1'b1);
        next_ts[ctx] += length;
      end
      @(posedge clk);
    end
  endtask

  // Full load through the plane model, one cell stamped in every cycle, or
  // a burst of cells of different contexts with one timestamp in every
  // burst-th cycle. No more than pool cells wait on the planes, so a small
  // pool stops the stamping while the merge is stalled.
  task automatic run_planes(input int cycles, input int pool, input int burst,
                            input int hold_start, input int hold_cycles);
    int stream_packet [8];
    int stream_index  [8];
    int turn;
    int first;
    turn = 0;
    for (int s = 0; s < 8; s++)
      stream_packet[s] = -1;
    plane_mode = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      output_hold = (t >= hold_start && t < hold_start + hold_cycles);
      first = $urandom_range(7);
      for (int b = 0; b < burst && t % burst == 0 && plane_cells < pool; b++) begin
        int s;
        s = (first + b) % 8;
        if (stream_packet[s] < 0) begin
          stream_packet[s] = new_packet(16 + s, $urandom_range(1, 8));
          stream_index[s]  = 0;
        end
        add_plane_cell(stream_packet[s], stream_index[s], now(), turn);
        turn = (turn + 1) % 4;
        stream_index[s]++;
        if (stream_index[s] == packet_length[stream_packet[s]])
          stream_packet[s] = -1;
      end
      @(posedge clk);
    end
    output_hold = 1'b0;

    // close the open packets, one cell a cycle
    for (int s = 0; s < 8; s++) begin
      while (stream_packet[s] >= 0) begin
        add_plane_cell(stream_packet[s], stream_index[s], now(), turn);
        turn = (turn + 1) % 4;
        stream_index[s]++;
        if (stream_index[s] == packet_length[stream_packet[s]])
          stream_packet[s] = -1;
        @(posedge clk);
      end
    end
  endtask

  // Cell of a directed packet that reaches the merge at a given time
  task automatic add_cell_at(input int packet, input int index, input int ts, input int arrive);
    pending_t entry;
    entry.packet = packet;
    entry.index  = index;
    entry.ts     = ts;
    entry.arrive = arrive;
    entry.sop    = (index == 0);
    entry.eop    = (index == packet_length[packet] - 1);
    pending.push_back(entry);
  endtask

  function automatic int event_count(input string name);
    return events.exists(name) ? events[name] : 0;
  endfunction

  initial begin
    int seed_cycles;
    int late_before;
    errors         = 0;
    release_log_on = 1'b0;
    fill_watch     = 1'b0;
    ins_valid      = 1'b0;
    ins_far        = 1'b0;
    ins_far_ts     = '0;
    ins_hold       = 1'b0;
    hold_force     = 1'b0;
    merged_before  = 0;
    deq_credit     = 1'b0;
    output_hold    = 1'b0;
    cfg_margin     = MARGIN_DEFAULT;
    cfg_window     = WINDOW_DEFAULT;
    cfg_reserve    = 10'd8;
    cfg_cell_limit = CELL_LIMIT_DEFAULT;
    cfg_timeout    = 16'hffff;
    seed_cycles    = 6000;
    credit_percent = 75;

    // random traffic, no loss expected, margin above every delay so that no
    // cell is late
    reset_all();
    cfg_margin     = 16'd48;
    credit_percent = 100;
    run_random(seed_cycles);
    $display("RESULT random cells_in_per_cycle %0.3f cells_out_per_cycle %0.3f",
             real'(inserts) / seed_cycles, real'(reads) / seed_cycles);
    drain(4000);
    $display("RESULT random inserts %0d reads %0d free_only %0d", inserts, reads, free_only);
    credit_percent = 75;
    if (free_only != 0)
      fail("clean traffic freed cells without reading them");
    if (reads != inserts)
      fail("clean traffic lost cells");
    expect_event("late", 0);
    cfg_margin = MARGIN_DEFAULT;

    // reassembly rules with single cells in timestamp order
    reset_all();
    cfg_cell_limit = 10'd3;
    add_packet(1, 1, now() + 4, 0, 1'b1);
    add_packet(2, 5, now() + 8, 0, 1'b0);
    add_packet(2, 2, now() + 16, 0, 1'b1);
    drain(2000);
    expect_event("limit", 1);
    expect_event("discard", 2);
    expect_event("pkts_drop", 1);
    $display("RESULT limit reads %0d free_only %0d", reads, free_only);
    cfg_cell_limit = CELL_LIMIT_DEFAULT;

    // middle of a packet with no open context, then sop on an open packet
    reset_all();
    add_packet(3, 3, now() + 4, 0, 1'b0);
    pending.delete(0);
    add_packet(4, 4, now() + 20, 0, 1'b0);
    pending.delete(pending.size() - 1);
    add_packet(4, 2, now() + 30, 0, 1'b1);
    drain(2000);
    expect_event("discard", 2);
    expect_event("pkts_drop", 1);
    $display("RESULT discard reads %0d free_only %0d", reads, free_only);

    // late and ahead timestamps. While the calendar is empty the walk stays
    // T_LIMIT behind R, so a cell read first takes the walk past the stamp
    // of the late cell.
    reset_all();
    repeat (100) @(posedge clk);
    add_packet(4, 1, now(), 0, 1'b1);
    repeat (100) @(posedge clk);
    add_packet(5, 1, now() - 160, 0, 1'b1);
    add_packet(6, 1, now() + 40, 0, 1'b1);
    pending[pending.size() - 1].arrive = now();
    drain(2000);
    expect_event("late", 1);
    expect_event("ahead", 1);
    $display("RESULT late and ahead reads %0d", reads);

    // With MARGIN at zero a cell whose delay equals T is kept from the walk
    // only by the in-flight time. Each pair merges a young cell just ahead of
    // such a cell, so the in-flight time must be the earlier of the two.
    reset_all();
    cfg_margin = 16'd0;
    repeat (100) @(posedge clk);
    add_packet(7, 1, now() - 10, 0, 1'b1);
    pending[0].arrive = now();
    repeat (20) @(posedge clk);
    late_before = event_count("late");
    for (int pair = 0; pair < 40; pair++) begin
      add_packet(8 + pair % 8, 1, now() + 18, 0, 1'b1);
      pending[pending.size() - 1].arrive = now() + 20;
      add_packet(16 + pair % 8, 1, now() + 11, 0, 1'b1);
      pending[pending.size() - 1].arrive = now() + 21;
      repeat (24) @(posedge clk);
    end
    drain(2000);
    $display("RESULT in flight reads %0d late %0d", reads, event_count("late") - late_before);
    expect_event("late", late_before);
    if (reads != 81)
      fail($sformatf("in flight run read %0d cells of 81", reads));
    cfg_margin = MARGIN_DEFAULT;

    // ins_hold for 300 cycles, from an empty calendar. Two cells stamped 40
    // cycles before the hold are merged 100 and 280 cycles into it and a third
    // 40 cycles after it. T, with MARGIN 64, shows each cell's delay against
    // R, so the first two show that R stopped with the hold and the third
    // that R runs on.
    begin
      int start;
      int first_delay;
      int second_delay;
      int after_delay;
      reset_all();
      cfg_margin = 16'd64;
      repeat (100) @(posedge clk);
      start      = now();
      hold_force = 1'b1;
      add_packet(100, 1, start - 40, 0, 1'b1);
      pending[pending.size() - 1].arrive = start + 100;
      add_packet(101, 1, start - 40, 0, 1'b1);
      pending[pending.size() - 1].arrive = start + 280;
      add_packet(102, 1, start - 40, 0, 1'b1);
      pending[pending.size() - 1].arrive = start + 340;
      while (now() < start + 120)
        @(posedge clk);
      first_delay = int'(stat_threshold) - 64;
      while (now() < start + 299)
        @(posedge clk);
      second_delay = int'(stat_threshold) - 64;
      hold_force = 1'b0;
      while (now() < start + 360)
        @(posedge clk);
      after_delay = int'(stat_threshold) - 64;
      drain(2000);
      $display("RESULT merge hold delays %0d %0d during, %0d after, late %0d", first_delay, second_delay,
               after_delay, event_count("late"));
      if (second_delay != first_delay)
        fail($sformatf("R moved on by %0d during ins_hold", second_delay - first_delay));
      if (first_delay < 40 || first_delay > 40 + 4)
        fail($sformatf("delay %0d against R after ins_hold, expected 40 plus up to 4", first_delay));
      if (after_delay < second_delay + 40 || after_delay > second_delay + 62)
        fail($sformatf("delay %0d after ins_hold ended, expected 40 to 62 above %0d", after_delay, second_delay));
      expect_event("late", 0);
      section_end("merge hold");
      cfg_margin = MARGIN_DEFAULT;
    end

    // output held until the walk lags and the merge stalls
    reset_all();
    output_hold = 1'b1;
    run_random(1500);
    if (!events.exists("lag_stall"))
      fail("held output never stalled the merge");
    output_hold = 1'b0;
    drain(8000);
    $display("RESULT hold inserts %0d reads %0d lag_stall %0d", inserts, reads,
             events.exists("lag_stall") ? events["lag_stall"] : 0);

    // open packet with no end, closed by timeout
    reset_all();
    cfg_timeout = 16'd200;
    add_packet(7, 3, now() + 4, 0, 1'b0);
    pending.delete(2);
    drain(3000);
    expect_event("timeout", 1);
    cfg_timeout = 16'hffff;

    // buffer below the reserve, the largest open packet is evicted and the
    // smaller one left to the timeout
    reset_all();
    cfg_reserve = 10'd1020;
    cfg_timeout = 16'd400;
    add_packet(8, 6, now() + 4, 0, 1'b0);
    pending.delete(5);
    add_packet(9, 2, now() + 4, 0, 1'b0);
    pending.delete(pending.size() - 1);
    drain(3000);
    if (!events.exists("evict") || events["evict"] < 1)
      fail("no eviction below the reserve");
    cfg_reserve = 10'd8;
    cfg_timeout = 16'hffff;

    // output held for longer than the calendar span at full load, with the
    // planes stamping cells all through the hold, then with the stamping
    // stopped by a full pool of 64 cells
    for (int pool = 0; pool < 2; pool++) begin
      reset_all();
      cfg_margin     = 16'd48;
      credit_percent = 100;
      plane_delay    = '{0, 12, 24, 36};
      run_planes(5000, (pool == 0) ? 100000 : 64, 1, 1000, 1500);
      drain(20000);
      $display("RESULT backpressure pool %0d inserts %0d reads %0d late %0d lag_stall %0d hold %0d evict %0d timeout %0d errors %0d",
               (pool == 0) ? 0 : 64, inserts, reads, event_count("late"), event_count("lag_stall"),
               event_count("hold"), event_count("evict"), event_count("timeout"), section_errors());
      if (event_count("lag_stall") == 0)
        fail("held output never stalled the merge");
      if (free_only != 0 || reads != inserts)
        fail("backpressure lost cells");
      expect_event("late", 0);
      expect_event("evict", 0);
      expect_event("timeout", 0);
      section_end($sformatf("backpressure pool %0d", (pool == 0) ? 0 : 64));
    end
    cfg_margin     = MARGIN_DEFAULT;
    credit_percent = 75;

    // T at its clamp, with four cells of different contexts on every fourth
    // timestamp, which is one cell a cycle
    begin
      int start_inserts;
      int start_stalls;
      reset_all();
      cfg_margin     = 16'd1000;
      credit_percent = 100;
      plane_delay    = '{0, 0, 0, 0};
      repeat (200) @(posedge clk);
      start_inserts = inserts;
      start_stalls  = event_count("lag_stall");
      run_planes(6000, 100000, 4, 0, 0);
      $display("RESULT clamp threshold %0d cells_in_per_cycle %0.4f lag_stall %0d clamp %0d",
               stat_threshold, real'(inserts - start_inserts) / 6000.0,
               event_count("lag_stall") - start_stalls, event_count("clamp"));
      if (real'(inserts - start_inserts) / 6000.0 < 0.995)
        fail("merge rate below 0.995 with T at its clamp");
      if (event_count("lag_stall") != start_stalls)
        fail("merge stalled for walk lag with T at its clamp");
      drain(4000);
      expect_event("late", 0);
      section_end("clamp");
      cfg_margin     = MARGIN_DEFAULT;
      credit_percent = 75;
    end

    // output held with 20 complete packets of 40 cells queued and four open
    // packets of 60 cells, until the buffer is full: waiting frees the slots,
    // so nothing is evicted or timed out
    begin
      pending_t last_cells [$];
      reset_all();
      cfg_reserve = 10'd64;
      cfg_timeout = 16'd1000;
      output_hold = 1'b1;
      for (int k = 0; k < 20; k++)
        add_packet(32 + k, 40, now() + 2 + 40 * k, 0, 1'b1);
      for (int k = 0; k < 4; k++) begin
        add_packet(60 + k, 60, now() + 802 + 60 * k, 0, 1'b1);
        last_cells.push_back(pending[pending.size() - 1]);
        pending.delete(pending.size() - 1);
      end
      repeat (4000) @(posedge clk);
      $display("RESULT held buffer occupancy %0d evict %0d timeout %0d pkts_drop %0d hold %0d",
               stat_occupancy, event_count("evict"), event_count("timeout"), event_count("pkts_drop"),
               event_count("hold"));
      output_hold = 1'b0;
      repeat (200) @(posedge clk);
      while (last_cells.size() > 0) begin
        pending_t entry;
        entry = last_cells.pop_front();
        entry.arrive = now();
        pending.push_back(entry);
      end
      drain(6000);
      expect_event("evict", 0);
      expect_event("timeout", 0);
      expect_event("pkts_drop", 0);
      if (free_only != 0)
        fail("held buffer freed cells without reading them");
      section_end("held buffer");
      cfg_reserve = 10'd8;
      cfg_timeout = 16'hffff;
    end

    // rst_n alone while context 5 holds 20 linked cells, then a new packet of
    // context 5 with MARGIN at zero right after the reset
    reset_all();
    cfg_margin = 16'd0;
    add_packet(5, 21, now() + 2, 0, 1'b0);
    pending.delete(pending.size() - 1);
    for (int k = 0; k < 6; k++)
      add_packet(6 + k, 4, now() + 30 + 4 * k, 3, 1'b0);
    repeat (44) @(posedge clk);
    if (stat_occupancy < 20)
      fail($sformatf("only %0d cells held before the reset", stat_occupancy));
    reset_all();
    add_packet(5, 3, now(), 0, 1'b1);
    add_packet(7, 2, now() + 1, 0, 1'b1);
    drain(3000);
    expect_event("pkts_drop", 0);
    expect_event("discard", 0);
    $display("RESULT reset with open context reads %0d free_only %0d", reads, free_only);
    section_end("reset with open context");
    cfg_margin = MARGIN_DEFAULT;

    // a cell inserted into the prefetched bucket, or into the bucket behind
    // it, around the cycle in which the walk takes that bucket
    reset_all();
    cfg_margin = 16'd0;
    cfg_window = 16'd8192;
    add_packet(127, 1, now() - 40, 0, 1'b1);
    repeat (200) @(posedge clk);
    for (int k = 30; k <= 46; k++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int p;
        int base;
        p    = new_packet(40 + (k % 8), 2 + variant);
        base = now() + 2;
        add_cell_at(p, 0, base, base + 1);
        if (variant == 0) begin
          add_cell_at(p, 1, base, base + k);
        end else begin
          add_cell_at(p, 1, base + 1, base + 2);
          add_cell_at(p, 2, base + 1, base + 1 + k);
        end
        repeat (100) @(posedge clk);
      end
    end
    drain(2000);
    $display("RESULT prefetch append threshold %0d reads %0d late %0d", stat_threshold, reads, event_count("late"));
    if (free_only != 0)
      fail("prefetch append freed cells without reading them");
    section_end("prefetch append");
    cfg_margin = MARGIN_DEFAULT;
    cfg_window = WINDOW_DEFAULT;

    // Six one-cell buckets, the last three 70, 70 and T_LIMIT - 164 buckets
    // apart, so that the last lies more than 256 after the third. All are
    // made due at once by a fall of MARGIN just before the first comes due
    // at the clamp, in eight places 64 buckets apart around the bitmap. Each
    // bucket must be in the lookup at the edge of the bucket change that
    // makes the one before it the prefetch, and the six cells are read in
    // six cycles.
    begin
      int worst;
      int fills [$];
      int spans [$];
      int place [6];
      place = '{0, 4, 8, 78, 148, CAL_T_LIMIT - 16};
      worst = 0;
      for (int round = 0; round < 8; round++) begin
        int base;
        reset_all();
        cfg_margin     = 16'd400;
        credit_percent = 100;
        repeat (100 + 64 * round) @(posedge clk);
        base = now() + 2;
        fill_times.delete();
        take_at.delete();
        lookup_at.delete();
        for (int k = 0; k < 6; k++) begin
          int p;
          p = new_packet(48 + k, 1);
          add_cell_at(p, 0, base + place[k], base + place[k]);
          fill_times.push_back(base + place[k]);
          take_at.push_back(-1);
          lookup_at.push_back(-1);
        end
        release_ts.delete();
        release_at.delete();
        release_log_on = 1'b1;
        fill_watch     = 1'b1;
        while (now() < base + CAL_T_LIMIT - 6)
          @(posedge clk);
        cfg_margin = 16'd0;
        drain(2000);
        fill_watch     = 1'b0;
        release_log_on = 1'b0;
        for (int i = 2; i < 6; i++) begin
          if (take_at[i - 2] < 0 || lookup_at[i] < 0) begin
            fail($sformatf("scan skip at bucket %0d never took bucket %0d or never looked up bucket %0d",
                           base % CAL_BUCKETS, i - 2, i));
          end else begin
            fills.push_back(lookup_at[i] - take_at[i - 2] - 1);
            if (fills[$] > worst)
              worst = fills[$];
          end
        end
        spans.push_back((release_at.size() == 6) ? release_at[5] - release_at[0] + 1 : -1);
        if (release_at.size() != 6 || release_at[5] - release_at[0] != 5)
          fail($sformatf("scan skip at bucket %0d did not read the six cells in six consecutive cycles",
                         base % CAL_BUCKETS));
        for (int i = 1; i < release_ts.size(); i++)
          if (release_ts[i] <= release_ts[i - 1])
            fail($sformatf("scan skip read stamp %0d after %0d", release_ts[i], release_ts[i - 1]));
      end
      $display("RESULT scan skip %0d lookup fills, worst %0d cycles after the bucket change (first place %s), six cells read in %s cycles",
               fills.size(), worst, int_list(fills[0:3]), int_list(spans));
      if (worst != 0)
        fail($sformatf("scan skip filled the lookup %0d cycles after a bucket change", worst));
      section_end("scan skip");
      cfg_margin     = MARGIN_DEFAULT;
      credit_percent = 75;
    end

    // A late cell raises T to about 400 and holds the walk, while the scan
    // has gone on to its stop. Twelve cells then fill buckets over 15 words
    // behind the scan, one a cycle and out of order, and must be read in
    // timestamp order.
    begin
      int base;
      int order [12];
      reset_all();
      cfg_margin = 16'd0;
      cfg_window = 16'd8192;
      repeat (100) @(posedge clk);
      base = now();
      release_ts.delete();
      release_at.delete();
      release_log_on = 1'b1;
      add_packet(56, 1, base - 400, 0, 1'b1);
      pending[0].arrive = base;
      order = '{7, 2, 11, 0, 5, 9, 3, 10, 1, 6, 8, 4};
      repeat (250) @(posedge clk);
      for (int k = 0; k < 12; k++) begin
        int p;
        p = new_packet(57 + k, 1);
        add_cell_at(p, 0, base + 20 + 20 * order[k] + order[k] % 3, now() + k);
      end
      drain(3000);
      release_log_on = 1'b0;
      $display("RESULT behind the scan reads %0d late %0d threshold %0d oldest %0d stamps %s",
               release_ts.size(), event_count("late"), stat_threshold, oldest_read(1), int_list(release_ts));
      if (release_ts.size() != 13)
        fail($sformatf("behind the scan read %0d cells of 13", release_ts.size()));
      if (oldest_read(1) > int'(stat_threshold) + 24)
        fail($sformatf("behind the scan read a cell at age %0d with T %0d", oldest_read(1), stat_threshold));
      for (int i = 1; i < release_ts.size(); i++)
        if (release_ts[i] <= release_ts[i - 1])
          fail($sformatf("behind the scan read stamp %0d after %0d", release_ts[i], release_ts[i - 1]));
      expect_event("late", 1);
      section_end("behind the scan");
      cfg_margin = MARGIN_DEFAULT;
      cfg_window = WINDOW_DEFAULT;
    end

    // Sparse one-cell packets with a delay of 8 and MARGIN 64, so that new
    // buckets are filled ahead of the lookup in the cycles in which the scan
    // leaves a word. Every cell must be read in timestamp order.
    begin
      int stamp;
      int count;
      reset_all();
      cfg_margin     = 16'd64;
      credit_percent = 100;
      repeat (100) @(posedge clk);
      release_ts.delete();
      release_at.delete();
      release_log_on = 1'b1;
      stamp = now();
      count = 0;
      while (count < 1500) begin
        int p;
        stamp += $urandom_range(3, 40);
        p = new_packet(count % 200, 1);
        add_cell_at(p, 0, stamp, stamp + 8);
        count++;
        while (now() < stamp)
          @(posedge clk);
      end
      drain(3000);
      release_log_on = 1'b0;
      $display("RESULT sparse reads %0d late %0d threshold %0d oldest %0d", release_ts.size(),
               event_count("late"), stat_threshold, oldest_read(0));
      if (release_ts.size() != count)
        fail($sformatf("sparse run read %0d cells of %0d", release_ts.size(), count));
      if (oldest_read(0) > int'(stat_threshold) + 24)
        fail($sformatf("sparse run read a cell at age %0d with T %0d", oldest_read(0), stat_threshold));
      for (int i = 1; i < release_ts.size(); i++)
        if (release_ts[i] <= release_ts[i - 1])
          fail($sformatf("sparse run read stamp %0d after %0d", release_ts[i], release_ts[i - 1]));
      expect_event("late", 0);
      section_end("sparse");
      cfg_margin     = MARGIN_DEFAULT;
      credit_percent = 75;
    end

    if (errors == 0)
      $display("PASS rsq_cal_tb");
    else
      $display("FAIL rsq_cal_tb %0d errors", errors);
    $finish;
  end

endmodule
