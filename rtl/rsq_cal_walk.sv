// ----------------------------------------------------------------------------
// rsq_cal_walk.sv
// Calendar insert, bucket scan, prefetch and list walk
// ----------------------------------------------------------------------------

module rsq_cal_walk
  import rsq_pkg::*;
#(
  localparam int WIDTH = $clog2(CAL_BUCKETS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] time_now,
  input  logic [15:0] threshold,
  input  logic [14:0] delay_max,
  input  logic [15:0] threshold_low,
  input  logic        far_valid,
  input  logic [15:0] far_ts,
  input  logic        merge_held,
  output logic [15:0] reference,
  output logic [15:0] window_limit,
  output logic        window_open,
  input  logic        insert_valid,
  input  logic [9:0]  insert_cell,
  input  logic [15:0] insert_ts,
  input  logic [9:0]  insert_desc,
  input  logic        hold,
  input  logic        inject,
  output logic        release_valid,
  output logic [9:0]  release_cell,
  output logic [9:0]  release_desc,
  output logic        sample_valid,
  output logic [14:0] sample_delay,
  output logic        ahead,
  output logic        late,
  output logic        lag_high
);

  localparam logic [15:0] LAG_LIMIT  = 16'(CAL_LAG_LIMIT);
  localparam logic [15:0] FILE_LIMIT = 16'(CAL_BUCKETS - CAL_GUARD);
  localparam logic [3:0]  FREEZE     = 4'(CAL_FREEZE);
  localparam logic [15:0] OPEN_LEAD  = 16'd8;
  localparam logic [15:0] RETIME_LAG = 16'(3 * CAL_BUCKETS - CAL_GUARD - 1);
  localparam logic [15:0] REVOLUTION = 16'(CAL_BUCKETS);
  localparam logic [15:0] T_LIMIT    = 16'(CAL_T_LIMIT);

  // Late queue depth, and the cells that can still reach the write stage
  // once the merge stall that a full queue raises is seen by the hub
  localparam int LATE_DEPTH = 16;
  localparam int LATE_ROOM  = 5;

  typedef enum logic [1:0] {
    FROM_LINK    = 2'd0,
    FROM_FORWARD = 2'd1,
    FROM_END     = 2'd2
  } source_t;

  typedef enum logic [2:0] {
    ITEM_NONE   = 3'd0,
    ITEM_PRE    = 3'd1,
    ITEM_LOOKUP = 3'd2,
    ITEM_NEW    = 3'd3,
    ITEM_SCAN   = 3'd4
  } item_t;

  // Lane field of a list word
  function automatic logic [63:0] lane_mask(input logic [1:0] lane, input int width, input int bits);
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < bits; i++)
      mask[int'(lane) * width + i] = 1'b1;
    return mask;
  endfunction

  // True when time a is before time b, as a signed 16-bit difference
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b) < 16'sd0;
  endfunction

  // LINK place of a cell: k = {bank, slot[7]}, macro k / 3, lane k % 3
  function automatic logic [1:0] link_macro(input logic [2:0] k);
    return (k >= 3'd6) ? 2'd2 : (k >= 3'd3) ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [1:0] link_lane(input logic [2:0] k);
    return (k >= 3'd6) ? 2'(k - 3'd6) : (k >= 3'd3) ? 2'(k - 3'd3) : k[1:0];
  endfunction

  // ==========================================================================
  // Walk, prefetch and scan registers
  // ==========================================================================

  logic [15:0]      walk_time;
  logic             walking;
  logic [9:0]       walk_cell;
  logic [9:0]       walk_desc;
  logic [7:0]       walk_place;
  source_t          walk_source;
  logic [9:0]       walk_tail;
  logic [9:0]       forward_cell;
  logic [9:0]       forward_desc;
  logic [WIDTH-1:0] walk_bucket;

  logic [LATE_DEPTH-1:0] late_valid;
  logic [9:0]            late_cell [LATE_DEPTH];
  logic [9:0]            late_desc [LATE_DEPTH];
  logic [15:0]           late_time [LATE_DEPTH];

  logic             pre_valid;
  logic [WIDTH-1:0] pre_bucket;
  logic [15:0]      pre_time;
  logic [9:0]       pre_head;
  logic [9:0]       pre_desc;
  logic [9:0]       pre_tail;

  logic             lookup_valid;
  logic [WIDTH-1:0] lookup_bucket;
  logic [15:0]      lookup_time;

  logic [15:0]      scan_time;
  logic [15:0]      horizon;
  logic [15:0]      walk_edge;
  logic             retime;

  logic             flight_valid;
  logic [15:0]      flight_time;

  logic [15:0]      offset;
  logic             reference_high;

  logic             switch_load;
  logic             switch_ready;
  logic             guard_valid;
  logic [15:0]      guard_time;

  assign walk_bucket = walk_time[WIDTH-1:0];

  // ==========================================================================
  // Insert, input stage
  // ==========================================================================

  // Every cell is filed under its timestamp less the current offset. The
  // hub merges a cell only when that time lies at or before the filing
  // limit (ins_limit and ins_open), so no limit check is made here.
  logic        early;
  logic [15:0] moved_now;
  logic [15:0] moved_ts;
  logic [15:0] file_limit;
  logic [15:0] insert_time;

  assign early       = earlier(time_now, insert_ts);
  assign moved_now   = time_now - offset;
  assign moved_ts    = insert_ts - offset;
  assign insert_time = early ? moved_now : moved_ts;

  assign ahead        = insert_valid && early;

  logic [63:0] tail_rdata;

  // ==========================================================================
  // Insert, classify stage
  // ==========================================================================

  logic        s1_valid;
  logic [9:0]  s1_cell;
  logic [9:0]  s1_desc;
  logic [15:0] s1_time;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= insert_valid;
  end

  always_ff @(posedge clk) begin
    s1_cell <= insert_cell;
    s1_desc <= insert_desc;
    s1_time <= insert_time;
  end

  // The delay is sampled from the classify stage, one cycle after the
  // filing time is chosen, to keep the subtraction off the candidate choice.
  // The reference time has moved on by one since, which is taken off.
  logic [15:0] s1_delay;

  assign s1_delay     = reference - s1_time - 16'd1;
  assign sample_valid = s1_valid;
  assign sample_delay = s1_delay[15] ? 15'd0 : s1_delay[14:0];

  // A cell whose delay passes the window maxima raises T four cycles later,
  // once the maxima and the horizon have taken it. When the cell is due
  // within those cycles at the old T, the walk enters no bucket at or after
  // its filing time in between, and releases no cell from such a bucket,
  // or the cell could leave before the cells that it must wait for.
  // Earlier buckets hold only cells whose delays T already has, so the walk
  // goes on releasing them. The earliest filing time of the raising cells
  // in the wait is kept. The test takes both this cycle's T and the one that
  // follows, because T falls at a window edge before the cell reaches it.
  localparam logic [15:0] RAISE_LEAD = 16'd4;

  logic        raise_cell;
  logic        raise_near;
  logic        raise_near_low;
  logic [2:0]  raise_wait;
  logic [15:0] raise_time;

  assign raise_near     = (threshold != T_LIMIT) && (s1_delay + RAISE_LEAD >= threshold);
  assign raise_near_low = (threshold_low != T_LIMIT) && (s1_delay + RAISE_LEAD >= threshold_low);
  assign raise_cell     = s1_valid && !s1_delay[15] && (s1_delay[14:0] > delay_max)
                       && (raise_near || raise_near_low);

  always_ff @(posedge clk) begin
    if (!rst_n)
      raise_wait <= '0;
    else if (raise_cell)
      raise_wait <= 3'(RAISE_LEAD);
    else if (raise_wait != '0)
      raise_wait <= raise_wait - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (raise_cell && (raise_wait == '0 || earlier(s1_time, raise_time)))
      raise_time <= s1_time;
  end

  // The earliest time of the inserts in the next two stages, registered a
  // cycle ahead, keeps the walk from passing a cell that is still in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= insert_valid || s1_valid;
    end
  end

  // Both filing candidates are compared with the classify stage on their
  // own, so that the compare does not wait for the choice
  logic insert_first;

  assign insert_first = early ? earlier(moved_now, s1_time) : earlier(moved_ts, s1_time);

  always_ff @(posedge clk) begin
    if (insert_valid && (!s1_valid || insert_first))
      flight_time <= insert_time;
    else
      flight_time <= s1_time;
  end

  logic             s1_late;
  logic [WIDTH-1:0] s1_bucket;
  logic [9:0]       s1_tail_read;
  logic             s1_probe;
  logic             s1_hit_write;
  logic             s1_hit_last;
  logic             s1_occupied;
  logic [9:0]       s1_tail;
  logic             s1_set;

  logic             write_valid;
  logic [WIDTH-1:0] write_bucket;
  logic [15:0]      write_time;
  logic             write_empty;
  logic [9:0]       write_tail;

  logic             last_valid;
  logic [WIDTH-1:0] last_bucket;
  logic             last_empty;
  logic [9:0]       last_cell;
  logic [9:0]       last_desc;

  logic [9:0]       s2_cell;
  logic [9:0]       s2_desc;

  assign s1_late      = earlier(s1_time, walk_time);
  assign s1_bucket    = s1_time[WIDTH-1:0];
  assign s1_tail_read = tail_rdata[int'(s1_bucket[1:0]) * 16 +: 10];
  assign s1_hit_write = write_valid && (write_bucket == s1_bucket);
  assign s1_hit_last  = last_valid && (last_bucket == s1_bucket);
  assign s1_occupied  = s1_probe || s1_hit_write;
  assign s1_tail      = s1_hit_write ? s2_cell : (s1_hit_last ? last_cell : s1_tail_read);
  assign s1_set       = s1_valid && !s1_late && !s1_occupied;

  assign late = s1_valid && s1_late;

  // ==========================================================================
  // Insert, write stage
  // ==========================================================================

  logic             s2_valid;
  logic [15:0]      s2_time;
  logic             s2_late;
  logic [WIDTH-1:0] s2_bucket;
  logic             s2_empty;
  logic [9:0]       s2_tail;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_cell   <= s1_cell;
    s2_desc   <= s1_desc;
    s2_time   <= s1_time;
    s2_late   <= s1_late;
    s2_bucket <= s1_bucket;
    s2_empty  <= !s1_occupied;
    s2_tail   <= s1_tail;
  end

  // A late cell is filed in no bucket. It goes to the late queue, which
  // the walk empties ahead of its bucket, so that it leaves before cells of
  // that bucket that wait for a raised T.
  logic late_in;

  assign late_in      = s2_valid && s2_late;
  assign write_valid  = s2_valid && !s2_late;
  assign write_bucket = s2_bucket;
  assign write_time   = s2_time;
  assign write_empty  = s2_empty;
  assign write_tail   = s2_tail;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_valid <= 1'b0;
    else
      last_valid <= write_valid;
  end

  always_ff @(posedge clk) begin
    last_bucket <= write_bucket;
    last_empty  <= write_empty;
    last_cell   <= s2_cell;
    last_desc   <= s2_desc;
  end

  // TAIL write
  logic        tail_wen;
  logic [6:0]  tail_waddr;
  logic [63:0] tail_wdata;
  logic [63:0] tail_wmask;

  assign tail_wen   = write_valid;
  assign tail_waddr = write_bucket[WIDTH-1:2];
  assign tail_wdata = {4{6'd0, s2_cell}};
  assign tail_wmask = lane_mask(write_bucket[1:0], 16, 10);

  // TAIL is read for the bucket of the timestamp, before lateness is known
  rsq_rf_128x64 u_tail (
    .rclk      (clk),
    .wclk      (clk),
    .scan_en   (scan_en),
    .ren_in    (insert_valid),
    .raddr_in  (insert_time[WIDTH-1:2]),
    .rdata_out (tail_rdata),
    .wen_in    (tail_wen),
    .waddr_in  (tail_waddr),
    .wdata_in  (tail_wdata),
    .wmask_in  (tail_wmask)
  );

  // HT write, lanes {tail, head descriptor, head}
  logic [1:0]  ht_wen;
  logic [6:0]  ht_waddr;
  logic [63:0] ht_wdata;
  logic [63:0] ht_wmask;
  logic [63:0] ht_field;

  assign ht_field = write_empty ? {2'b00, 30'h3fff_ffff, 2'b00, 30'h3fff_ffff}
                                : {2'b00, 10'h3ff, 20'd0, 2'b00, 10'h3ff, 20'd0};
  assign ht_wen   = {write_valid && write_bucket[WIDTH-1], write_valid && !write_bucket[WIDTH-1]};
  assign ht_waddr = write_bucket[WIDTH-2:1];
  assign ht_wdata = {2{2'b00, s2_cell, s2_desc, s2_cell}};
  assign ht_wmask = ht_field & (write_bucket[0] ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff});

  // LINK write behind the old bucket tail
  logic [9:0]  link_tail;
  logic [2:0]  link_write_place;
  logic [2:0]  link_wen;
  logic [63:0] link_wdata;
  logic [63:0] link_wmask;

  assign link_tail        = write_tail;
  assign link_write_place = {link_tail[9:8], link_tail[7]};
  assign link_wdata       = {4'd0, {3{s2_desc, s2_cell}}};
  assign link_wmask       = lane_mask(link_lane(link_write_place), 20, 20);

  always_comb begin
    link_wen = '0;
    link_wen[link_macro(link_write_place)] = write_valid && !write_empty;
  end

  // ==========================================================================
  // Walk
  // ==========================================================================

  logic [63:0] link_rdata [3];
  (* keep *) logic [7:0]  link_select;
  (* keep *) logic [19:0] link_base;
  logic [19:0] link_word;

  logic append_walk;
  logic append_pre;
  logic empty_new;
  logic last_wait;
  logic stay;
  logic finished;
  logic take;
  logic pre_due;
  logic take_blocked;
  logic walk_wait;
  logic late_busy;
  logic late_first;
  logic late_stay;
  logic late_release;
  logic walk_step;

  assign append_walk = write_valid && !write_empty && walking && (write_bucket == walk_bucket);
  assign append_pre  = write_valid && !write_empty && !append_walk && pre_valid && (write_bucket == pre_bucket);
  assign empty_new   = write_valid && write_empty;

  // The last cell of a bucket waits while an insert into it is one stage away
  assign last_wait = walking && (walk_source == FROM_END) && !append_walk && s1_valid && (s1_time == walk_time);
  assign stay      = hold || inject || last_wait || walk_wait || late_busy;
  assign walk_step = walking && !stay;

  // While late cells wait, the walk stays on its cell and the head of the
  // late queue is released in its place. A late cell in the write stage
  // that is filed before that head goes first, so the head stays as well.
  assign late_stay    = hold || inject || walk_wait || late_first;
  assign late_release = late_busy && !late_stay;

  assign release_valid = walk_step || late_release;
  assign release_cell  = late_busy ? late_cell[0] : walk_cell;
  assign release_desc  = late_busy ? late_desc[0] : walk_desc;

  assign finished = walk_step && (walk_source == FROM_END) && !append_walk;

  // Enter the prefetched bucket once due, unless an insert in flight may
  // land nearer
  assign pre_due      = !earlier(horizon, pre_time);
  assign take_blocked = flight_valid && earlier(flight_time, pre_time);
  assign take         = (!walking || finished) && !late_busy && pre_valid && pre_due && !take_blocked && !retime
                     && !(guard_valid && earlier(guard_time, pre_time))
                     && !(raise_wait != '0 && !earlier(pre_time, raise_time));

  logic       follow;
  logic [9:0] tail_now;
  logic [9:0] other_cell;
  logic [9:0] other_desc;
  logic [9:0] next_cell;
  logic [9:0] next_desc;
  logic [7:0] next_place;
  logic [9:0] next_tail;
  logic [9:0] next_tail_before;
  logic       next_append;
  logic       next_walking;
  source_t    next_source;

  assign follow   = walking && (walk_source == FROM_LINK) && !hold && !inject && !walk_wait && !late_busy;
  assign tail_now = append_walk ? s2_cell : walk_tail;

  always_comb begin
    next_walking     = walking;
    other_cell       = walk_cell;
    other_desc       = walk_desc;
    next_tail        = tail_now;
    next_tail_before = walk_tail;
    next_append      = append_walk;
    if (take) begin
      next_walking     = 1'b1;
      other_cell       = pre_head;
      other_desc       = pre_desc;
      next_tail        = append_pre ? s2_cell : pre_tail;
      next_tail_before = pre_tail;
      next_append      = append_pre;
    end else if (finished || !walking) begin
      next_walking = 1'b0;
    end else if (walk_step && walk_source == FROM_FORWARD) begin
      other_cell = forward_cell;
      other_desc = forward_desc;
    end else if (walk_step && walk_source == FROM_END) begin
      other_cell = s2_cell;
      other_desc = s2_desc;
    end
  end

  // The LINK data is late, so it meets only one AND-OR level. Its select is
  // one-hot on the place of the walk cell and already holds the follow
  // decision. Both the select and the other cell are kept as nets, so that
  // synthesis, which takes every input as arriving at once, cannot fold the
  // cell choice in behind the LINK data.
  assign link_select = walk_place & {8{follow}};
  assign link_base   = {other_desc, other_cell} & {20{!follow}};

  always_comb begin
    link_word = link_base;
    for (int k = 0; k < 8; k++)
      link_word = link_word | ({20{link_select[k]}} & link_rdata[link_macro(3'(k))][int'(link_lane(3'(k))) * 20 +: 20]);
  end

  assign next_cell = link_word[9:0];
  assign next_desc = link_word[19:10];

  // A LINK read of the old tail on the edge of its write returns the old row
  always_comb begin
    if (next_cell == next_tail)
      next_source = FROM_END;
    else if (next_append && next_cell == next_tail_before)
      next_source = FROM_FORWARD;
    else
      next_source = FROM_LINK;
  end

  // ==========================================================================
  // Late queue
  // ==========================================================================

  // Late cells wait in filing-time order, and cells with equal times in
  // merge order. A new cell is placed behind every cell filed at or before
  // its time. late_after marks the places at or behind the new cell's own,
  // and it is a run of ones up to the top, because the queue is sorted.
  logic [LATE_DEPTH:0] late_after;
  logic                late_full;

  assign late_busy  = late_valid[0];
  assign late_first = late_in && earlier(s2_time, late_time[0]);
  assign late_full  = late_valid[LATE_DEPTH-LATE_ROOM-1];

  always_comb begin
    for (int i = 0; i < LATE_DEPTH; i++)
      late_after[i] = late_in && (!late_valid[i] || earlier(s2_time, late_time[i]));
    late_after[LATE_DEPTH] = late_in;
  end

  // Entry i takes the new cell at its place. Without a release the entries
  // at and behind that place move up by one, and with a release the entries
  // ahead of it move down by one.
  logic [LATE_DEPTH-1:0] late_new;
  logic [LATE_DEPTH-1:0] late_up;
  logic [LATE_DEPTH-1:0] late_down;
  logic [LATE_DEPTH-1:0] after_below;
  logic [LATE_DEPTH-1:0] valid_below;
  logic [LATE_DEPTH-1:0] valid_above;
  logic [9:0]            cell_below [LATE_DEPTH];
  logic [9:0]            cell_above [LATE_DEPTH];
  logic [9:0]            desc_below [LATE_DEPTH];
  logic [9:0]            desc_above [LATE_DEPTH];
  logic [15:0]           time_below [LATE_DEPTH];
  logic [15:0]           time_above [LATE_DEPTH];

  always_comb begin
    after_below = {late_after[LATE_DEPTH-2:0], 1'b0};
    valid_below = {late_valid[LATE_DEPTH-2:0], 1'b0};
    valid_above = {1'b0, late_valid[LATE_DEPTH-1:1]};
    cell_below[0]            = '0;
    desc_below[0]            = '0;
    time_below[0]            = '0;
    cell_above[LATE_DEPTH-1] = '0;
    desc_above[LATE_DEPTH-1] = '0;
    time_above[LATE_DEPTH-1] = '0;
    for (int i = 1; i < LATE_DEPTH; i++) begin
      cell_below[i] = late_cell[i-1];
      desc_below[i] = late_desc[i-1];
      time_below[i] = late_time[i-1];
    end
    for (int i = 0; i < LATE_DEPTH - 1; i++) begin
      cell_above[i] = late_cell[i+1];
      desc_above[i] = late_desc[i+1];
      time_above[i] = late_time[i+1];
    end
    for (int i = 0; i < LATE_DEPTH; i++) begin
      if (late_release) begin
        late_new[i]  = late_after[i+1] && !late_after[i];
        late_down[i] = !late_after[i+1];
        late_up[i]   = 1'b0;
      end else begin
        late_new[i]  = late_after[i] && !after_below[i];
        late_down[i] = 1'b0;
        late_up[i]   = late_after[i] && !late_new[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      late_valid <= '0;
    else
      late_valid <= late_new | (late_up & valid_below) | (late_down & valid_above)
                  | (~late_new & ~late_up & ~late_down & late_valid);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LATE_DEPTH; i++) begin
      if (late_new[i]) begin
        late_cell[i] <= s2_cell;
        late_desc[i] <= s2_desc;
        late_time[i] <= s2_time;
      end else if (late_up[i]) begin
        late_cell[i] <= cell_below[i];
        late_desc[i] <= desc_below[i];
        late_time[i] <= time_below[i];
      end else if (late_down[i]) begin
        late_cell[i] <= cell_above[i];
        late_desc[i] <= desc_above[i];
        late_time[i] <= time_above[i];
      end
    end
  end

  always_comb begin
    next_place = '0;
    next_place[next_cell[9:7]] = 1'b1;
  end

  // ==========================================================================
  // Bitmap and scan
  // ==========================================================================

  localparam int WORDS = CAL_BUCKETS / 16;
  localparam int INDEX = $clog2(WORDS);

  logic [15:0]      scan_bits_raw;
  logic [INDEX-1:0] limit_index;
  logic [INDEX-1:0] next_index;
  logic             next_wrap;

  rsq_cal_bitmap u_bitmap (
    .clk            (clk),
    .rst_n          (rst_n),
    .set_a          (s1_set),
    .set_a_bucket   (s1_bucket),
    .set_b          (write_valid),
    .set_b_bucket   (write_bucket),
    .clear          (finished),
    .clear_bucket   (walk_bucket),
    .probe_bucket   (s1_bucket),
    .probe_occupied (s1_probe),
    .word_index     (scan_time[WIDTH-1:4]),
    .word_bits      (scan_bits_raw),
    .limit_index    (limit_index),
    .next_index     (next_index),
    .next_wrap      (next_wrap)
  );

  // The scan looks at one 16-bucket word a cycle, from the scan time on, and
  // leaves it for the next occupied word that the summary shows. It stops
  // S - 16 buckets ahead of the walk, where the word could reach the walk
  // bucket of the next revolution, so a skip never goes past the first word
  // that starts there.
  assign limit_index = walk_time[WIDTH-1:4] - INDEX'(walk_time[3:0] == 4'd0);

  logic [15:0] scan_distance;
  logic        scan_stop;
  logic [15:0] scan_bits;
  logic [15:0] scan_below;
  logic [15:0] scan_first_hot;
  logic        scan_rest;
  logic        scan_found;
  logic [3:0]  scan_first;
  logic [11:0] scan_word_next;
  logic [15:0] scan_after;
  logic [15:0] scan_skip;
  logic [15:0] found_time;

  assign scan_distance = scan_time - walk_time;
  assign scan_stop     = (scan_distance[15:WIDTH] != '0) || (scan_distance[WIDTH-1:4] == '1);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int b = 0; b < 16; b++) begin
      scan_bits[b]  = scan_bits_raw[b] && (4'(b) >= scan_time[3:0]);
      scan_below[b] = seen;
      seen          = seen || scan_bits[b];
    end
    scan_first_hot = scan_bits & ~scan_below;
    scan_rest      = |(scan_bits & scan_below);
    scan_first     = '0;
    for (int b = 0; b < 16; b++)
      if (scan_first_hot[b])
        scan_first = scan_first | 4'(b);
  end

  assign scan_found     = |scan_bits && !scan_stop;
  assign scan_word_next = {scan_time[15:WIDTH] + (16-WIDTH)'(next_wrap), next_index};
  assign scan_skip      = {scan_word_next, 4'd0};
  assign scan_after     = scan_rest ? {scan_time[15:4], scan_first + 4'd1} : scan_skip;
  assign found_time     = {scan_time[15:4], scan_first};

  // ==========================================================================
  // Prefetch
  // ==========================================================================

  logic [63:0] ht_rdata [2];
  logic [29:0] ht_word;
  logic [9:0]  lookup_head;
  logic [9:0]  lookup_desc;
  logic [9:0]  lookup_tail;

  assign ht_word = lookup_bucket[0] ? ht_rdata[lookup_bucket[WIDTH-1]][61:32]
                                    : ht_rdata[lookup_bucket[WIDTH-1]][29:0];

  // Correct the read for the write on its own edge and the one now
  always_comb begin
    lookup_head = ht_word[9:0];
    lookup_desc = ht_word[19:10];
    lookup_tail = ht_word[29:20];
    if (last_valid && last_bucket == lookup_bucket) begin
      if (last_empty) begin
        lookup_head = last_cell;
        lookup_desc = last_desc;
      end
      lookup_tail = last_cell;
    end
    if (write_valid && write_bucket == lookup_bucket) begin
      if (write_empty) begin
        lookup_head = s2_cell;
        lookup_desc = s2_desc;
      end
      lookup_tail = s2_cell;
    end
  end

  // A bucket filled behind the scan time is put into the queue in order.
  // Whatever falls off the end is found again by the scan.
  logic  new_behind;
  logic  new_before_pre;
  logic  new_before_lookup;
  logic  keep_pre;
  item_t item0;
  item_t item1;
  item_t item2;

  assign new_behind        = empty_new && earlier(s2_time, scan_time);
  assign new_before_pre    = earlier(s2_time, pre_time);
  assign new_before_lookup = earlier(s2_time, lookup_time);
  assign keep_pre          = pre_valid && !take;

  always_comb begin
    item0 = ITEM_NONE;
    item1 = ITEM_NONE;
    item2 = ITEM_NONE;
    if (keep_pre && lookup_valid) begin
      item0 = ITEM_PRE;
      item1 = ITEM_LOOKUP;
      if (new_behind) begin
        if (new_before_pre) begin
          item0 = ITEM_NEW;
          item1 = ITEM_PRE;
          item2 = ITEM_LOOKUP;
        end else if (new_before_lookup) begin
          item1 = ITEM_NEW;
          item2 = ITEM_LOOKUP;
        end else begin
          item2 = ITEM_NEW;
        end
      end
    end else if (keep_pre) begin
      item0 = ITEM_PRE;
      item1 = ITEM_SCAN;
      if (new_behind) begin
        if (new_before_pre) begin
          item0 = ITEM_NEW;
          item1 = ITEM_PRE;
        end else begin
          item1 = ITEM_NEW;
        end
      end
    end else if (lookup_valid) begin
      item0 = ITEM_LOOKUP;
      item1 = ITEM_SCAN;
      if (new_behind) begin
        if (new_before_lookup) begin
          item0 = ITEM_NEW;
          item1 = ITEM_LOOKUP;
        end else begin
          item1 = ITEM_NEW;
        end
      end
    end else begin
      if (new_behind)
        item0 = ITEM_NEW;
      else
        item0 = ITEM_NONE;
      item1 = ITEM_SCAN;
    end
  end

  logic             scan_taken;
  logic             next_pre_valid;
  logic [WIDTH-1:0] next_pre_bucket;
  logic [15:0]      next_pre_time;
  logic [9:0]       next_pre_head;
  logic [9:0]       next_pre_desc;
  logic [9:0]       next_pre_tail;
  logic             next_lookup_valid;
  logic [WIDTH-1:0] next_lookup_bucket;
  logic [15:0]      next_lookup_time;
  logic [15:0]      next_scan_time;

  assign scan_taken = (item1 == ITEM_SCAN) && scan_found;

  always_comb begin
    next_pre_valid  = 1'b1;
    next_pre_bucket = pre_bucket;
    next_pre_time   = pre_time;
    next_pre_head   = pre_head;
    next_pre_desc   = pre_desc;
    next_pre_tail   = append_pre ? s2_cell : pre_tail;
    case (item0)
      ITEM_LOOKUP: begin
        next_pre_bucket = lookup_bucket;
        next_pre_time   = lookup_time;
        next_pre_head   = lookup_head;
        next_pre_desc   = lookup_desc;
        next_pre_tail   = lookup_tail;
      end
      ITEM_NEW: begin
        next_pre_bucket = write_bucket;
        next_pre_time   = write_time;
        next_pre_head   = s2_cell;
        next_pre_desc   = s2_desc;
        next_pre_tail   = s2_cell;
      end
      ITEM_PRE: ;
      default: next_pre_valid = 1'b0;
    endcase
  end

  always_comb begin
    next_lookup_valid  = 1'b1;
    next_lookup_bucket = lookup_bucket;
    next_lookup_time   = lookup_time;
    case (item1)
      ITEM_PRE: begin
        next_lookup_bucket = pre_bucket;
        next_lookup_time   = pre_time;
      end
      ITEM_NEW: begin
        next_lookup_bucket = write_bucket;
        next_lookup_time   = write_time;
      end
      ITEM_SCAN: begin
        next_lookup_valid  = scan_found;
        next_lookup_bucket = {scan_time[WIDTH-1:4], scan_first};
        next_lookup_time   = found_time;
      end
      ITEM_LOOKUP: ;
      default: next_lookup_valid = 1'b0;
    endcase
  end

  always_comb begin
    next_scan_time = scan_time;
    if (item2 == ITEM_LOOKUP)
      next_scan_time = lookup_time;
    else if (item2 == ITEM_NEW)
      next_scan_time = s2_time;
    else if (scan_taken)
      next_scan_time = scan_after;
    else if (!scan_stop && !(|scan_bits))
      next_scan_time = scan_skip;
  end

  // ==========================================================================
  // Walk time
  // ==========================================================================

  // When the walk holds no bucket it moves over buckets known to be empty,
  // up to its edge, the prefetched bucket or the scan time, and never past
  // an insert in flight or the bucket kept for an offset switch. The edge
  // lies T_LIMIT behind R rather than T, because the walk never moves back
  // and a cell whose delay raises T must still find its bucket ahead of it.
  // The walk stands while an offset switch is under way, since the switch
  // files the earliest waiting head after the walk time it read.
  logic [15:0] lag;
  logic [15:0] reach;
  logic [15:0] bound;
  logic        bound_valid;
  logic        reach_first;
  logic        reach_before_flight;
  logic        bound_before_flight;
  logic        guard_first;
  logic        moves;
  logic [15:0] target;
  logic [15:0] next_walk_time;
  logic        switching;

  assign lag   = reference - walk_time;
  assign reach = walk_edge + 16'd1;
  assign bound = pre_valid ? pre_time : scan_time - 16'd1;

  assign bound_valid         = pre_valid || !lookup_valid;
  assign reach_first         = earlier(reach, bound);
  assign reach_before_flight = !flight_valid || earlier(reach, flight_time);
  assign bound_before_flight = !flight_valid || earlier(bound, flight_time);
  assign guard_first         = guard_valid && earlier(guard_time, reach) && earlier(guard_time, bound)
                            && (!flight_valid || earlier(guard_time, flight_time));

  always_comb begin
    if (guard_first)
      target = guard_time;
    else if (reach_first)
      target = reach_before_flight ? reach : flight_time;
    else
      target = bound_before_flight ? bound : flight_time;
  end

  assign switching = far_valid || switch_load || switch_ready;

  assign moves = !walking && !late_busy && !take && !retime && !switching && bound_valid
              && earlier(walk_time, reach) && earlier(walk_time, bound)
              && (!flight_valid || earlier(walk_time, flight_time))
              && (!guard_valid || earlier(walk_time, guard_time));

  always_comb begin
    next_walk_time = walk_time;
    if (take)
      next_walk_time = pre_time;
    else if (moves)
      next_walk_time = target;
  end

  // Walk bucket due test
  // The walk releases cells of its bucket only while the bucket is due at
  // the current T, and not while a raising cell filed at or before it waits
  // for its T, because a cell that joins the bucket under the walk can raise
  // T above the bucket's age. The test is registered, from the horizon of
  // the next cycle, so the LINK select still reads only flip-flops. A bucket
  // taken in this cycle has passed both tests already.
  logic [15:0] horizon_next;

  assign horizon_next = reference - threshold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_wait <= 1'b0;
    else
      walk_wait <= !take && (earlier(horizon_next, walk_time)
                             || (raise_wait != '0 && !earlier(walk_time, raise_time)));
  end

  // ==========================================================================
  // Reference time
  // ==========================================================================

  // The reference time stands in every cycle in which the hub holds the
  // merge for want of a free slot, so that the held heads do not age, and
  // once the merge has been stalled for walk lag, or held, for FREEZE
  // cycles. It follows a cell filed ahead of it, taken from the classify
  // stage, and never passes time_now less the offset or the filing limit.
  // Once the calendar has been empty for 16 cycles, with no head held and
  // no offset switch under way in any of them, it rejoins time_now, the
  // offset is cleared, and the walk and scan times move with it.
  logic [15:0] behind;
  logic [5:0]  drift;
  logic [10:0] held;
  logic [3:0]  stalled;
  logic [4:0]  quiet;
  logic        frozen;
  logic        settle;
  logic        follow_cell;
  logic [15:0] follow_time;
  logic [15:0] reference_next;
  logic [15:0] newest;

  // A long hold moves every stored time on by one revolution, in a cycle of
  // its own in which the queue stands still
  logic [15:0] shift;

  assign behind = time_now - reference;
  assign shift  = retime ? REVOLUTION : behind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held    <= '0;
      stalled <= '0;
      quiet   <= '0;
    end else begin
      held <= held + 11'(s2_valid) - 11'(release_valid);
      if (!reference_high && !merge_held)
        stalled <= '0;
      else if (stalled != FREEZE)
        stalled <= stalled + 4'd1;
      if (held != '0 || insert_valid || s1_valid || s2_valid || lag_high
          || merge_held || switching || guard_valid)
        quiet <= '0;
      else if (!quiet[4])
        quiet <= quiet + 5'd1;
    end
  end

  // Heads that wait at the planes, held or past the window, keep the
  // calendar from settling, because the walk would pass their stamps. The
  // hold, the request and the guard also restart the quiet count, because a
  // held head reaches the edge stage in the cycle in which its hold falls.
  // An insert in the edge stage blocks the step too, because it is filed
  // under the old offset.
  assign settle = quiet[4] && !walking && !pre_valid && !lookup_valid && (behind != '0) && !retime
               && !merge_held && !switching && !guard_valid && !insert_valid;

  // The stand-still ends once R lies 2^15 - 1,024 behind time_now less the
  // offset, so that a stamp taken against the window never wraps. The drift
  // is registered, one cycle old.
  always_comb begin
    if (drift == 6'b011111)
      frozen = 1'b0;
    else if (!earlier(reference, file_limit))
      frozen = 1'b1;
    else
      frozen = merge_held || (stalled == FREEZE);
  end

  logic [15:0] time_next;
  logic [15:0] step_time;

  assign time_next = time_now + 16'd1;
  always_comb begin
    if (earlier(s1_time, file_limit) && !earlier(time_next, s1_time))
      follow_time = s1_time;
    else if (earlier(file_limit, time_next))
      follow_time = file_limit;
    else
      follow_time = time_next;
  end
  // R follows a cell only while no plane shows a waiting head stamped
  // before it. The hub sends the earliest stamp of the waiting heads in
  // ins_far_ts in every cycle, and the value in the cell's classify cycle
  // belongs to the heads of its own merge decision, the cell's included. A
  // cell merged after a hold ahead of older heads would otherwise add the
  // cycles that they waited to their delays.
  logic head_before;

  assign head_before = earlier(far_ts - offset, s1_time);
  assign step_time   = reference + 16'd1;
  assign follow_cell = s1_valid && !head_before && earlier(step_time, follow_time);

  always_comb begin
    if (frozen)
      reference_next = reference;
    else if (follow_cell)
      reference_next = follow_time;
    else
      reference_next = step_time;
  end

  // Offset switch
  // The hub asks for a new offset when no head that a plane shows files
  // within the limit. The earliest stamp is filed at R less its delay, or
  // just after the newest filed time if that is later, and every cell after
  // it takes the same offset. An insert anywhere in the three stages cancels
  // the switch, because the newest filed time would be stale, and the hub
  // asks again. The chosen time is kept as the guard, which the walk does
  // not pass until that head or an earlier filing reaches the classify
  // stage.
  logic        switch_cancel;
  logic [15:0] switch_stamp;
  logic [15:0] switch_real;
  logic [15:0] switch_floor;
  logic [15:0] switch_offset;
  logic [15:0] room_time;
  logic        switch_take;
  logic        s1_early;

  assign switch_cancel = settle || retime || insert_valid || s1_valid || s2_valid;
  assign switch_take   = switch_ready && !switch_cancel && earlier(offset, switch_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_load  <= 1'b0;
      switch_ready <= 1'b0;
    end else begin
      switch_load  <= far_valid && !switch_cancel;
      switch_ready <= switch_load && !switch_cancel;
    end
  end

  always_ff @(posedge clk) begin
    switch_stamp  <= earlier(time_now, far_ts) ? time_now : far_ts;
    switch_real   <= earlier(time_now, far_ts) ? reference : (far_ts - behind);
    switch_floor  <= earlier(room_time, switch_real) ? switch_real : room_time;
    switch_offset <= switch_stamp - (earlier(room_time, switch_real) ? switch_real : room_time);
  end

  always_ff @(posedge clk) begin
    s1_early <= early;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || settle || retime)
      guard_valid <= 1'b0;
    else if (switch_take)
      guard_valid <= 1'b1;
    else if (s1_valid && (s1_early || !earlier(guard_time, s1_time)))
      guard_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (switch_take)
      guard_time <= switch_floor;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference <= time_now + 16'd1;
      offset    <= '0;
      newest    <= time_now;
      drift     <= '0;
    end else if (settle) begin
      reference <= time_now + 16'd1;
      offset    <= '0;
      newest    <= time_now;
      drift     <= '0;
    end else begin
      reference <= reference_next;
      drift     <= 6'((behind - offset) >> 10);
      if (switch_take)
        offset <= switch_offset;
      if (s1_valid && earlier(newest, s1_time))
        newest <= s1_time;
      else if (earlier(newest, walk_time - 16'd1))
        newest <= walk_time - 16'd1;
    end
  end

  // Filing limit, room after the newest cell and merge window, one cycle old.
  // The window only moves forward, and the hub may use it two cycles late.
  always_ff @(posedge clk) begin
    if (retime || settle)
      file_limit <= walk_time + shift + FILE_LIMIT;
    else
      file_limit <= walk_time + FILE_LIMIT;
    if (earlier(newest, walk_time))
      room_time <= walk_time;
    else if (earlier(newest, walk_time + FILE_LIMIT))
      room_time <= newest + 16'd1;
    else
      room_time <= walk_time + FILE_LIMIT;
    window_limit <= file_limit + offset;
    window_open  <= !earlier(window_limit, time_now + OPEN_LEAD);
  end

  // ==========================================================================
  // Registers
  // ==========================================================================


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_time    <= time_now;
      scan_time    <= time_now + 16'd1;
      walking      <= 1'b0;
      pre_valid    <= 1'b0;
      lookup_valid <= 1'b0;
      retime       <= 1'b0;
      horizon      <= time_now - threshold;
      walk_edge    <= time_now - T_LIMIT;
    end else begin
      walking <= next_walking;
      retime  <= !retime && !lag[15] && (lag >= RETIME_LAG);
      if (settle) begin
        horizon   <= time_now + 16'd1 - threshold;
        walk_edge <= time_now + 16'd1 - T_LIMIT;
      end else begin
        horizon   <= horizon_next;
        walk_edge <= reference - T_LIMIT;
      end
      if (retime || settle) begin
        walk_time <= walk_time + shift;
        scan_time <= scan_time + shift;
      end else begin
        walk_time    <= next_walk_time;
        scan_time    <= next_scan_time;
        pre_valid    <= next_pre_valid;
        lookup_valid <= next_lookup_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_cell    <= next_cell;
    walk_desc    <= next_desc;
    walk_place   <= next_place;
    walk_tail    <= next_tail;
    walk_source  <= next_source;
    forward_cell <= s2_cell;
    forward_desc <= s2_desc;
    if (retime) begin
      pre_time    <= pre_time + REVOLUTION;
      lookup_time <= lookup_time + REVOLUTION;
    end else begin
      pre_bucket    <= next_pre_bucket;
      pre_time      <= next_pre_time;
      pre_head      <= next_pre_head;
      pre_desc      <= next_pre_desc;
      pre_tail      <= next_pre_tail;
      lookup_bucket <= next_lookup_bucket;
      lookup_time   <= next_lookup_time;
    end
  end

  // The merge also stalls while the newest filed time is as far after the
  // walk, because moved cells can be filed after the reference time. The
  // reference time does not stop for that stall.
  logic [15:0] span;

  assign span           = newest - walk_time;
  assign reference_high = (lag > LAG_LIMIT);
  assign lag_high       = reference_high || (!span[15] && span > LAG_LIMIT) || late_full;

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Both list tables are read every cycle, so neither read enable waits for
  // the walk decision
  for (genvar m = 0; m < 3; m++) begin : g_link
    rsq_rf_128x64 u_link (
      .rclk      (clk),
      .wclk      (clk),
      .scan_en   (scan_en),
      .ren_in    (1'b1),
      .raddr_in  (next_cell[6:0]),
      .rdata_out (link_rdata[m]),
      .wen_in    (link_wen[m]),
      .waddr_in  (link_tail[6:0]),
      .wdata_in  (link_wdata),
      .wmask_in  (link_wmask)
    );
  end

  logic [6:0] ht_raddr;

  assign ht_raddr = retime ? lookup_bucket[WIDTH-2:1] : next_lookup_bucket[WIDTH-2:1];

  for (genvar m = 0; m < 2; m++) begin : g_ht
    rsq_rf_128x64 u_ht (
      .rclk      (clk),
      .wclk      (clk),
      .scan_en   (scan_en),
      .ren_in    (1'b1),
      .raddr_in  (ht_raddr),
      .rdata_out (ht_rdata[m]),
      .wen_in    (ht_wen[m]),
      .waddr_in  (ht_waddr),
      .wdata_in  (ht_wdata),
      .wmask_in  (ht_wmask)
    );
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
    if (rst_n && checking && write_valid) begin
      assert ((write_time - walk_time) < 16'(CAL_BUCKETS))
        else $error("calendar timestamp aliases an older bucket: time %0d walk %0d",
                    write_time, walk_time);
    end
    if (rst_n && checking && retime) begin
      assert (!s1_valid && !s2_valid)
        else $error("calendar retimed with an insert in flight");
    end
    if (rst_n && checking) begin
      assert (!(held == '0 && release_valid))
        else $error("calendar released more cells than it holds");
      assert (!(late_in && !late_release && late_valid[LATE_DEPTH-1]))
        else $error("calendar late queue overflow");
      assert (earlier(walk_time, scan_time))
        else $error("calendar scan time %0d not ahead of the walk %0d", scan_time, walk_time);
      assert (!(pre_valid && lookup_valid) || earlier(pre_time, lookup_time))
        else $error("calendar prefetch %0d not before the lookup %0d", pre_time, lookup_time);
      assert (!lookup_valid || earlier(lookup_time, scan_time))
        else $error("calendar lookup %0d not before the scan time %0d", lookup_time, scan_time);
    end
  end

endmodule
