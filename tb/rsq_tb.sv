// ----------------------------------------------------------------------------
// rsq_tb.sv
// Self-checking testbench of rsq_top
// ----------------------------------------------------------------------------

module rsq_tb;

  import rsq_pkg::*;
  import rsq_tb_pkg::*;

  localparam int T_CLAMP      = CAL_BUCKETS - 208;
  localparam int AHEAD_OFFSET = -4000;
  localparam int CLEAR_CYCLES = 128;

  // ==========================================================================
  // Clocks, resets and time
  // ==========================================================================

  real         period_ns = 1.136;
  logic        clk       = 1'b0;
  logic        clk_axi   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic [15:0] time_now  = 16'd0;
  int          cycle     = 0;
  int          time_base = 0;

  // The chip divides clk_axi from clk, so both edges are made in one step.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  function automatic logic [15:0] time_of(int at_cycle);
    return 16'(time_base + at_cycle);
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [127:0] plane_data   [PLANES];
  logic         plane_valid  [PLANES];
  logic         plane_credit [PLANES];

  logic [511:0] pkt_data;
  logic         pkt_valid;
  logic         pkt_ready = 1'b0;
  logic         pkt_sop;
  logic         pkt_eop;
  logic         pkt_err;
  logic [5:0]   pkt_bytes;

  logic         ibus_in_valid = 1'b0;
  logic [639:0] ibus_in_data  = '0;
  logic         ibus_out_valid;
  logic [639:0] ibus_out_data;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr  = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr  = '0;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int p = 0; p < PLANES; p++) begin
      plane_data[p]  = '0;
      plane_valid[p] = 1'b0;
    end
  end

  rsq_top dut (
    .clk            (clk),
    .clk_axi        (clk_axi),
    .rst_n          (rst_n),
    .rst_axi_n      (rst_axi_n),
    .time_now       (time_now),
    .plane0_data    (plane_data[0]),
    .plane0_valid   (plane_valid[0]),
    .plane0_credit  (plane_credit[0]),
    .plane1_data    (plane_data[1]),
    .plane1_valid   (plane_valid[1]),
    .plane1_credit  (plane_credit[1]),
    .plane2_data    (plane_data[2]),
    .plane2_valid   (plane_valid[2]),
    .plane2_credit  (plane_credit[2]),
    .plane3_data    (plane_data[3]),
    .plane3_valid   (plane_valid[3]),
    .plane3_credit  (plane_credit[3]),
    .pkt_data       (pkt_data),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_sop        (pkt_sop),
    .pkt_eop        (pkt_eop),
    .pkt_err        (pkt_err),
    .pkt_bytes      (pkt_bytes),
    .ibus_in_valid  (ibus_in_valid),
    .ibus_in_data   (ibus_in_data),
    .ibus_out_valid (ibus_out_valid),
    .ibus_out_data  (ibus_out_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int          errors    = 0;
  int unsigned rng_state = 32'h1234_5678;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Configuration as the bench has written it
  // ==========================================================================

  int cfg_cell_limit = int'(CELL_LIMIT_DEFAULT);

  function automatic void config_reset();
    cfg_cell_limit = int'(CELL_LIMIT_DEFAULT);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  Cell        cells [int];
  int         next_id = 1;

  Packet      expected   [CONTEXTS][$];
  Packet      open_packet[CONTEXTS];
  ctx_state_t ref_state  [CONTEXTS];
  bit         skippable  [CONTEXTS];
  int         last_start_ts [CONTEXTS];
  int         last_start_id [CONTEXTS];

  int expect_count [COUNTERS];
  int pending_packets  = 0;
  int nonout_cells     = 0;
  int skipped_packets  = 0;
  int skipped_cells    = 0;
  int drops_possible   = 0;
  int drop_cause       = EV_EVICT;
  int opensop_drops    = 0;

  Packet out_packet;
  int    out_position = 0;
  bit    out_busy     = 1'b0;
  bit    out_gap      = 1'b0;
  int    beats_seen   = 0;
  int    gap_beats    = 0;
  int    error_beats  = 0;

  function automatic void scoreboard_reset();
    foreach (cells[id])
      if (!cells[id].out)
        cells[id].lost = 1'b1;
    for (int x = 0; x < CONTEXTS; x++) begin
      expected[x].delete();
      open_packet[x] = null;
      ref_state[x]   = CTX_IDLE;
      skippable[x]   = 1'b0;
      last_start_ts[x] = -1;
      last_start_id[x] = 0;
    end
    for (int k = 0; k < COUNTERS; k++)
      expect_count[k] = 0;
    pending_packets = 0;
    nonout_cells    = 0;
    skipped_packets = 0;
    skipped_cells   = 0;
    drops_possible  = 0;
    opensop_drops   = 0;
    out_busy        = 1'b0;
    config_reset();
  endfunction

  function automatic int open_cells();
    int total = 0;
    for (int x = 0; x < CONTEXTS; x++)
      if (ref_state[x] == CTX_OPEN)
        total += open_packet[x].ids.size();
    return total;
  endfunction

  // Reassembly rules
  function automatic void ref_complete(int ctx);
    expected[ctx].push_back(open_packet[ctx]);
    open_packet[ctx].skippable = skippable[ctx];
    open_packet[ctx] = null;
    ref_state[ctx]   = CTX_IDLE;
    pending_packets++;
  endfunction

  function automatic void ref_open(Cell c);
    open_packet[c.ctx] = new();
    open_packet[c.ctx].ids.push_back(c.id);
    ref_state[c.ctx] = CTX_OPEN;
    if (c.eop)
      ref_complete(c.ctx);
  endfunction

  function automatic void ref_drop(int ctx);
    expect_count[EV_PKTS_DROP]++;
    nonout_cells += open_packet[ctx].ids.size();
    open_packet[ctx] = null;
  endfunction

  function automatic void ref_discard(Cell c);
    expect_count[EV_DISCARD]++;
    nonout_cells++;
  endfunction

  function automatic void ref_feed(Cell c);
    case (ref_state[c.ctx])
      CTX_IDLE: begin
        if (c.sop)
          ref_open(c);
        else
          ref_discard(c);
      end
      CTX_OPEN: begin
        if (c.sop) begin
          ref_drop(c.ctx);
          opensop_drops++;
          ref_open(c);
        end else if (open_packet[c.ctx].ids.size() + 1 > cfg_cell_limit) begin
          expect_count[EV_LIMIT]++;
          ref_drop(c.ctx);
          ref_discard(c);
          ref_state[c.ctx] = c.eop ? CTX_IDLE : CTX_DISCARD;
        end else begin
          open_packet[c.ctx].ids.push_back(c.id);
          if (c.eop)
            ref_complete(c.ctx);
        end
      end
      default: begin
        if (c.sop)
          ref_open(c);
        else begin
          ref_discard(c);
          if (c.eop)
            ref_state[c.ctx] = CTX_IDLE;
        end
      end
    endcase
  endfunction

  function automatic void ref_close(int ctx, int counter);
    if (ref_state[ctx] != CTX_OPEN) begin
      fail($sformatf("bench: context %0d is not open", ctx));
      return;
    end
    expect_count[counter]++;
    ref_drop(ctx);
    ref_state[ctx] = CTX_DISCARD;
  endfunction

  // Output beats
  function automatic void take_beat();
    int           id;
    Cell          c;
    logic [511:0] want;
    int           ctx;

    id = word_id(pkt_data);
    beats_seen++;
    if (!cells.exists(id)) begin
      fail($sformatf("beat carries unknown cell %0d (header %08h)", id, pkt_data[31:0]));
      out_busy = 1'b0;
      return;
    end
    c    = cells[id];
    want = c.read_known ? c.read_data : c.data;
    if (!c.sent)
      fail($sformatf("cell %0d left before it was sent", id));
    if (c.lost)
      fail($sformatf("cell %0d from before a reset was sent", id));
    if (c.out)
      fail($sformatf("cell %0d sent twice", id));
    if (pkt_data !== want)
      fail($sformatf("cell %0d data mismatch, header %08h expected %08h", id, pkt_data[31:0], want[31:0]));
    if (pkt_bytes !== c.bytes)
      fail($sformatf("cell %0d pkt_bytes %0d expected %0d", id, pkt_bytes, c.bytes));
    if (c.read_known && c.read_corrected)
      expect_count[EV_ECC_CORR]++;
    if (c.read_known && c.read_uncorrectable)
      expect_count[EV_ECC_UNCORR]++;
    c.out       = 1'b1;
    c.out_cycle = cycle;
    ctx         = c.ctx;

    if (!out_busy) begin
      if (!pkt_sop)
        fail($sformatf("cell %0d starts a packet without pkt_sop", id));
      while (expected[ctx].size() > 0 && expected[ctx][0].ids[0] != id && expected[ctx][0].skippable) begin
        skipped_packets++;
        skipped_cells += expected[ctx][0].ids.size();
        pending_packets--;
        void'(expected[ctx].pop_front());
      end
      if (expected[ctx].size() == 0 || expected[ctx][0].ids[0] != id) begin
        fail($sformatf("cell %0d of context %0d does not start the next packet of its context (expected %0d)",
                       id, ctx, expected[ctx].size() > 0 ? expected[ctx][0].ids[0] : -1));
        return;
      end
      out_packet   = expected[ctx].pop_front();
      out_position = 0;
      out_busy     = 1'b1;
      out_gap      = 1'b0;
      pending_packets--;
    end

    // Sequence check: pkt_err from the first beat whose cell does not follow
    // the one before it by exactly one, to the end of the packet
    if (out_position > 0 && cells[out_packet.ids[out_position - 1]].seq + 8'd1 != c.seq)
      out_gap = 1'b1;
    if (out_gap)
      gap_beats++;
    if (pkt_err !== (c.read_uncorrectable | out_gap))
      fail($sformatf("cell %0d pkt_err %0b expected %0b (memory error %0b, sequence gap %0b)",
                     id, pkt_err, c.read_uncorrectable | out_gap, c.read_uncorrectable, out_gap));
    if (pkt_err === 1'b1)
      error_beats++;

    if (out_packet.ids[out_position] != id)
      fail($sformatf("beat %0d of packet should be cell %0d, got %0d", out_position, out_packet.ids[out_position], id));
    if (pkt_sop !== (out_position == 0))
      fail($sformatf("cell %0d pkt_sop %0b at beat %0d", id, pkt_sop, out_position));
    if (pkt_eop !== (out_position == out_packet.ids.size() - 1))
      fail($sformatf("cell %0d pkt_eop %0b at beat %0d of %0d", id, pkt_eop, out_position, out_packet.ids.size()));
    out_position++;
    expect_count[EV_CELLS_OUT]++;
    if (out_position == out_packet.ids.size()) begin
      expect_count[EV_PKTS_OUT]++;
      out_busy = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Stimulus queues
  // ==========================================================================

  Cell        plane_queue [PLANES][$];
  logic [7:0] seq_next    [CONTEXTS];

  initial begin
    for (int x = 0; x < CONTEXTS; x++)
      seq_next[x] = 8'(x * 37);
  end

  // The sender numbers every cell of a context, across packets. Cells are made
  // in timestamp order within their context, so the numbers follow it.
  function automatic Cell make_cell(int plane, int ctx, bit sop, bit eop, bit good, int offset);
    Cell c = new();
    c.id         = next_id++;
    c.seq        = seq_next[ctx];
    seq_next[ctx]++;
    c.plane      = plane;
    c.ctx        = 8'(ctx);
    c.sop        = sop;
    c.eop        = eop;
    c.good       = good;
    c.bytes      = eop ? 6'(1 + (c.id % 63)) : 6'd0;
    c.offset     = offset;
    c.not_before   = 0;
    c.credit_cycle = -1;
    cells[c.id]    = c;
    return c;
  endfunction

  // Cells of one context must be queued in timestamp order.
  function automatic Cell queue_cell(int plane, int ctx, bit sop, bit eop, bit good, int offset, int not_before);
    Cell c = make_cell(plane, ctx, sop, eop, good, offset);
    c.not_before = not_before;
    plane_queue[plane].push_back(c);
    if (good)
      ref_feed(c);
    return c;
  endfunction

  // A good cell with a given timestamp, for cells that share one bucket
  // A good cell with a fixed stamp, fed to the reference model
  function automatic Cell stamped_cell(int plane, int ctx, bit sop, bit eop, logic [15:0] timestamp, int not_before);
    Cell c = make_cell(plane, ctx, sop, eop, 1'b1, 0);
    c.timestamp  = timestamp;
    c.fixed      = 1'b1;
    c.not_before = not_before;
    ref_feed(c);
    return c;
  endfunction

  function automatic Cell queue_stamped(int plane, int ctx, bit sop, bit eop, logic [15:0] timestamp, int not_before);
    Cell c = stamped_cell(plane, ctx, sop, eop, timestamp, not_before);
    plane_queue[plane].push_back(c);
    return c;
  endfunction

  function automatic int queued_cells();
    int total = 0;
    for (int p = 0; p < PLANES; p++)
      total += plane_queue[p].size();
    return total;
  endfunction

  // ==========================================================================
  // Stream generator
  // ==========================================================================

  localparam int STREAMS = 48;

  typedef enum int {GEN_OFF, GEN_NORMAL, GEN_AHEAD, GEN_FINISH} gen_mode_t;

  gen_mode_t gen_mode      = GEN_OFF;
  int        gen_pool      = 32;
  int        gen_ctx_low   = 0;
  int        gen_ctx_high  = 127;
  int        gen_max_len   = 8;
  int        gen_min_len   = 1;
  int        gen_streams   = STREAMS;
  int        gen_bad_per_k = 0;
  int        gen_ahead_ctx = 0;
  int        gen_created   = 0;
  int        stream_ctx  [STREAMS];
  int        stream_left [STREAMS];
  bit        stream_first[STREAMS];
  bit        ctx_in_use  [CONTEXTS];
  int        plane_weight[PLANES];

  function automatic void generator_reset();
    for (int s = 0; s < STREAMS; s++) begin
      stream_ctx[s]   = -1;
      stream_left[s]  = 0;
      stream_first[s] = 1'b0;
    end
    for (int x = 0; x < CONTEXTS; x++)
      ctx_in_use[x] = 1'b0;
    for (int p = 0; p < PLANES; p++)
      plane_weight[p] = 4;
  endfunction

  function automatic int generator_busy();
    int busy = 0;
    for (int s = 0; s < STREAMS; s++)
      if (stream_left[s] > 0)
        busy++;
    return busy;
  endfunction

  // Planes are filled in proportion to their weights, so each plane keeps its
  // own backlog and delay while all four stay busy.
  function automatic int pick_plane();
    int best      = 0;
    int best_load = 1 << 30;
    int start     = random_range(0, PLANES - 1);
    for (int k = 0; k < PLANES; k++) begin
      int p    = (start + k) % PLANES;
      int load = (plane_queue[p].size() * 64) / plane_weight[p];
      if (load < best_load) begin
        best      = p;
        best_load = load;
      end
    end
    return best;
  endfunction

  function automatic void generator_step(int at_cycle);
    int  s;
    int  p;
    int  ctx;
    bit  good;
    Cell c;

    if (at_cycle % 256 == 0)
      plane_weight[random_range(0, PLANES - 1)] = random_range(1, 12);

    if (gen_mode == GEN_OFF || queued_cells() >= gen_pool)
      return;

    if (gen_mode == GEN_AHEAD) begin
      ctx = 8'hC0 + gen_ahead_ctx;
      gen_ahead_ctx = (gen_ahead_ctx + 1) % 64;
      c = queue_cell(ctx % PLANES, ctx, 1'b1, 1'b1, 1'b1, AHEAD_OFFSET, 0);
      gen_created++;
      return;
    end

    s = random_range(0, gen_streams - 1);
    if (stream_left[s] == 0) begin
      if (gen_mode == GEN_FINISH) begin
        for (int k = 0; k < STREAMS; k++)
          if (stream_left[k] > 0)
            s = k;
        if (stream_left[s] == 0) begin
          gen_mode = GEN_OFF;
          return;
        end
      end else begin
        if (stream_ctx[s] >= 0)
          ctx_in_use[stream_ctx[s]] = 1'b0;
        ctx = random_range(gen_ctx_low, gen_ctx_high);
        for (int k = 0; k < CONTEXTS && ctx_in_use[ctx]; k++)
          ctx = (ctx == gen_ctx_high) ? gen_ctx_low : ctx + 1;
        if (ctx_in_use[ctx]) begin
          stream_ctx[s] = -1;
          return;
        end
        ctx_in_use[ctx] = 1'b1;
        stream_ctx[s]   = ctx;
        stream_left[s]  = random_range(gen_min_len, gen_max_len);
        stream_first[s] = 1'b1;
      end
    end

    p    = pick_plane();
    good = int'(random32() % 1000) >= gen_bad_per_k;
    c    = make_cell(p, stream_ctx[s], stream_first[s], stream_left[s] == 1, good, 0);
    c.timestamp = time_of(at_cycle);
    c.fixed     = 1'b1;
    plane_queue[p].push_back(c);
    if (good)
      ref_feed(c);
    stream_first[s] = 1'b0;
    stream_left[s]--;
    gen_created++;
  endfunction

  // ==========================================================================
  // Soft upsets in the cell store
  // ==========================================================================

  bit ram_upsets   = 1'b0;
  int upset_serial = 0;

  function automatic bit is_tag(logic [7:0] value);
    return upset_flips(value) != 0;
  endfunction

  function automatic int unsigned next_draw(int unsigned draw);
    draw ^= draw << 13;
    draw ^= draw >> 17;
    draw ^= draw << 5;
    return draw;
  endfunction

  // Lays out the planned upsets of a cell in bytes that the bench is free to
  // choose, and keeps every other tag position off the tags. Words 1 to 7
  // carry their tag in byte 3. Word 0 carries it in the cell number (bytes 5
  // to 7), which upset_cell chose. The check bytes carry it in the check
  // byte of word 3, with bit numbers in those of words 2 and 1, which the
  // upper halves of these words are drawn to give. Bits 23:22 are drawn
  // with them, because the upper half alone cannot set bit 7 of a check
  // byte. The upper half of word 5 is drawn again until the CRC and the
  // check byte of word 7 are clear.
  function automatic void shape_cell(Cell c);
    logic [511:0] data;
    logic [63:0]  word;
    logic [7:0]   check;
    logic [63:0]  checks;
    int unsigned  draw;
    bit           fits;

    data = c.data;
    draw = 32'(c.id) * 32'h2545_F491 + 32'h6A09_E667;

    // Data tags
    for (int w = 1; w < 8; w++) begin
      word = data[64*w +: 64];
      if (c.flip_count[w] > 0) begin
        word[31:24] = upset_tag(c.flip_count[w]);
        for (int k = 0; k < c.flip_count[w]; k++)
          word[16 - 8*k +: 8] = 8'(c.flip_bit[w][k]);
      end else if (is_tag(word[31:24]))
        word[24] = ~word[24];
      if (w < 7 && is_tag(word[63:56]))
        word[56] = ~word[56];
      data[64*w +: 64] = word;
    end

    // Check-byte tag and bit numbers
    for (int w = 3; w >= 1; w--) begin
      word = data[64*w +: 64];
      do begin
        check = check_byte(word);
        if (w == 3)
          fits = (c.check_count > 0) ? (check == upset_tag(c.check_count)) : !is_tag(check);
        else if (w == 2)
          fits = c.check_count < 1 || check[5:0] == 6'(c.check_bit[0]);
        else
          fits = c.check_count < 2 || check[5:0] == 6'(c.check_bit[1]);
        if (!fits) begin
          draw        = next_draw(draw);
          word[63:32] = draw;
          word[23:22] = draw[1:0];
          if (is_tag(word[63:56]))
            word[56] = ~word[56];
        end
      end while (!fits);
      data[64*w +: 64] = word;
    end

    // CRC and the check byte of word 7
    do begin
      data[511:480] = cell_crc(data);
      fits = !is_tag(data[511:504]) && !is_tag(check_byte(data[511:448]));
      if (!fits) begin
        draw                  = next_draw(draw);
        data[64*5 + 32 +: 32] = draw;
        if (is_tag(data[64*5 + 56 +: 8]))
          data[64*5 + 56] = ~data[64*5 + 56];
      end
    end while (!fits);
    c.data = data;

    // Stimulus self-check: exactly the planned bits are upset
    for (int w = 0; w < 8; w++) begin
      checks[8*w +: 8] = check_byte(data[64*w +: 64]);
      if ($countones(upset_mask(data[64*w +: 64])) != c.flip_count[w])
        fail($sformatf("bench: cell %0d word %0d carries %0d upsets, planned %0d", c.id, w,
                       $countones(upset_mask(data[64*w +: 64])), c.flip_count[w]));
    end
    if ($countones(upset_mask(checks)) != c.check_count)
      fail($sformatf("bench: cell %0d check bytes carry %0d upsets, planned %0d", c.id,
                     $countones(upset_mask(checks)), c.check_count));
  endfunction

  // A one-cell packet for planned upsets. Word 0 is upset through its cell
  // number, tag in byte 7 and bit number in byte 6, so such a cell takes a
  // number of its own, above every number the bench counts up to.
  function automatic Cell upset_cell(int plane, int ctx, int not_before, int word0_bit);
    Cell c = make_cell(plane, ctx, 1'b1, 1'b1, 1'b1, 1);
    if (word0_bit >= 0) begin
      cells.delete(c.id);
      c.id = int'({8'(1 + upset_serial / 256), upset_tag(1), 8'(word0_bit), 8'(upset_serial % 256)});
      cells[c.id] = c;
      c.flip_count[0]  = 1;
      c.flip_bit[0][0] = word0_bit;
      upset_serial++;
    end
    c.not_before = not_before;
    c.free_order = 1'b1;
    plane_queue[plane].push_back(c);
    ref_feed(c);
    return c;
  endfunction

  // ==========================================================================
  // Plane senders
  // ==========================================================================

  int  sender_latency [PLANES];
  int  gap_per_k = 0;
  int  credit_held    [PLANES];
  int  credit_balance [PLANES];
  int  credit_due     [PLANES][$];
  int  credits_total  = 0;
  Cell sending        [PLANES];
  Cell receiving      [PLANES][$];
  int  beat_next      [PLANES];
  int  release_cycle  = -1;
  int  reset_fall_cycle = 0;
  int  grant_seen     [PLANES];
  int  grant_start    [PLANES];
  bit  reset_beats    = 1'b0;

  initial begin
    for (int p = 0; p < PLANES; p++) begin
      sender_latency[p] = 4;
      credit_held[p]    = 0;
      credit_balance[p] = 0;
      sending[p]        = null;
      beat_next[p]      = 0;
      grant_seen[p]     = 0;
      grant_start[p]    = 0;
    end
  end

  function automatic void sender_reset();
    for (int p = 0; p < PLANES; p++) begin
      if (sending[p] != null)
        sending[p].lost = 1'b1;
      sending[p]        = null;
      credit_held[p]    = 0;
      credit_balance[p] = 0;
      credit_due[p].delete();
      foreach (plane_queue[p][k])
        plane_queue[p][k].lost = 1'b1;
      plane_queue[p].delete();
      receiving[p].delete();
      grant_seen[p] = 0;
    end
  endfunction

  function automatic void cell_started(Cell c, int at_cycle);
    int ts;
    if (!c.fixed)
      c.timestamp = time_of(at_cycle) - 16'(c.offset);
    c.data        = cell_word(cell_header(c.timestamp, c.ctx, c.sop, c.eop, c.bytes), c.seq, c.id, c.good);
    if (ram_upsets && c.good)
      shape_cell(c);
    if (ram_upsets || c.ecc_single || c.ecc_double) begin
      c.read_data  = read_back(c.data, {c.ecc_double, c.ecc_double | c.ecc_single}, ram_upsets,
                               c.read_corrected, c.read_uncorrectable);
      c.read_known = 1'b1;
    end
    c.first_cycle = at_cycle;
    c.started     = 1'b1;

    // Stimulus self-check: contexts must start their cells in timestamp order
    ts = at_cycle - c.offset;
    if (c.good && !c.fixed && c.offset != AHEAD_OFFSET && !c.free_order) begin
      if (last_start_id[c.ctx] > c.id)
        fail($sformatf("bench: context %0d cell %0d started after cell %0d", c.ctx, c.id, last_start_id[c.ctx]));
      else if (last_start_ts[c.ctx] >= ts && last_start_id[c.ctx] != 0)
        fail($sformatf("bench: context %0d cell %0d timestamp not after cell %0d", c.ctx, c.id, last_start_id[c.ctx]));
      last_start_ts[c.ctx] = ts;
      last_start_id[c.ctx] = c.id;
    end
  endfunction

  function automatic void cell_sent(Cell c, int at_cycle);
    int waited;
    c.last_cycle = at_cycle;
    c.sent       = 1'b1;
    waited       = int'(time_of(at_cycle) - c.timestamp);
    if (at_cycle >= window_start && at_cycle < window_end && waited > window_wait)
      window_wait = waited;
    if (c.good)
      expect_count[EV_CELLS_IN]++;
    else
      expect_count[EV_CRC_DROP0 + c.plane]++;
  endfunction

  // One edge of one plane: beat, credit and reset rules of the plane link
  function automatic void sender_step(int p, bit core_now, bit core_next, bit core_before);
    logic [127:0] beat;

    if (!core_before && !core_now && plane_credit[p] !== 1'b0)
      fail($sformatf("plane %0d credit high during rst_n, %0d cycles after it fell", p, cycle - reset_fall_cycle));

    if (!core_next) begin
      if (sending[p] != null)
        sending[p].lost = 1'b1;
      sending[p]        = null;
      credit_held[p]    = 0;
      credit_balance[p] = 0;
      credit_due[p].delete();
      receiving[p].delete();
      grant_seen[p]     = 0;

      // Beats that the receiver must discard, from the third cycle of the
      // reset until it rises
      plane_valid[p] <= 1'b0;
      if (reset_beats && !rst_n && !core_before) begin
        plane_data[p]  <= {random32(), random32(), random32(), random32()};
        plane_valid[p] <= 1'b1;
      end
      return;
    end

    // Credits after reset and in traffic
    if (core_now && plane_credit[p] === 1'b1) begin
      if (release_cycle >= 0 && grant_seen[p] < PLANE_CREDITS) begin
        if (grant_seen[p] == 0) begin
          grant_start[p] = cycle;
          if (cycle > release_cycle + 4)
            fail($sformatf("plane %0d first credit %0d cycles after reset", p, cycle - release_cycle));
        end else if (cycle != grant_start[p] + grant_seen[p])
          fail($sformatf("plane %0d reset credits not in consecutive cycles", p));
        grant_seen[p]++;
      end else if (receiving[p].size() > 0) begin
        Cell merged = receiving[p].pop_front();
        merged.credit_cycle = cycle;
      end
      credit_due[p].push_back(cycle + sender_latency[p] - 1);
      credit_balance[p]++;
      credits_total++;
      if (credit_balance[p] > PLANE_CREDITS)
        fail($sformatf("plane %0d holds %0d credits", p, credit_balance[p]));
    end
    if (core_now && release_cycle >= 0 && grant_seen[p] == 0 && cycle == release_cycle + 5)
      fail($sformatf("plane %0d returned no credit within four cycles of reset", p));
    while (credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
      void'(credit_due[p].pop_front());
      credit_held[p]++;
    end

    // Beats
    if (sending[p] == null && credit_held[p] > 0 && plane_queue[p].size() > 0
        && plane_queue[p][0].not_before <= cycle + 1) begin
      sending[p] = plane_queue[p].pop_front();
      receiving[p].push_back(sending[p]);
      credit_held[p]--;
      credit_balance[p]--;
      beat_next[p] = 0;
      cell_started(sending[p], cycle + 1);
    end else if (sending[p] != null && beat_next[p] > 0 && int'(random32() % 1000) < gap_per_k) begin
      plane_valid[p] <= 1'b0;
      return;
    end

    if (sending[p] == null) begin
      plane_valid[p] <= 1'b0;
      return;
    end

    beat = sending[p].data[128*beat_next[p] +: 128];
    plane_data[p]  <= beat;
    plane_valid[p] <= 1'b1;
    beat_next[p]++;
    if (beat_next[p] == BEATS) begin
      cell_sent(sending[p], cycle + 1);
      sending[p] = null;
    end
  endfunction

  function automatic bit senders_idle();
    for (int p = 0; p < PLANES; p++)
      if (sending[p] != null || plane_queue[p].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit credits_home();
    for (int p = 0; p < PLANES; p++)
      if (credit_balance[p] != PLANE_CREDITS)
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Packet output
  // ==========================================================================

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;

  ready_mode_t  ready_mode     = READY_HIGH;
  int           ready_per_k    = 1000;
  bit           out_hold       = 1'b0;
  logic [517:0] out_last       = '0;
  int           window_start   = -1;
  int           window_end     = -1;
  int           window_credits = 0;
  int           window_beats   = 0;
  int           window_ready   = 0;
  int           window_wait    = 0;
  bit           ready_in_reset = 1'b0;

  function automatic void output_step(bit core_now, bit core_next, bit core_before);
    logic [517:0] outputs;
    bit           ready_next;

    outputs = {pkt_sop, pkt_eop, pkt_err, pkt_bytes, pkt_data};

    // No cell merged after a reset is released within 128 cycles of its end,
    // so from the third cycle of a reset, whatever its length, the output
    // stays low at least that long.
    if (cycle >= reset_fall_cycle + 2 && (release_cycle < 0 || cycle < release_cycle + CLEAR_CYCLES)) begin
      if (pkt_valid !== 1'b0)
        fail($sformatf("pkt_valid high %0d cycles after rst_n fell, before cells merged after the reset can leave",
                       cycle - reset_fall_cycle));
    end
    if (core_now) begin
      if (out_hold && (pkt_valid !== 1'b1 || outputs !== out_last))
        fail("packet output changed before it was taken");
      if (pkt_valid === 1'b1 && pkt_ready)
        take_beat();
    end
    out_hold = core_now && pkt_valid === 1'b1 && !pkt_ready;
    out_last = outputs;

    if (cycle >= window_start && cycle < window_end && window_start >= 0) begin
      if (pkt_ready)
        window_ready++;
      if (pkt_valid === 1'b1 && pkt_ready)
        window_beats++;
    end

    case (ready_mode)
      READY_HIGH:   ready_next = 1'b1;
      READY_RANDOM: ready_next = int'(random32() % 1000) < ready_per_k;
      default:      ready_next = 1'b0;
    endcase
    pkt_ready <= ready_next && (core_next || ready_in_reset);
  endfunction

  // ==========================================================================
  // Ingress bus
  // ==========================================================================

  logic         ibus_valid_history [3];
  logic [639:0] ibus_data_history  [3];

  initial begin
    for (int k = 0; k < 3; k++) begin
      ibus_valid_history[k] = 1'b0;
      ibus_data_history[k]  = '0;
    end
  end

  function automatic void ibus_step();
    logic [639:0] word;
    if (cycle >= 3) begin
      if (ibus_out_valid !== ibus_valid_history[2])
        fail($sformatf("ibus_out_valid %0b, expected %0b", ibus_out_valid, ibus_valid_history[2]));
      else if (ibus_valid_history[2] && ibus_out_data !== ibus_data_history[2])
        fail("ibus_out_data differs from the word two cycles earlier");
    end
    for (int w = 0; w < 20; w++)
      word[32*w +: 32] = random32();
    for (int k = 2; k > 0; k--) begin
      ibus_valid_history[k] = ibus_valid_history[k-1];
      ibus_data_history[k]  = ibus_data_history[k-1];
    end
    ibus_valid_history[0] = random32() % 4 != 0;
    ibus_data_history[0]  = word;
    ibus_in_valid <= ibus_valid_history[0];
    ibus_in_data  <= word;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  typedef enum int {AXI_WRITE, AXI_READ, AXI_BOTH} axi_kind_t;

  typedef struct {
    axi_kind_t   kind;
    logic [11:0] address;
    logic [31:0] value;
    logic [3:0]  strobes;
    logic [11:0] read_address;
    int          w_delay;
  } axi_command_t;

  typedef struct {
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    bit          abandoned;
    int          aw_cycle;
    int          ar_cycle;
    int          r_cycle;
    int          start_cycle;
  } axi_result_t;

  axi_command_t axi_commands [$];
  axi_result_t  axi_results  [$];
  axi_command_t axi_current;
  axi_result_t  axi_outcome;
  bit           axi_busy     = 1'b0;
  bit           aw_wait      = 1'b0;
  bit           w_wait       = 1'b0;
  bit           ar_wait      = 1'b0;
  bit           b_wait       = 1'b0;
  bit           r_wait       = 1'b0;
  int           w_hold       = 0;
  int           ready_delay  = 0;
  int           ready_wait   = 0;
  bit           b_hold       = 1'b0;
  bit           r_hold       = 1'b0;
  logic [1:0]   b_last       = '0;
  logic [33:0]  r_last       = '0;
  bit           axi_before   = 1'b0;
  bit           core_history [4];

  // Power-up counts as a reset that falls in the first cycle, so its rules
  // also start in the third cycle, whatever the registers start at.
  initial begin
    for (int k = 0; k < 4; k++)
      core_history[k] = 1'b1;
  end

  function automatic void axi_step(bit axi_now, bit axi_next, bit core_next);
    // Reset rules of the register port
    if (!axi_before && axi_now !== 1'bx) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        if (cycle > 8)
          fail("register port ready or valid high during rst_axi_n");
    end
    if (!rst_n && !core_history[0] && !core_history[1] && cycle > 8)
      if (axi_awready || axi_wready || axi_arready)
        fail($sformatf("register port ready high during rst_n, %0d cycles after it fell", cycle - reset_fall_cycle));
    axi_before = axi_now;

    // A response that waits for its ready holds its value
    if (axi_now && b_hold && (axi_bvalid !== 1'b1 || axi_bresp !== b_last))
      fail("write response changed before it was taken");
    if (axi_now && r_hold && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_last))
      fail("read data changed before it was taken");
    b_hold = axi_now && axi_bvalid === 1'b1 && !axi_bready;
    r_hold = axi_now && axi_rvalid === 1'b1 && !axi_rready;
    b_last = axi_bresp;
    r_last = {axi_rresp, axi_rdata};

    // Handshakes of the ending cycle
    if (axi_busy) begin
      if (axi_awvalid && axi_awready) begin
        aw_wait = 1'b0;
        axi_awvalid <= 1'b0;
        axi_outcome.aw_cycle = cycle;
      end
      if (axi_wvalid && axi_wready) begin
        w_wait = 1'b0;
        axi_wvalid <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        ar_wait = 1'b0;
        axi_arvalid <= 1'b0;
        axi_outcome.ar_cycle = cycle;
      end
    end
    if (axi_bvalid === 1'b1 && axi_bready) begin
      if (!axi_busy || !b_wait || aw_wait || w_wait)
        fail("write response without a write");
      else begin
        axi_outcome.bresp = axi_bresp;
        b_wait = 1'b0;
      end
    end
    if (axi_rvalid === 1'b1 && axi_rready) begin
      if (!axi_busy || !r_wait || ar_wait)
        fail("read data without a read");
      else begin
        axi_outcome.rdata  = axi_rdata;
        axi_outcome.rresp  = axi_rresp;
        axi_outcome.r_cycle = cycle;
        r_wait = 1'b0;
      end
    end

    if (!axi_next) begin
      if (axi_busy) begin
        axi_outcome.abandoned = 1'b1;
        axi_results.push_back(axi_outcome);
      end
      axi_busy    = 1'b0;
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready  <= 1'b0;
      axi_rready  <= 1'b0;
      return;
    end
    if (ready_wait > 0)
      ready_wait--;
    axi_bready <= ready_wait == 0;
    axi_rready <= ready_wait == 0;

    if (axi_busy && w_wait && w_hold > 0) begin
      w_hold--;
      if (w_hold == 0)
        axi_wvalid <= 1'b1;
    end

    if (axi_busy && !aw_wait && !w_wait && !ar_wait && !b_wait && !r_wait) begin
      axi_results.push_back(axi_outcome);
      axi_busy = 1'b0;
    end

    if (!axi_busy && axi_commands.size() > 0 && core_next) begin
      axi_current = axi_commands.pop_front();
      axi_outcome = '{bresp: 2'bxx, rresp: 2'bxx, rdata: 'x, abandoned: 1'b0, aw_cycle: -1, ar_cycle: -1, r_cycle: -1,
                     start_cycle: cycle + 1};
      axi_busy    = 1'b1;
      aw_wait     = axi_current.kind != AXI_READ;
      w_wait      = aw_wait;
      b_wait      = aw_wait;
      ar_wait     = axi_current.kind != AXI_WRITE;
      r_wait      = ar_wait;
      w_hold      = axi_current.w_delay;
      ready_wait  = ready_delay;
      if (ready_wait > 0) begin
        axi_bready <= 1'b0;
        axi_rready <= 1'b0;
      end
      if (aw_wait) begin
        axi_awvalid <= 1'b1;
        axi_awaddr  <= axi_current.address;
        axi_wdata   <= axi_current.value;
        axi_wstrb   <= axi_current.strobes;
        axi_wvalid  <= (w_hold == 0);
      end
      if (ar_wait) begin
        axi_arvalid <= 1'b1;
        axi_araddr  <= (axi_current.kind == AXI_BOTH) ? axi_current.read_address : axi_current.address;
      end
    end
  endfunction

  // ==========================================================================
  // Reset drivers and the clocked bench
  // ==========================================================================

  int core_reset_left   = 16;
  int axi_release_cycle = -1;
  int axi_reset_left  = 8;
  bit core_before     = 1'b1;
  int watchdog_cycles = 80000;
  int watchdog_base   = 0;
  bit finished        = 1'b0;

  always @(posedge clk) begin
    bit axi_edge;
    bit core_now;
    bit core_next;
    bit axi_next;

    axi_edge = clk_axi;

    if (core_reset_left > 0)
      core_reset_left--;
    core_next = core_reset_left == 0;
    axi_next  = rst_axi_n;
    if (axi_edge) begin
      if (axi_reset_left > 0)
        axi_reset_left--;
      axi_next = axi_reset_left == 0;
      if (axi_next && !rst_axi_n)
        axi_release_cycle = cycle + 1;
    end

    time_now <= time_now + 16'd1;
    ibus_step();
    generator_step(cycle);
    // The reset reaches the credits and the output through two register
    // stages, so the rules hold from the third cycle of a reset. The second
    // cycle is void even when a reset of one cycle has already ended.
    core_now = rst_n && (core_history[0] || !core_history[1]);
    for (int p = 0; p < PLANES; p++)
      sender_step(p, core_now, core_next, core_before | core_history[1]);
    output_step(core_now, core_next, core_before | core_history[1]);
    if (axi_edge)
      axi_step(rst_axi_n, axi_next, core_next);

    // Core reset bookkeeping, after the beats of the ending cycle
    if (core_next && !rst_n)
      release_cycle = cycle + 1;
    if (!core_next && rst_n) begin
      reset_fall_cycle = cycle + 1;
      scoreboard_reset();
      generator_reset();
      sender_reset();
      release_cycle = -1;
    end

    core_history[2] = core_history[1];
    core_history[1] = core_history[0];
    core_history[0] = rst_n;
    core_before     = rst_n;
    rst_n          <= core_next;
    if (axi_edge)
      rst_axi_n    <= axi_next;

    if (cycle - watchdog_base == watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Program tasks
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_transfer(axi_command_t command, output axi_result_t result);
    axi_commands.push_back(command);
    do
      @(posedge clk);
    while (axi_results.size() == 0);
    result = axi_results.pop_front();
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobes, output logic [1:0] response);
    axi_result_t result;
    axi_transfer('{kind: AXI_WRITE, address: address, value: value, strobes: strobes, read_address: '0, w_delay: 0}, result);
    response = result.bresp;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    axi_result_t result;
    axi_transfer('{kind: AXI_READ, address: address, value: '0, strobes: '0, read_address: '0, w_delay: 0}, result);
    value    = result.rdata;
    response = result.rresp;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [1:0] response;
    axi_write(address, value, 4'hF, response);
    if (response !== 2'b00)
      fail($sformatf("write to %03h answered %0d", address, response));
    if (address == REG_CELL_LIMIT)
      cfg_cell_limit = int'(value[9:0]);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== 2'b00)
      fail($sformatf("read of %03h answered %0d", address, response));
  endtask

  // Polls STATUS until it shows the walk-lag stall, for at most limit cycles
  task automatic wait_lag_stall(int limit, string message);
    logic [31:0] status;
    int          start;
    start = cycle;
    do
      read_register(REG_STATUS, status);
    while (!status[0] && cycle - start < limit);
    if (!status[0])
      fail(message);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] want, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== want)
      fail($sformatf("%s reads %0d (%08h), expected %0d", name, value, value, want));
  endtask

  function automatic logic [11:0] counter_address(int index);
    return REG_COUNTER0 + 12'(4 * index);
  endfunction

  // Wait for every queued cell to leave the senders.
  task automatic wait_sent(int limit = 20000);
    int start = cycle;
    while (!senders_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("cells stay queued at the senders");
        return;
      end
    end
  endtask

  // Wait until every expected packet is out and every credit is home.
  task automatic wait_drained(int limit = 20000);
    int start = cycle;
    wait_sent(limit);
    while (pending_packets > 0 || out_busy || !credits_home()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not drained: %0d packets pending, out_busy %0b, credits home %0b",
                       pending_packets, out_busy, credits_home()));
        show_pending();
        return;
      end
    end
  endtask

  function automatic void show_pending();
    int shown = 0;
    for (int x = 0; x < CONTEXTS && shown < 8; x++)
      foreach (expected[x][k])
        if (shown < 8) begin
          $display("  pending: context %0d packet of %0d cells from cell %0d", x, expected[x][k].ids.size(), expected[x][k].ids[0]);
          shown++;
        end
  endfunction

  // Skippable packets left at the end were dropped.
  task automatic settle_skips();
    for (int x = 0; x < CONTEXTS; x++)
      while (expected[x].size() > 0 && expected[x][0].skippable) begin
        skipped_packets++;
        skipped_cells += expected[x][0].ids.size();
        pending_packets--;
        void'(expected[x].pop_front());
      end
  endtask

  task automatic wait_occupancy(int want, int limit = 4000);
    logic [31:0] value;
    int          start = cycle;
    do begin
      read_register(REG_OCCUPANCY, value);
      if (cycle - start > limit) begin
        fail($sformatf("OCCUPANCY stays at %0d, expected %0d", value, want));
        return;
      end
    end while (value != want);
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  string counter_name [COUNTERS] = '{"CRC_DROP0", "CRC_DROP1", "CRC_DROP2", "CRC_DROP3", "CELLS_IN",
                                     "LATE", "AHEAD", "CLAMP", "LAG_STALL", "EVICT", "LIMIT", "TIMEOUT",
                                     "DISCARD", "ECC_CORR", "ECC_UNCORR", "PKTS_OUT", "CELLS_OUT", "PKTS_DROP"};

  int counter_value [COUNTERS];

  task automatic read_counters();
    logic [31:0] value;
    for (int k = 0; k < COUNTERS; k++) begin
      read_register(counter_address(k), value);
      counter_value[k] = int'(value);
    end
  endtask

  // Counts the design must match exactly, or within the bounds that
  // eviction and timeouts leave open.
  task automatic check_counters(string stage, bit check_lag = 1'b1);
    logic [31:0] occupancy;
    int          closed;
    int          low;
    int          high;

    read_counters();
    read_register(REG_OCCUPANCY, occupancy);

    for (int k = 0; k < COUNTERS; k++) begin
      if (k == EV_LAG_STALL && !check_lag)
        continue;
      if (drops_possible > 0 && (k == EV_EVICT || k == EV_LIMIT || k == EV_TIMEOUT || k == EV_DISCARD || k == EV_PKTS_DROP))
        continue;
      if (counter_value[k] != expect_count[k])
        fail($sformatf("%s: %s reads %0d, expected %0d", stage, counter_name[k], counter_value[k], expect_count[k]));
    end

    if (drops_possible > 0) begin
      closed = counter_value[EV_EVICT] + counter_value[EV_LIMIT] + counter_value[EV_TIMEOUT];
      if (counter_value[EV_PKTS_DROP] != expect_count[EV_PKTS_DROP] + skipped_packets)
        fail($sformatf("%s: PKTS_DROP reads %0d, expected %0d", stage, counter_value[EV_PKTS_DROP],
                       expect_count[EV_PKTS_DROP] + skipped_packets));
      low  = expect_count[EV_EVICT] + expect_count[EV_LIMIT] + expect_count[EV_TIMEOUT] + skipped_packets;
      high = low + opensop_drops;
      if (closed < low || closed > high)
        fail($sformatf("%s: EVICT+LIMIT+TIMEOUT is %0d, expected %0d to %0d", stage, closed, low, high));
      if (counter_value[EV_LIMIT] > expect_count[EV_LIMIT])
        fail($sformatf("%s: LIMIT reads %0d, at most %0d", stage, counter_value[EV_LIMIT], expect_count[EV_LIMIT]));
      if (counter_value[drop_cause] < expect_count[drop_cause] + drops_possible)
        fail($sformatf("%s: %s reads %0d, at least %0d", stage, counter_name[drop_cause], counter_value[drop_cause],
                       expect_count[drop_cause] + drops_possible));
      if (counter_value[EV_DISCARD] < expect_count[EV_DISCARD] || counter_value[EV_DISCARD] > expect_count[EV_DISCARD] + skipped_cells)
        fail($sformatf("%s: DISCARD reads %0d, expected %0d to %0d", stage, counter_value[EV_DISCARD],
                       expect_count[EV_DISCARD], expect_count[EV_DISCARD] + skipped_cells));
    end

    // Cell accounting
    if (int'(occupancy) != open_cells())
      fail($sformatf("%s: OCCUPANCY reads %0d, expected %0d cells of open packets", stage, occupancy, open_cells()));
    if (counter_value[EV_CELLS_IN] - counter_value[EV_CELLS_OUT] - int'(occupancy) != nonout_cells + skipped_cells)
      fail($sformatf("%s: %0d cells in, %0d out, %0d held, but %0d discarded or dropped", stage,
                     counter_value[EV_CELLS_IN], counter_value[EV_CELLS_OUT], occupancy, nonout_cells + skipped_cells));
    $display("%s: cells in %0d, out %0d, packets out %0d, dropped %0d, discarded %0d, skipped %0d",
             stage, counter_value[EV_CELLS_IN], counter_value[EV_CELLS_OUT], counter_value[EV_PKTS_OUT],
             counter_value[EV_PKTS_DROP], counter_value[EV_DISCARD], skipped_packets);
  endtask

  // Counts of a directed stage, as the reference model gives them; -1 is not compared.
  task automatic check_model(string scenario, int model [COUNTERS]);
    for (int k = 0; k < COUNTERS; k++)
      if (model[k] >= 0 && counter_value[k] != model[k])
        fail($sformatf("model scenario %s: %s reads %0d, the model gives %0d", scenario, counter_name[k], counter_value[k], model[k]));
  endtask

  // Drops left open by eviction become the expectation once their bounds hold.
  function automatic void accept_drops();
    expect_count[EV_EVICT]     = counter_value[EV_EVICT];
    expect_count[EV_LIMIT]     = counter_value[EV_LIMIT];
    expect_count[EV_TIMEOUT]   = counter_value[EV_TIMEOUT];
    expect_count[EV_DISCARD]   = counter_value[EV_DISCARD];
    expect_count[EV_PKTS_DROP] = counter_value[EV_PKTS_DROP];
    nonout_cells   += skipped_cells;
    skipped_cells   = 0;
    skipped_packets = 0;
    drops_possible  = 0;
    drop_cause      = EV_EVICT;
    for (int x = 0; x < CONTEXTS; x++)
      skippable[x] = 1'b0;
  endfunction

  // ==========================================================================
  // Directed stimulus
  // ==========================================================================

  typedef struct {
    int ctx;
    bit sop;
    bit eop;
    bit good;
    int offset;
  } cell_spec_t;

  cell_spec_t burst [$];
  Cell        burst_cells [$];

  function automatic void add(int ctx, bit sop, bit eop, bit good = 1'b1, int offset = 1);
    burst.push_back('{ctx: ctx, sop: sop, eop: eop, good: good, offset: offset});
  endfunction

  // Ten open packets of the given length on contexts 0x90 to 0x99, checked
  // in OCCUPANCY once they are stored
  task automatic open_ten(int length, string what);
    for (int k = 0; k < length; k++)
      for (int x = 0; x < 10; x++)
        add(8'h90 + x, k == 0, 1'b0);
    flush(cycle + 10);
    wait_sent();
    wait_cycles(100);
    expect_register(REG_OCCUPANCY, 32'(10 * length), what);
  endtask

  task automatic close_ten();
    for (int x = 0; x < 10; x++)
      add(8'h90 + x, 1'b0, 1'b1);
    flush(cycle + 10);
    quiet(20);
  endtask

  function automatic void add_packet(int ctx, int length, bit with_eop = 1'b1, int bad_index = -1, int offset = 1);
    for (int k = 0; k < length; k++)
      add(ctx, k == 0, with_eop && k == length - 1, k != bad_index, offset);
  endfunction

  // Cell k starts at base + k * spacing on plane k mod 4, so the timestamps of
  // one context rise with k. A parallel burst starts all cells in one cycle.
  function automatic void flush(int base, int spacing = 1, bit parallel = 1'b0);
    burst_cells.delete();
    foreach (burst[k]) begin
      int  p = k % PLANES;
      int  start = parallel ? base : base + k * spacing;
      Cell c = queue_cell(p, burst[k].ctx, burst[k].sop, burst[k].eop, burst[k].good, burst[k].offset, start);
      burst_cells.push_back(c);
    end
    burst.delete();
  endfunction

  task automatic quiet(int count);
    wait_drained();
    wait_cycles(count);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  string test_name = "workload";
  int    seed      = 1;

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int warmup   = 1000;
    int measured = 4000;
    real cells_in;
    real cells_out;

    // A MARGIN above the default keeps a short merge stall in the design from
    // turning the next cells into late ones, which would reorder packets.
    write_register(REG_MARGIN, 32'd48);
    gen_ctx_low  = 0;
    gen_ctx_high = 255;
    gen_max_len  = 8;
    gen_pool     = 64;
    gen_mode     = GEN_NORMAL;
    ready_mode   = READY_HIGH;

    wait_cycles(warmup);
    window_start   = cycle;
    window_end     = cycle + measured;
    window_credits = credits_total;
    wait_cycles(measured);
    window_credits = credits_total - window_credits;

    gen_mode = GEN_FINISH;
    wait_drained();
    cells_in  = real'(window_credits) / real'(measured);
    cells_out = real'(window_beats) / real'(window_ready);
    $display("FIGURE cells_in_per_cycle %.4f", cells_in);
    $display("FIGURE cells_out_per_cycle %.4f", cells_out);
    check_counters("workload");
  endtask

  // --------------------------------------------------------------------------
  // reset_core: rst_n alone in traffic
  // --------------------------------------------------------------------------

  task automatic run_reset_core();
    axi_result_t result;
    logic [31:0] value;
    int          credits_before;

    gen_ctx_low   = 0;
    gen_ctx_high  = 255;
    gen_max_len   = 6;
    gen_pool      = 24;
    gen_bad_per_k = 20;
    gap_per_k     = 50;
    ready_mode    = READY_RANDOM;
    ready_per_k   = 950;
    for (int p = 0; p < PLANES; p++)
      sender_latency[p] = 1 + p;

    write_register(REG_MARGIN, 32'd24);
    gen_mode = GEN_NORMAL;

    for (int round = 0; round < 2; round++) begin
      wait_cycles(700);

      // A read accepted just before the reset must still complete.
      axi_commands.push_back('{kind: AXI_READ, address: REG_ID, value: '0, strobes: '0, read_address: '0, w_delay: 0});
      while (axi_outcome.ar_cycle < 0 || !axi_busy)
        @(posedge clk);
      wait_cycles(round);
      gen_mode = GEN_OFF;
      core_reset_left = 12 + round;

      // Accesses queued during the reset start in its first clk_axi cycle.
      wait_cycles(4);
      axi_commands.push_back('{kind: AXI_READ, address: REG_MARGIN, value: '0, strobes: '0, read_address: '0, w_delay: 0});
      axi_commands.push_back('{kind: AXI_WRITE, address: REG_MARGIN, value: 32'd20, strobes: 4'hF, read_address: '0, w_delay: 0});
      do
        @(posedge clk);
      while (axi_results.size() < 3);
      result = axi_results.pop_front();
      if (result.abandoned || result.rdata !== ID_VALUE || result.rresp !== 2'b00)
        fail($sformatf("read accepted before rst_n did not complete: %08h", result.rdata));
      result = axi_results.pop_front();
      if (result.start_cycle != release_cycle && result.start_cycle != release_cycle + 1)
        fail($sformatf("bench: first access after rst_n started at cycle %0d, reset ended at %0d", result.start_cycle, release_cycle));
      if (result.rdata !== 32'(MARGIN_DEFAULT))
        fail($sformatf("MARGIN reads %0d after rst_n, expected %0d", result.rdata, MARGIN_DEFAULT));
      result = axi_results.pop_front();
      if (result.bresp !== 2'b00)
        fail("write after rst_n not completed");
      expect_register(REG_MARGIN, 32'd20, "MARGIN after rst_n");

      generator_reset();
      gen_mode = GEN_NORMAL;
    end

    wait_cycles(800);
    gen_mode = GEN_FINISH;
    wait_drained();
    check_counters("reset_core");

    // R3: rst_n while context 5 holds an open packet of 20 released cells.
    // Its sop cell after the reset comes in with the first credits, and must
    // open a clean packet. A stale open context would drop a packet that
    // no longer exists and free its 20 slots a second time.
    ready_mode = READY_HIGH;
    gap_per_k  = 0;
    add_packet(8'h05, 20, 1'b0);
    flush(cycle + 10);
    wait_sent();
    wait_cycles(150);
    expect_register(REG_OCCUPANCY, 32'(open_cells()), "OCCUPANCY with 20 more open cells");
    core_reset_left = 12;
    while (rst_n)
      @(posedge clk);
    add_packet(8'h05, 3);
    add_packet(8'h06, 2);
    flush(cycle + 1);
    while (!rst_n)
      @(posedge clk);
    quiet(20);
    check_counters("reset_core R3");

    // A slot freed twice would be handed out twice once the buffer is full.
    write_register(REG_RESERVE, 32'd0);
    open_ten(100, "OCCUPANCY with 1,000 open cells after rst_n");
    close_ten();
    write_register(REG_RESERVE, 32'(RESERVE_DEFAULT));
    check_counters("reset_core R3 full");

    // R4: rst_n with every receive queue full. The output is held until the
    // walk lags and the merge stalls, and eight more one-cell packets then
    // wait at each plane, so that every receiver holds the cells of all six
    // credits when the reset comes. None of them may be merged or sent after
    // it, and each receiver grants exactly six credits again.
    write_register(REG_MARGIN, 32'd24);
    gen_ctx_high  = 8'hDF;
    gen_bad_per_k = 0;
    gap_per_k     = 50;
    generator_reset();
    gen_mode = GEN_NORMAL;
    wait_cycles(300);
    ready_mode = READY_LOW;
    wait_lag_stall(3000, "STATUS never showed the walk-lag stall with the output held");
    gen_mode = GEN_OFF;
    for (int k = 0; k < 8 * PLANES; k++)
      add(8'hF0 + k % 16, 1'b1, 1'b1);
    flush(cycle + 1);
    wait_cycles(100);
    credits_before = credits_total;
    wait_cycles(60);
    if (credits_total != credits_before)
      fail($sformatf("%0d plane credits returned while the merge stalled", credits_total - credits_before));
    for (int p = 0; p < PLANES; p++)
      if (credit_balance[p] != 0 || plane_queue[p].size() == 0)
        fail($sformatf("bench: plane %0d holds %0d credits and %0d cells before the reset", p, credit_balance[p],
                       plane_queue[p].size()));
    core_reset_left = 12;
    while (rst_n)
      @(posedge clk);
    ready_mode  = READY_RANDOM;
    ready_per_k = 950;
    while (!rst_n)
      @(posedge clk);
    write_register(REG_MARGIN, 32'd24);
    generator_reset();
    gen_mode = GEN_NORMAL;
    wait_cycles(600);
    gen_mode = GEN_FINISH;
    quiet(20);
    check_counters("reset_core R4");

    // R5: free lists at half fill. Eight packets hold 400 cells open while
    // about 2,400 cells of short packets pass, and 160 more cells join the
    // open packets on the way, one every 15 cycles. Each bank then holds
    // between about 100 and 150 cells, so that its list of free slots, with
    // read and write pointers about 128 apart, passes through every pointer
    // value. The buffer is then filled to 1,000 open cells twice, which hands
    // out every slot on the lists again, and every cell must leave intact.
    ready_mode = READY_HIGH;
    gap_per_k  = 0;
    write_register(REG_RESERVE, 32'd0);
    for (int k = 0; k < 50; k++)
      for (int x = 0; x < 8; x++)
        add(8'hE0 + x, k == 0, 1'b0);
    flush(cycle + 10);
    wait_sent();
    gen_max_len = 4;
    gen_pool    = 32;
    generator_reset();
    gen_mode = GEN_NORMAL;
    for (int k = 0; k < 160; k++) begin
      void'(queue_cell(k % PLANES, 8'hE0 + k % 8, 1'b0, 1'b0, 1'b1, 1, cycle + 1));
      wait_cycles(15);
    end
    gen_mode = GEN_FINISH;
    while (gen_mode != GEN_OFF)
      @(posedge clk);
    wait_sent();
    wait_cycles(150);
    expect_register(REG_OCCUPANCY, 32'(open_cells()), "OCCUPANCY with 560 open cells");
    for (int x = 0; x < 8; x++)
      add(8'hE0 + x, 1'b0, 1'b1);
    flush(cycle + 10);
    quiet(20);

    // A slot handed out wrongly near the end of one fill is still on the
    // list, so it shows only when the next fill hands that out as well.
    for (int round = 0; round < 2; round++) begin
      open_ten(100, "OCCUPANCY with 1,000 open cells after the half fill");
      close_ten();
    end

    // Bursts into a nearly full buffer. With 980 cells open, each list
    // holds only a few slots. The output is held while 36 one-cell packets
    // enter, so the lists hand out their last slots back to back, with few
    // slots freed between, and a list with fewer than eight takes them from
    // the copy of the row being filled. Eight bursts in each of two fills
    // move the pointers on between them.
    for (int round = 0; round < 2; round++) begin
      open_ten(98, "OCCUPANCY with 980 open cells");
      for (int burst = 0; burst < 8; burst++) begin
        ready_mode = READY_LOW;
        for (int k = 0; k < 36; k++)
          add(8'hA0 + k % 32, 1'b1, 1'b1);
        flush(cycle + 10);
        wait_sent();
        wait_cycles(100);
        read_register(REG_OCCUPANCY, value);
        if (value < 1016 - OUT_CREDITS || value > 1016)
          fail($sformatf("OCCUPANCY reads %0d with 36 cells held beside 980 open cells, expected %0d to 1016",
                         value, 1016 - OUT_CREDITS));
        ready_mode = READY_HIGH;
        quiet(10);
      end
      close_ten();
    end
    write_register(REG_RESERVE, 32'(RESERVE_DEFAULT));
    check_counters("reset_core R5");

    // R6: rst_n in mid-cell. Every plane starts a cell in one cycle, and the
    // reset falls after one, two and then three of its beats. The first cell
    // after each reset must be framed from beat 0, so it must arrive whole
    // and with a good CRC.
    for (int beats = 1; beats < BEATS; beats++) begin
      for (int p = 0; p < PLANES; p++)
        add(8'hF0 + p, 1'b1, 1'b1);
      flush(cycle + 2, 1, 1'b1);
      while (sending[0] == null || beat_next[0] != beats)
        @(posedge clk);
      for (int p = 1; p < PLANES; p++)
        if (sending[p] == null || beat_next[p] != beats)
          fail($sformatf("bench: plane %0d at beat %0d when the reset falls, plane 0 at %0d", p, beat_next[p], beats));
      core_reset_left = 12;
      while (rst_n)
        @(posedge clk);
      while (!rst_n)
        @(posedge clk);
      for (int p = 0; p < PLANES; p++)
        add(8'hF4 + p, 1'b1, 1'b1);
      flush(cycle + 10, 1, 1'b1);
      quiet(20);
      check_counters($sformatf("reset_core R6 after %0d beats", beats));
    end

    // R7: beats during rst_n. From the third cycle of the reset until it
    // rises, every plane shows a valid beat of random data, which a sender
    // must never do. The receivers must discard them, so the first cells
    // after the reset arrive whole and no CRC drop is counted.
    reset_beats     = 1'b1;
    core_reset_left = 12;
    while (rst_n)
      @(posedge clk);
    while (!rst_n)
      @(posedge clk);
    reset_beats = 1'b0;
    for (int p = 0; p < PLANES; p++)
      add(8'hF8 + p, 1'b1, 1'b1);
    flush(cycle + 10, 1, 1'b1);
    quiet(20);
    check_counters("reset_core R7");

    // R8: rst_n while every context holds an open packet of three cells.
    // After the reset packets of two cells and one cell are open, and a
    // reserve of 1,022 must evict the two-cell packet and nothing more. A
    // count kept from before the reset would outweigh both. The reserve is
    // raised only after the CTX rows have been cleared, the cells released
    // and two sweeps have read their counts, because a sweep may compare a
    // count that is one sweep old.
    for (int k = 0; k < 3; k++)
      for (int x = 0; x < CONTEXTS; x++)
        add(x, k == 0, 1'b0);
    flush(cycle + 10);
    wait_sent();
    wait_cycles(150);
    expect_register(REG_OCCUPANCY, 32'd768, "OCCUPANCY with a packet open on every context");
    core_reset_left = 12;
    while (rst_n)
      @(posedge clk);
    while (!rst_n)
      @(posedge clk);
    add_packet(8'h30, 2, 1'b0);
    add(8'h31, 1'b1, 1'b0);
    flush(cycle + 10);
    wait_sent();
    wait_cycles(400);
    expect_register(REG_OCCUPANCY, 32'd3, "OCCUPANCY with three open cells after rst_n");
    write_register(REG_RESERVE, 32'd1022);
    wait_cycles(300);
    ref_close(8'h30, EV_EVICT);
    expect_register(REG_OCCUPANCY, 32'd1, "OCCUPANCY after the eviction that follows rst_n");
    write_register(REG_RESERVE, 32'(RESERVE_DEFAULT));
    add(8'h30, 1'b0, 1'b1);
    add(8'h31, 1'b0, 1'b1);
    flush(cycle + 10);
    quiet(20);
    check_counters("reset_core R8");
  endtask

  // --------------------------------------------------------------------------
  // reset_axi: rst_axi_n alone in traffic
  // --------------------------------------------------------------------------

  task automatic run_reset_axi();
    axi_result_t result;
    int          cells_before;

    gen_ctx_low   = 0;
    gen_ctx_high  = 255;
    gen_max_len   = 8;
    gen_pool      = 16;
    gen_bad_per_k = 10;
    ready_mode    = READY_RANDOM;
    ready_per_k   = 950;
    for (int p = 0; p < PLANES; p++)
      sender_latency[p] = 4 - p;

    write_register(REG_MARGIN, 32'd40);
    write_register(REG_CELL_LIMIT, 32'd6);
    write_register(REG_WINDOW, 32'd300);
    gen_mode = GEN_NORMAL;

    for (int round = 0; round < 2; round++) begin
      wait_cycles(800);

      // A write whose data never comes is abandoned by the reset.
      axi_commands.push_back('{kind: AXI_WRITE, address: REG_MARGIN, value: 32'd99, strobes: 4'hF, read_address: '0, w_delay: 50});
      while (axi_outcome.aw_cycle < 0 || !axi_busy)
        @(posedge clk);
      wait_cycles(2);
      axi_reset_left = 5 + round;
      cells_before = expect_count[EV_CELLS_IN];

      wait_cycles(3);
      axi_commands.push_back('{kind: AXI_READ, address: REG_MARGIN, value: '0, strobes: '0, read_address: '0, w_delay: 0});
      do
        @(posedge clk);
      while (axi_results.size() < 2);
      result = axi_results.pop_front();
      if (!result.abandoned)
        fail("write in progress survived rst_axi_n");
      result = axi_results.pop_front();
      if (result.rdata !== 32'd40)
        fail($sformatf("MARGIN reads %0d after rst_axi_n, expected 40", result.rdata));
      if (result.start_cycle != axi_release_cycle)
        fail($sformatf("bench: first access after rst_axi_n started at cycle %0d, reset ended at %0d", result.start_cycle, axi_release_cycle));
      expect_register(REG_CELL_LIMIT, 32'd6, "CELL_LIMIT after rst_axi_n");
      if (expect_count[EV_CELLS_IN] == cells_before)
        fail("no traffic during rst_axi_n");
    end

    wait_cycles(500);
    gen_mode = GEN_FINISH;
    wait_drained();
    check_counters("reset_axi");
  endtask

  // --------------------------------------------------------------------------
  // threshold: falling T, nearer insert, ahead, late, clamp, walk lag
  // --------------------------------------------------------------------------

  // Model scenario "threshold", stages T1 to T5
  int model_threshold [COUNTERS] = '{0, 0, 0, 0, 38, 4, 4, 3, 0, 0, 0, 0, 0, 0, 0, 14, 38, 0};

  task automatic run_threshold();
    logic [31:0] value;
    logic [1:0]  response;
    axi_result_t result;
    int          base;
    int          hold_start;
    int          clear_cycle;
    int          last_one;
    int          output_free;
    int          stall_seen;
    Cell         near;
    Cell         far;
    logic [31:0] steady;
    logic [31:0] lagging;
    logic [31:0] rejoined;
    logic [31:0] stall_before;
    int          stalled;

    write_register(REG_WINDOW, 32'd128);
    wait_cycles(300);

    // T1: T falls at a window edge inside a packet. The cell that raises T
    // merges after 300 idle cycles and still finds its bucket ahead of the
    // walk, so it is not late.
    base = cycle + 10;
    add(8'h40, 1'b1, 1'b1, 1'b1, 200);
    flush(base);
    base = base + 12;
    add_packet(8'h41, 24);
    flush(base, 16);
    wait_cycles(40);
    read_register(REG_THRESHOLD, value);
    if (value < 216 || value > 264)
      fail($sformatf("THRESHOLD reads %0d after a 200-cycle delay, expected 216 to 264", value));
    quiet(20);
    read_register(REG_THRESHOLD, value);
    if (value > 40)
      fail($sformatf("THRESHOLD reads %0d two windows later, expected at most 40", value));
    wait_cycles(300);

    // T2: insert nearer than the walk's next occupied bucket
    write_register(REG_MARGIN, 32'd100);
    wait_cycles(300);
    base = cycle + 10;
    near = queue_cell(1, 8'h42, 1'b1, 1'b0, 1'b1, 42, base + 2);
    far  = queue_cell(0, 8'h42, 1'b0, 1'b1, 1'b1, 0, base);
    near.free_order = 1'b1;
    far.free_order  = 1'b1;
    quiet(10);
    write_register(REG_MARGIN, 32'd16);
    wait_cycles(300);

    // T3: timestamps ahead of time_now leave T at MARGIN
    for (int k = 0; k < 4; k++)
      add(8'h43 + k, 1'b1, 1'b1, 1'b1, -60);
    flush(cycle + 10, 1, 1'b1);
    expect_count[EV_AHEAD] += 4;
    wait_sent();
    wait_cycles(30);
    expect_register(REG_THRESHOLD, 32'd16, "THRESHOLD after cells ahead of time");
    quiet(10);

    // T4: back-to-back late cells
    for (int k = 0; k < 4; k++)
      add(8'h47 + k, 1'b1, 1'b1, 1'b1, 230);
    flush(cycle + 10, 1, 1'b1);
    expect_count[EV_LATE] += 4;
    wait_sent();
    wait_cycles(30);
    read_register(REG_THRESHOLD, value);
    if (value < 246 || value > 294)
      fail($sformatf("THRESHOLD reads %0d after late cells, expected 246 to 294", value));
    quiet(300);

    // T5: clamp. With MARGIN 480 every cell takes T over the clamp.
    write_register(REG_MARGIN, 32'd480);
    wait_cycles(60);
    for (int k = 0; k < 3; k++)
      add(8'h4B + k, 1'b1, 1'b1, 1'b1, 30);
    flush(cycle + 10, 4);
    expect_count[EV_CLAMP] += 3;
    wait_sent();
    while (!credits_home())
      @(posedge clk);
    expect_register(REG_THRESHOLD, 32'(T_CLAMP), "THRESHOLD at the clamp");
    write_register(REG_MARGIN, 32'd16);
    quiet(300);

    read_counters();
    check_model("threshold", model_threshold);
    check_counters("threshold T1-T5");

    // T7: reference time after a short stall. One-cell packets, all 150
    // cycles old, arrive one every 4 cycles, so T is MARGIN plus that delay.
    // R stands still for all but the first 8 cycles of the stall and then runs
    // one a cycle, so T falls by about the stall while the calendar holds
    // cells. Once the calendar has drained and stayed empty, R rejoins
    // time_now and T returns to its first value. Two lead cells raise T and
    // find their buckets ahead of the walk. The second keeps T up, whatever
    // the window phase, until the stream starts.
    add(8'hC0, 1'b1, 1'b1, 1'b1, 150);
    add(8'hC0, 1'b1, 1'b1, 1'b1, 150);
    flush(cycle + 10, 100);
    wait_cycles(190);
    for (int k = 0; k < 480; k++)
      add(8'hC0 + k % 64, 1'b1, 1'b1, 1'b1, 150);
    flush(cycle + 10, 4);
    wait_cycles(600);
    read_register(REG_THRESHOLD, steady);
    if (steady < 166 || steady > 182)
      fail($sformatf("THRESHOLD reads %0d in a stream 150 cycles old, expected 166 to 182", steady));

    read_register(counter_address(EV_LAG_STALL), stall_before);
    ready_mode = READY_LOW;
    wait_lag_stall(2000, "STATUS never showed the stall with the stream held");
    wait_cycles(60);
    ready_mode = READY_HIGH;

    // Three windows after the release, the stall's backlog is out of d1
    wait_cycles(400);
    read_register(counter_address(EV_LAG_STALL), value);
    stalled = int'(value - stall_before);
    read_register(REG_THRESHOLD, lagging);
    if (queued_cells() == 0)
      fail("bench: the stream ended before THRESHOLD was read after the stall");
    if (int'(lagging) < int'(steady) - stalled || int'(lagging) > int'(steady) - stalled + 16)
      fail($sformatf("THRESHOLD reads %0d after a stall of %0d cycles, expected %0d to %0d",
                     lagging, stalled, int'(steady) - stalled, int'(steady) - stalled + 16));
    $display("reference time: T %0d before and %0d after a stall of %0d cycles", steady, lagging, stalled);

    quiet(300);
    add(8'hC0, 1'b1, 1'b1, 1'b1, 150);
    add(8'hC0, 1'b1, 1'b1, 1'b1, 150);
    flush(cycle + 10, 100);
    wait_cycles(190);
    for (int k = 0; k < 120; k++)
      add(8'hC0 + k % 64, 1'b1, 1'b1, 1'b1, 150);
    flush(cycle + 10, 4);
    wait_cycles(400);
    read_register(REG_THRESHOLD, rejoined);
    if (rejoined != steady)
      fail($sformatf("THRESHOLD reads %0d once the calendar has drained, expected %0d as before the stall",
                     rejoined, steady));
    quiet(300);

    // T6: walk lag with pkt_ready held low
    gen_ctx_low  = 8'h80;
    gen_ctx_high = 8'hBF;
    gen_max_len  = 4;
    gen_pool     = 8;
    gen_mode     = GEN_NORMAL;
    wait_cycles(400);
    hold_start = cycle;
    ready_mode = READY_LOW;
    wait_cycles(300);

    // Cells that wait through the stall carry timestamps far ahead, so they
    // merge as AHEAD and never as late or clamped cells.
    gen_mode = GEN_FINISH;
    while (gen_mode != GEN_OFF)
      @(posedge clk);
    gen_mode = GEN_AHEAD;

    stall_seen = 0;
    while (stall_seen < 2 && cycle - hold_start < 1500) begin
      read_register(REG_STATUS, value);
      if (value[0])
        stall_seen++;
    end
    if (stall_seen < 2)
      fail("STATUS never showed the walk-lag stall");

    // Counter clear in a cycle with an event: the write goes first
    axi_transfer('{kind: AXI_BOTH, address: counter_address(EV_LAG_STALL), value: 32'd0, strobes: 4'h0,
                read_address: counter_address(EV_LAG_STALL), w_delay: 0}, result);
    clear_cycle = result.aw_cycle;
    if (result.rdata < 1 || result.rdata > 6)
      fail($sformatf("LAG_STALL reads %0d in the cycle of its clear, expected 1 to 6", result.rdata));

    // The stall lasts while the output is held. Once it is released, the
    // merge may stall again until the held cells have drained.
    wait_cycles(hold_start + 900 - cycle);
    ready_mode  = READY_HIGH;
    output_free = cycle;
    last_one    = clear_cycle;
    while (cycle - output_free < 1500) begin
      read_register(REG_STATUS, value);
      if (value[0])
        last_one = cycle;
    end
    read_register(counter_address(EV_LAG_STALL), value);
    if (int'(value) < output_free - clear_cycle - 12 || int'(value) > cycle - clear_cycle)
      fail($sformatf("LAG_STALL reads %0d, %0d cycles after the clear, with the output held for %0d of them",
                     value, cycle - clear_cycle, output_free - clear_cycle));
    $display("walk lag: output held from cycle %0d to %0d, stall last seen at %0d, LAG_STALL %0d since %0d",
             hold_start, output_free, last_one, value, clear_cycle);
    gen_mode = GEN_OFF;
    quiet(50);
    gen_ctx_low  = 8'h80;
    gen_ctx_high = 8'hBF;
    gen_mode     = GEN_NORMAL;
    wait_cycles(300);
    gen_mode = GEN_FINISH;
    quiet(20);

    // With the output free and the calendar drained, the merge runs.
    read_register(counter_address(EV_LAG_STALL), value);
    wait_cycles(100);
    expect_register(counter_address(EV_LAG_STALL), value, "LAG_STALL with the calendar drained");

    // T8: a head past the filing limit. The output is held while 400
    // one-cell packets merge at one a cycle, so the walk stops and the merge
    // stalls for walk lag. The last cell of a packet whose first cell waits
    // in the calendar is then stamped at least 60 cycles after R stood
    // still, so it files more than S - 16 after the walk time and must wait
    // at its plane until the walk has moved on. Its stamp is 31 modulo 64,
    // so that a limit read 32 buckets too late would let it alias onto a
    // bucket that is already due.
    ready_mode = READY_LOW;
    for (int k = 0; k < 400; k++) begin
      if (k == 300)
        add(8'h70, 1'b1, 1'b0);
      add(8'h80 + k % 64, 1'b1, 1'b1);
    end
    flush(cycle + 10);
    wait_lag_stall(2000, "STATUS never showed the walk-lag stall behind 400 held packets");
    base = cycle + 68;
    while (time_of(base) % 64 != 31)
      base++;
    while (cycle < base)
      @(posedge clk);
    void'(queue_stamped(1, 8'h70, 1'b0, 1'b1, time_of(base), cycle + 1));
    wait_cycles(50);
    ready_mode = READY_HIGH;
    quiet(20);

    expect_count[EV_AHEAD] += ahead_cells_sent();
    check_counters("threshold", 1'b0);
  endtask

  function automatic int ahead_cells_sent();
    int total = 0;
    foreach (cells[id])
      if (!cells[id].fixed && cells[id].offset == AHEAD_OFFSET && cells[id].sent && !cells[id].lost)
        total++;
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // limits: cell limit, timeout, eviction, incast, jumbo and output hold
  // --------------------------------------------------------------------------

  // Model scenario "limits", stages L1 to L3
  int model_limits [COUNTERS] = '{0, 0, 0, 0, 159, 0, 0, 0, 0, 1, 2, 1, 7, 0, 0, 7, 93, 4};

  task automatic run_limits();
    logic [31:0] value;
    int          first;
    int          single;

    // L1: cell limit
    write_register(REG_CELL_LIMIT, 32'd8);
    add_packet(8'h50, 10);
    add_packet(8'h51, 8);
    add_packet(8'h52, 9);
    add_packet(8'h52, 2);
    flush(cycle + 10);
    quiet(20);
    write_register(REG_CELL_LIMIT, 32'(CELL_LIMIT_DEFAULT));

    // L2: timeout, checked against its bound
    write_register(REG_TIMEOUT, 32'd200);
    add_packet(8'h53, 3, 1'b0);
    flush(cycle + 10);
    wait_sent();
    first = cells[burst_cells[0].id].first_cycle;
    do begin
      read_register(counter_address(EV_TIMEOUT), value);
      if (value != 0 && cycle < first + 200)
        fail($sformatf("packet timed out %0d cycles after its first cell", cycle - first));
    end while (value == 0 && cycle < first + 64 + 2 * 200 + 1024 + 32);
    if (value != 1)
      fail($sformatf("TIMEOUT reads %0d, %0d cycles after the first cell", value, cycle - first));
    ref_close(8'h53, EV_TIMEOUT);
    add(8'h53, 1'b0, 1'b0);
    add(8'h53, 1'b0, 1'b1);
    add_packet(8'h53, 2);
    flush(cycle + 10);
    quiet(20);
    write_register(REG_TIMEOUT, 32'(TIMEOUT_DEFAULT));

    // L3: eviction of the fullest open packet
    add_packet(8'h54, 20, 1'b0);
    add_packet(8'h55, 30, 1'b0);
    add_packet(8'h56, 40, 1'b0);
    add_packet(8'h57, 25, 1'b0);
    flush(cycle + 10);
    wait_sent();
    wait_cycles(100);
    expect_register(REG_OCCUPANCY, 32'd115, "OCCUPANCY with four open packets");
    write_register(REG_RESERVE, 32'd909);
    wait_cycles(20);
    expect_register(REG_STATUS, 32'd0, "STATUS at the reserve");
    add(8'h58, 1'b1, 1'b0);
    flush(cycle + 10);
    wait_sent();
    wait_cycles(100);
    ref_close(8'h56, EV_EVICT);
    expect_register(REG_OCCUPANCY, 32'd76, "OCCUPANCY after eviction");
    add(8'h54, 1'b0, 1'b0);
    add(8'h54, 1'b0, 1'b1);
    add(8'h55, 1'b0, 1'b1);
    add(8'h56, 1'b0, 1'b0);
    add(8'h56, 1'b0, 1'b1);
    add(8'h57, 1'b0, 1'b1);
    add(8'h58, 1'b0, 1'b1);
    flush(cycle + 10);
    quiet(20);
    write_register(REG_RESERVE, 32'(RESERVE_DEFAULT));

    read_counters();
    check_model("limits", model_limits);
    check_counters("limits L1-L3");

    // L4: interleaved long packets that fill the buffer
    for (int x = 8'h60; x < 8'h78; x++)
      skippable[x] = 1'b1;
    drops_possible = 1;
    for (int k = 0; k < 64; k++)
      for (int x = 8'h60; x < 8'h78; x++)
        add(x, k == 0, k == 63);
    flush(cycle + 10);
    wait_sent();
    wait_cycles(200);
    wait_occupancy(0);
    settle_skips();
    quiet(20);
    check_counters("limits L4");
    accept_drops();

    // L5: single cells complete while a jumbo packet is sent
    single = 0;
    for (int k = 0; k < 165; k++) begin
      add(8'h78, k == 0, k == 164);
      add(8'h79 + single, 1'b1, 1'b1);
      single = (single + 1) % 7;
    end
    for (int k = 0; k < 200; k++) begin
      add(8'h79 + single, 1'b1, 1'b1);
      single = (single + 1) % 7;
    end
    flush(cycle + 10);
    quiet(20);

    // L6: output held for 250 cycles in traffic, then random ready
    for (int k = 0; k < 600; k++) begin
      add(8'h79 + single, 1'b1, 1'b1);
      single = (single + 1) % 7;
    end
    flush(cycle + 10);
    wait_cycles(150);
    ready_mode = READY_LOW;
    wait_cycles(250);
    ready_mode  = READY_RANDOM;
    ready_per_k = 900;
    quiet(20);
    ready_mode = READY_HIGH;

    // L7: eviction with a one-cell packet open on every other context. A
    // 60-cell packet is the last one released, so no copy of a cell count
    // may carry its size over to another context.
    for (int x = 0; x < CONTEXTS; x++)
      if (x != 8'h55 && x != 8'h59)
        add(x, 1'b1, 1'b0);
    add_packet(8'h55, 40, 1'b0);
    add_packet(8'h59, 60);
    flush(cycle + 10);
    wait_sent();
    while (pending_packets > 0 || out_busy)
      @(posedge clk);
    wait_cycles(100);
    expect_register(REG_OCCUPANCY, 32'd294, "OCCUPANCY with 255 open packets");
    write_register(REG_RESERVE, 32'd731);
    wait_cycles(200);
    ref_close(8'h55, EV_EVICT);
    expect_register(REG_OCCUPANCY, 32'd254, "OCCUPANCY after evicting the 40-cell packet");
    write_register(REG_RESERVE, 32'(RESERVE_DEFAULT));
    for (int x = 0; x < CONTEXTS; x++)
      if (x != 8'h59)
        add(x, 1'b0, 1'b1);
    flush(cycle + 10);
    quiet(20);
    check_counters("limits L7");

    // L8: timeouts in traffic. With TIMEOUT at 48, most packets of several
    // cells time out while they are built, so that drops meet the ends of
    // packets and the release of other cells. Every packet must be sent
    // whole or not at all.
    for (int x = 0; x < CONTEXTS; x++)
      skippable[x] = 1'b1;
    drops_possible = 1;
    drop_cause     = EV_TIMEOUT;
    write_register(REG_TIMEOUT, 32'd48);
    gen_ctx_low  = 0;
    gen_ctx_high = 255;
    gen_max_len  = 8;
    gen_pool     = 32;
    gen_mode     = GEN_NORMAL;
    wait_cycles(1500);
    gen_mode = GEN_FINISH;
    while (gen_mode != GEN_OFF)
      @(posedge clk);
    wait_sent();
    wait_cycles(200);
    wait_occupancy(0);
    settle_skips();
    quiet(20);
    check_counters("limits L8");
    $display("limits L8: %0d packets timed out", counter_value[EV_TIMEOUT] - expect_count[EV_TIMEOUT]);
    accept_drops();

    // L9: a timeout on every context. Each context opens a one-cell packet
    // on its own, four cycles after the one before, and every one of them
    // must time out within its bound.
    write_register(REG_TIMEOUT, 32'd200);
    for (int x = 0; x < CONTEXTS; x++)
      add(x, 1'b1, 1'b0);
    flush(cycle + 10, 4);
    timeout_all(200);
    for (int x = 0; x < CONTEXTS; x++)
      add(x, 1'b0, 1'b1);
    flush(cycle + 10);
    quiet(20);
    check_counters("limits L9");

    // L10: the timeout stands still while the output waits. Four contexts
    // open one-cell packets just before an output hold of 2,400 cycles, and
    // TIMEOUT falls from its default to 2,000 in the hold. The wait before
    // lets the sweep's own count pass 2,000, so a sweep is due as the hold
    // ends. The packets close 600 cycles after it, well within 2,000 counted
    // cycles, and none may time out.
    write_register(REG_TIMEOUT, 32'(TIMEOUT_DEFAULT));
    wait_cycles(2600);
    for (int x = 1; x <= 4; x++)
      add(x, 1'b1, 1'b0);
    flush(cycle + 10);
    wait_sent();
    wait_cycles(60);
    first      = cycle;
    ready_mode = READY_LOW;
    add_packet(8'h20, 40);
    flush(cycle + 2);
    wait_sent();
    wait_cycles(200);
    write_register(REG_TIMEOUT, 32'd2000);
    while (cycle < first + 2400)
      @(posedge clk);
    ready_mode = READY_HIGH;
    wait_cycles(600);
    for (int x = 1; x <= 4; x++)
      add(x, 1'b0, 1'b1);
    flush(cycle + 10);
    quiet(20);
    write_register(REG_TIMEOUT, 32'(TIMEOUT_DEFAULT));
    check_counters("limits");
  endtask

  // Waits for the timeout of every open packet, none before TIMEOUT cycles
  // after its first beat and all by the bound of the interface datasheet,
  // which is taken from the first beat of the last packet.
  task automatic timeout_all(int timeout);
    logic [31:0] value;
    int          base;
    int          latest;
    int          due;
    int          waiting [$];

    wait_sent();
    base   = expect_count[EV_TIMEOUT];
    latest = 0;
    for (int x = 0; x < CONTEXTS; x++)
      if (ref_state[x] == CTX_OPEN) begin
        waiting.push_back(x);
        if (cells[open_packet[x].ids[0]].first_cycle > latest)
          latest = cells[open_packet[x].ids[0]].first_cycle;
      end

    do begin
      read_register(counter_address(EV_TIMEOUT), value);
      due = 0;
      foreach (waiting[k])
        if (cells[open_packet[waiting[k]].ids[0]].first_cycle + timeout <= cycle)
          due++;
      if (int'(value) - base > due)
        fail($sformatf("TIMEOUT rose by %0d, but only %0d packets have been open for %0d cycles",
                       int'(value) - base, due, timeout));
    end while (int'(value) - base < waiting.size() && cycle < latest + 64 + 2 * timeout + 1024 + 32);
    if (int'(value) - base != waiting.size())
      fail($sformatf("TIMEOUT rose by %0d, %0d cycles after the last first cell, expected %0d",
                     int'(value) - base, cycle - latest, waiting.size()));
    foreach (waiting[k])
      ref_close(waiting[k], EV_TIMEOUT);
  endtask

  // --------------------------------------------------------------------------
  // errors: CRC drops, lost cells, ECC injection, late cells
  // --------------------------------------------------------------------------

  // Model scenario "errors"
  int model_errors [COUNTERS] = '{4, 2, 1, 2, 24, 8, 0, 0, 0, 0, 0, 0, 3, 1, 1, 14, 19, 1};

  task automatic run_errors();
    logic [31:0] value;
    Cell         target;
    int          gaps_before;

    // E1: a bad cell on every plane in one cycle
    for (int k = 0; k < 4; k++)
      add(8'h01 + k, 1'b1, 1'b1, 1'b0);
    flush(cycle + 10, 1, 1'b1);
    quiet(10);

    // E2: bad cells on planes 1 and 3 beside good ones on 0 and 2
    add(8'h07, 1'b1, 1'b1);
    add(8'h05, 1'b1, 1'b1, 1'b0);
    add(8'h08, 1'b1, 1'b1);
    add(8'h06, 1'b1, 1'b1, 1'b0);
    flush(cycle + 10, 1, 1'b1);
    quiet(10);

    // E3: packets that lose their first, a middle and their last cell
    add(8'h10, 1'b1, 1'b0, 1'b0);
    add(8'h11, 1'b1, 1'b0);
    add(8'h12, 1'b1, 1'b0);
    add(8'h10, 1'b0, 1'b0);
    add(8'h11, 1'b0, 1'b0, 1'b0);
    add(8'h12, 1'b0, 1'b0);
    add(8'h10, 1'b0, 1'b0);
    add(8'h11, 1'b0, 1'b0);
    add(8'h12, 1'b0, 1'b1, 1'b0);
    add(8'h10, 1'b0, 1'b1);
    add(8'h11, 1'b0, 1'b1);
    flush(cycle + 10);
    quiet(10);
    add_packet(8'h12, 2);
    flush(cycle + 10);
    quiet(10);

    // E4: single and double errors injected into the next merged cell
    write_register(REG_ECC_INJECT, 32'd1);
    expect_register(REG_ECC_INJECT, 32'd1, "ECC_INJECT before use");
    wait_cycles(8);
    add(8'h20, 1'b1, 1'b1);
    flush(cycle + 10);
    burst_cells[0].ecc_single = 1'b1;
    quiet(10);
    expect_register(REG_ECC_INJECT, 32'd0, "ECC_INJECT after use");
    write_register(REG_ECC_INJECT, 32'd2);
    wait_cycles(8);
    add_packet(8'h21, 3);
    flush(cycle + 10, 8);
    burst_cells[0].ecc_double = 1'b1;
    quiet(10);
    expect_register(REG_ECC_INJECT, 32'd0, "ECC_INJECT after use");

    // E5: eight late cells merged back to back
    for (int k = 0; k < 8; k++)
      add(8'h30 + k, 1'b1, 1'b1, 1'b1, 230);
    flush(cycle + 10, 1, 1'b1);
    expect_count[EV_LATE] += 8;
    quiet(20);

    check_counters("errors");
    check_model("errors", model_errors);

    // E6: sequence gaps. Context 0x14 loses a middle cell of a four-cell
    // packet. Context 0x15 loses the eop of one packet and the sop of the
    // next, so the rest of both is sent as one packet. Both must end in
    // pkt_err, while context 0x16 in between keeps its numbers and is clean.
    gaps_before = gap_beats;
    add(8'h14, 1'b1, 1'b0);
    add(8'h15, 1'b1, 1'b0);
    add(8'h16, 1'b1, 1'b0);
    add(8'h14, 1'b0, 1'b0, 1'b0);
    add(8'h15, 1'b0, 1'b0);
    add(8'h16, 1'b0, 1'b1);
    add(8'h14, 1'b0, 1'b0);
    add(8'h15, 1'b0, 1'b1, 1'b0);
    add(8'h14, 1'b0, 1'b1);
    add(8'h15, 1'b1, 1'b0, 1'b0);
    add(8'h15, 1'b0, 1'b0);
    add(8'h15, 1'b0, 1'b1);
    flush(cycle + 10, 2);
    quiet(10);
    if (gap_beats - gaps_before != 4)
      fail($sformatf("bench: %0d beats after a sequence gap, expected 4", gap_beats - gaps_before));
    check_counters("errors E6");

    // E7: soft upsets in the cell store, through the tags of its simulation
    // model. Every beat must leave as the correction table gives it, and
    // ECC_CORR and ECC_UNCORR must count its words.
    if (!ram_upsets)
      fail("bench: the errors run needs +ram_upsets for E7");
    run_upsets();
    check_counters("errors E7");
  endtask

  // One-cell packets, one a cycle over the four planes. A single upset of
  // every word in every cell of E7a walks each data bit of each word eight
  // times. E7b upsets each of
  // the eight check bits of each word once, two to a cell. E7c gives every
  // word but word 0 two upsets, in data, check or both. E7d gives words 2 to
  // 7 three data upsets each, with syndromes of 72 or more in half of the
  // cells and anywhere in the others.
  task automatic run_upsets();
    Cell c;
    Cell planned [$];
    int  base = cycle + 10;
    int  count = 0;
    int  first;
    int  second;
    int  special;
    int  syndrome;
    int  corrected = 0;
    int  uncorrectable = 0;

    // E7a: single upsets
    for (int round = 0; round < 8; round++)
      for (int j = 0; j < 64; j++) begin
        c = upset_cell(count % PLANES, 8'h60 + count % 128, base + count, (j + 3 * round) % 64);
        for (int w = 1; w < 8; w++) begin
          c.flip_count[w]  = 1;
          c.flip_bit[w][0] = (j + 8 * w + 3 * round) % 64;
        end
        planned.push_back(c);
        count++;
      end

    // E7b: check bits
    for (int m = 0; m < 32; m++) begin
      first  = 2 * m;
      second = 2 * m + 1;
      c = upset_cell(count % PLANES, 8'h60 + count % 128, base + count, (first % 8 == 0) ? -1 : (7 * m) % 64);
      c.check_count  = 2;
      c.check_bit[0] = 8 * (first % 8) + first / 8;
      c.check_bit[1] = 8 * (second % 8) + second / 8;
      for (int w = 1; w < 8; w++)
        if (w != first % 8 && w != second % 8) begin
          c.flip_count[w]  = 1;
          c.flip_bit[w][0] = (5 * m + 9 * w) % 64;
        end
      planned.push_back(c);
      count++;
    end

    // E7c: double upsets. An uncorrectable word is sent as read, so bits 7:0
    // of word 1, which hold the top byte of the serial number, are kept
    // clear.
    for (int m = 0; m < 24; m++) begin
      c = upset_cell(count % PLANES, 8'h60 + count % 128, base + count, (11 * m) % 64);
      special = 1 + m % 7;
      for (int w = 1; w < 8; w++) begin
        if (w != special) begin
          c.flip_count[w]  = 2;
          c.flip_bit[w][0] = (w == 1) ? 8 + (7 * m) % 56 : (7 * m + 5 * w) % 64;
          c.flip_bit[w][1] = (w == 1) ? 8 + (7 * m + 1 + m % 55) % 56 : (c.flip_bit[w][0] + 1 + (m + w) % 62) % 64;
        end else if (m % 2 == 0) begin
          c.flip_count[w]  = 1;
          c.flip_bit[w][0] = (w == 1) ? 8 + (13 * m) % 56 : (13 * m + w) % 64;
          c.check_count    = 1;
          c.check_bit[0]   = 8 * w + m % 8;
        end else begin
          c.check_count    = 2;
          c.check_bit[0]   = 8 * w + m % 8;
          c.check_bit[1]   = 8 * w + (m + 3) % 8;
        end
      end
      planned.push_back(c);
      count++;
    end

    // E7d: triple upsets. The two kinds alternate in groups of four cells,
    // so that every plane carries both.
    for (int m = 0; m < 32; m++) begin
      c = upset_cell(count % PLANES, 8'h60 + count % 128, base + count, (29 * m) % 64);
      c.flip_count[1]  = 1;
      c.flip_bit[1][0] = (17 * m) % 64;
      for (int w = 2; w < 8; w++) begin
        c.flip_count[w] = 3;
        do begin
          for (int k = 0; k < 3; k++)
            c.flip_bit[w][k] = random_range(0, 63);
          syndrome = code_position(c.flip_bit[w][0]) ^ code_position(c.flip_bit[w][1]) ^ code_position(c.flip_bit[w][2]);
        end while (c.flip_bit[w][0] == c.flip_bit[w][1] || c.flip_bit[w][0] == c.flip_bit[w][2]
                   || c.flip_bit[w][1] == c.flip_bit[w][2] || ((m / 4) % 2 == 0 && syndrome < 72));
      end
      planned.push_back(c);
      count++;
    end

    quiet(20);
    foreach (planned[k]) begin
      corrected     += planned[k].read_corrected;
      uncorrectable += planned[k].read_uncorrectable;
    end
    $display("errors E7: %0d cells with upsets, %0d with a corrected and %0d with an uncorrectable word",
             count, corrected, uncorrectable);
  endtask

  // --------------------------------------------------------------------------
  // registers
  // --------------------------------------------------------------------------

  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    string       name;
  } register_t;

  register_t config_registers [5] = '{
    '{REG_MARGIN,     32'(MARGIN_DEFAULT),     32'h0000_FFFF, "MARGIN"},
    '{REG_WINDOW,     32'(WINDOW_DEFAULT),     32'h0000_FFFF, "WINDOW"},
    '{REG_RESERVE,    32'(RESERVE_DEFAULT),    32'h0000_03FF, "RESERVE"},
    '{REG_CELL_LIMIT, 32'(CELL_LIMIT_DEFAULT), 32'h0000_03FF, "CELL_LIMIT"},
    '{REG_TIMEOUT,    32'(TIMEOUT_DEFAULT),    32'h0000_FFFF, "TIMEOUT"}
  };

  logic [11:0] unmapped [10] = '{12'h008, 12'h00C, 12'h028, 12'h02C, 12'h038, 12'h0FC, 12'h148, 12'h200, 12'h800, 12'hFFC};

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] want;
    logic [1:0]  response;
    axi_result_t result;

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'd0, "STATUS");
    foreach (config_registers[k])
      expect_register(config_registers[k].address, config_registers[k].reset_value, config_registers[k].name);
    expect_register(REG_ECC_INJECT, 32'd0, "ECC_INJECT");
    expect_register(REG_THRESHOLD, 32'(MARGIN_DEFAULT), "THRESHOLD");
    expect_register(REG_OCCUPANCY, 32'd0, "OCCUPANCY");
    for (int k = 0; k < COUNTERS; k++)
      expect_register(counter_address(k), 32'd0, counter_name[k]);

    // Field widths and byte strobes
    foreach (config_registers[k]) begin
      write_register(config_registers[k].address, 32'hFFFF_FFFF);
      expect_register(config_registers[k].address, config_registers[k].mask, config_registers[k].name);
      axi_write(config_registers[k].address, 32'h1234_5678, 4'b0001, response);
      want = (config_registers[k].mask & 32'hFFFF_FF00) | 32'h78;
      expect_register(config_registers[k].address, want, config_registers[k].name);
      axi_write(config_registers[k].address, 32'h1234_5678, 4'b0010, response);
      want = config_registers[k].mask & 32'h0000_5678;
      expect_register(config_registers[k].address, want, config_registers[k].name);
      axi_write(config_registers[k].address, 32'h0000_0000, 4'b1100, response);
      expect_register(config_registers[k].address, want, config_registers[k].name);
      write_register(config_registers[k].address, config_registers[k].reset_value);
    end
    write_register(REG_WINDOW, 32'd0);
    expect_register(REG_WINDOW, 32'd1, "WINDOW written 0");
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'hFFFF);
    wait_cycles(8);
    expect_register(REG_THRESHOLD, 32'(T_CLAMP), "THRESHOLD with MARGIN 0xFFFF");
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    wait_cycles(8);
    expect_register(REG_THRESHOLD, 32'(MARGIN_DEFAULT), "THRESHOLD with MARGIN restored");

    // Read-only registers ignore writes
    axi_write(REG_ID, 32'h0, 4'hF, response);
    if (response !== 2'b00)
      fail("write to ID not answered OKAY");
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    axi_write(REG_THRESHOLD, 32'h55, 4'hF, response);
    axi_write(REG_OCCUPANCY, 32'h55, 4'hF, response);
    axi_write(REG_STATUS, 32'h3, 4'hF, response);
    expect_register(REG_THRESHOLD, 32'(MARGIN_DEFAULT), "THRESHOLD after a write");
    expect_register(REG_OCCUPANCY, 32'd0, "OCCUPANCY after a write");
    expect_register(REG_STATUS, 32'd0, "STATUS after a write");

    // Unmapped addresses
    foreach (unmapped[k]) begin
      axi_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== 2'b10)
        fail($sformatf("write to unmapped %03h answered %0d", unmapped[k], response));
      axi_read(unmapped[k], value, response);
      if (response !== 2'b10)
        fail($sformatf("read of unmapped %03h answered %0d", unmapped[k], response));
    end
    foreach (config_registers[k])
      expect_register(config_registers[k].address, config_registers[k].reset_value, config_registers[k].name);

    // Write and read ready in one cycle
    axi_transfer('{kind: AXI_BOTH, address: REG_MARGIN, value: 32'd77, strobes: 4'hF, read_address: REG_MARGIN, w_delay: 0}, result);
    if (result.rdata !== 32'd77 || result.bresp !== 2'b00 || result.rresp !== 2'b00)
      fail($sformatf("MARGIN written and read in one cycle reads %0d", result.rdata));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));

    // Responses held by a late ready
    ready_delay = 6;
    write_register(REG_RESERVE, 32'd99);
    expect_register(REG_RESERVE, 32'd99, "RESERVE read with a late ready");
    axi_read(12'h00C, value, response);
    if (response !== 2'b10)
      fail($sformatf("read of unmapped 00C with a late ready answered %0d", response));
    ready_delay = 0;
    write_register(REG_RESERVE, 32'(RESERVE_DEFAULT));

    // Counters clear on any write, whatever the strobes
    add(8'h01, 1'b1, 1'b1, 1'b0);
    add(8'h02, 1'b1, 1'b1, 1'b0);
    add(8'h03, 1'b1, 1'b1);
    add(8'h04, 1'b1, 1'b1);
    flush(cycle + 10);
    quiet(10);
    expect_register(counter_address(EV_CRC_DROP0), 32'd1, "CRC_DROP0");
    expect_register(counter_address(EV_CRC_DROP1), 32'd1, "CRC_DROP1");
    axi_write(counter_address(EV_CRC_DROP0), 32'hFFFF_FFFF, 4'h0, response);
    axi_write(counter_address(EV_CELLS_IN), 32'h0000_0005, 4'h1, response);
    axi_write(counter_address(EV_CELLS_OUT), 32'h0000_0000, 4'h8, response);
    expect_register(counter_address(EV_CRC_DROP0), 32'd0, "CRC_DROP0 after a write");
    expect_register(counter_address(EV_CELLS_IN), 32'd0, "CELLS_IN after a write");
    expect_register(counter_address(EV_CELLS_OUT), 32'd0, "CELLS_OUT after a write");
    expect_count[EV_CRC_DROP0] = 0;
    expect_count[EV_CELLS_IN]  = 0;
    expect_count[EV_CELLS_OUT] = 0;

    // ECC_INJECT clears when used
    write_register(REG_ECC_INJECT, 32'd1);
    expect_register(REG_ECC_INJECT, 32'd1, "ECC_INJECT armed");
    add(8'h06, 1'b1, 1'b1);
    flush(cycle + 10);
    burst_cells[0].ecc_single = 1'b1;
    quiet(10);
    expect_register(REG_ECC_INJECT, 32'd0, "ECC_INJECT after use");

    // OCCUPANCY and STATUS with the output held
    ready_mode = READY_LOW;
    for (int k = 0; k < 40; k++)
      add(8'h10 + k, 1'b1, 1'b1);
    flush(cycle + 10);
    wait_sent();
    wait_cycles(100);
    read_register(REG_OCCUPANCY, value);
    if (value < 40 - OUT_CREDITS || value > 40)
      fail($sformatf("OCCUPANCY reads %0d with 40 cells held, expected %0d to 40", value, 40 - OUT_CREDITS));
    write_register(REG_RESERVE, 32'd1000);
    wait_cycles(8);
    expect_register(REG_STATUS, 32'd2, "STATUS below the reserve");
    write_register(REG_RESERVE, 32'(RESERVE_DEFAULT));
    wait_cycles(8);
    expect_register(REG_STATUS, 32'd0, "STATUS above the reserve");
    ready_mode = READY_HIGH;
    quiet(10);
    check_counters("registers");
  endtask

  // --------------------------------------------------------------------------
  // latency: idle slice, MARGIN 0
  // --------------------------------------------------------------------------

  task automatic run_latency();
    logic [31:0] value;
    int  worst = 0;
    int  latency;
    Cell c;

    write_register(REG_WINDOW, 32'd64);
    write_register(REG_MARGIN, 32'd0);
    wait_cycles(200);
    for (int p = 0; p < PLANES; p++) begin
      c = queue_cell(p, 8'h20 + p, 1'b1, 1'b1, 1'b1, 0, cycle + 4);
      while (!c.out)
        @(posedge clk);
      latency = c.out_cycle - c.last_cycle;
      $display("plane %0d: last beat at cycle %0d, beat out at cycle %0d, %0d cycles", p, c.last_cycle, c.out_cycle, latency);
      if (latency > 48)
        fail($sformatf("idle latency %0d cycles on plane %0d, at most 48", latency, p));
      if (latency > worst)
        worst = latency;
      wait_cycles(200);
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    quiet(10);

    // With MARGIN at zero a cell that merges after the walk has taken a
    // younger bucket is late, which depends on the pipeline.
    read_register(counter_address(EV_LATE), value);
    expect_count[EV_LATE] = (int'(value) <= PLANES) ? int'(value) : PLANES;
    check_counters("latency");
  endtask

  // --------------------------------------------------------------------------
  // buffer_full: slot reuse with the buffer nearly full
  // --------------------------------------------------------------------------

  task automatic run_buffer_full();
    // A reserve of zero turns eviction off, so the open packets can hold
    // all but 24 slots.
    write_register(REG_RESERVE, 32'd0);

    for (int round = 0; round < 2; round++) begin
      // Ten open packets of 100 cells
      open_ten(100, "OCCUPANCY with 1,000 open cells");

      // Close them and refill while they drain. Few packets complete at a
      // time, so the packet FIFO never holds the walk.
      for (int x = 0; x < 10; x++)
        add(8'h90 + x, 1'b0, 1'b1);
      for (int k = 0; k < 10; k++)
        for (int x = 0; x < 10; x++)
          add(8'hB0 + x, k == 0, k == 9);
      flush(cycle + 10);
      quiet(20);
    end

    write_register(REG_RESERVE, 32'(RESERVE_DEFAULT));
    check_counters("buffer_full");
  endtask

  // --------------------------------------------------------------------------
  // packet_fifo: two pushes in one cycle with the output held
  // --------------------------------------------------------------------------

  task automatic run_packet_fifo();
    int pairs;

    for (int round = 0; round < 3; round++) begin
      // Single-cell packets fill the packet FIFO behind a held output. Every
      // fifth one is a new packet on a context with a packet open, which
      // drops the open packet and completes the new one in the same cycle.
      ready_mode = READY_LOW;
      pairs = 0;
      for (int k = 0; k < 22 + 5 * round; k++) begin
        if (k % 5 == 1)
          add(8'hE0 + pairs, 1'b1, 1'b0);
        add(8'hC0 + k, 1'b1, 1'b1);
        if (k % 5 == 4) begin
          add(8'hE0 + pairs, 1'b1, 1'b1);
          pairs++;
        end
      end
      flush(cycle + 10);
      wait_sent();
      wait_cycles(150);
      ready_mode = READY_HIGH;
      quiet(20);
    end

    // Two pushes on every entry. Forty contexts open a packet each, and then
    // each takes a one-cell packet, which drops the open one, with a single
    // packet before every fifth pair. Whatever entry the FIFO starts at, the
    // second push of some pair lands on each of the 32 entries.
    for (int k = 0; k < 40; k++)
      add(8'hD0 + k, 1'b1, 1'b0);
    for (int k = 0; k < 40; k++) begin
      if (k % 5 == 0)
        add(8'hC0 + k / 5, 1'b1, 1'b1);
      add(8'hD0 + k, 1'b1, 1'b1);
    end
    flush(cycle + 10);
    quiet(20);

    check_counters("packet_fifo");
  endtask

  // --------------------------------------------------------------------------
  // buckets: every bucket filled just before the walk reaches it
  // --------------------------------------------------------------------------

  task automatic run_buckets();
    logic [31:0] value;
    logic [31:0] late_before;
    logic [31:0] lead_threshold;
    int          base;

    // One cell at the default MARGIN sets the window maximum to the delay of
    // the stream, so that lowering MARGIN makes no cell late.
    add(8'h7F, 1'b1, 1'b1, 1'b1, 2);
    flush(cycle + 10);
    quiet(20);

    // With a small MARGIN each cell lands in its bucket only a few cycles
    // before that bucket is due, while the walk is still looking for it.
    // Every stage covers more than one revolution of the calendar.
    for (int margin = 6; margin >= 2; margin--) begin
      write_register(REG_MARGIN, 32'(margin));
      wait_cycles(20);
      for (int k = 0; k < 150; k++)
        add_packet(8'h80 + (k % 32), 4, 1'b1, -1, 2);
      flush(cycle + 10);
      quiet(20);
    end
    check_counters("buckets B1");

    // B2: a second cell into the prefetched bucket. The sop cell waits alone
    // as the walk's next occupied bucket, and the eop cell of its packet, with
    // the same timestamp, follows 1 to 30 cycles later on another plane. The
    // margin keeps it clear of the release, so no cell is late.
    write_register(REG_MARGIN, 32'd80);
    wait_cycles(100);
    for (int d = 1; d <= 30; d++) begin
      base = cycle + 10;
      void'(queue_stamped(d % PLANES, 8'hA0 + d, 1'b1, 1'b0, time_of(base), base));
      void'(queue_stamped((d + 1) % PLANES, 8'hA0 + d, 1'b0, 1'b1, time_of(base), base + d));
      quiet(10);
    end
    check_counters("buckets B2");

    // B3: the same pairs every eight cycles, so that the bucket of a pair is
    // the lookup or the scan target when its second cell comes
    base = cycle + 10;
    for (int k = 0; k < 120; k++) begin
      void'(queue_stamped((2 * k) % PLANES, 8'hA0 + (k % 32), 1'b1, 1'b0, time_of(base + 8 * k), base + 8 * k));
      void'(queue_stamped((2 * k + 1) % PLANES, 8'hA0 + (k % 32), 1'b0, 1'b1, time_of(base + 8 * k),
                          base + 8 * k + 1 + (7 * k) % 30));
    end
    quiet(20);
    check_counters("buckets B3");

    // B4: MARGIN at 0 to 2 and a rising delay of the second cell, so that it
    // reaches the bucket within a few cycles of the release of the first.
    // Whether it is then late depends on the pipeline, but it must leave
    // after the first cell and complete the packet.
    read_register(counter_address(EV_LATE), late_before);
    write_register(REG_WINDOW, 32'd64);
    for (int margin = 0; margin <= 2; margin++) begin
      write_register(REG_MARGIN, 32'(margin));
      wait_cycles(150);
      for (int d = 1; d <= 16; d++) begin
        base = cycle + 10;
        void'(queue_stamped(d % PLANES, 8'hA0 + d, 1'b1, 1'b0, time_of(base), base));
        void'(queue_stamped((d + 1) % PLANES, 8'hA0 + d, 1'b0, 1'b1, time_of(base), base + d));
        quiet(10);
      end
    end
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    read_register(counter_address(EV_LATE), value);
    if (value < late_before || value > late_before + 48)
      fail($sformatf("LATE rose from %0d to %0d over 48 pairs", late_before, value));
    $display("buckets B4: %0d second cells late", value - late_before);
    expect_count[EV_LATE] = int'(value);
    check_counters("buckets B4");

    // B5: a cell into the bucket under the walk. Ten single-cell packets
    // share a timestamp, and an eleventh with that timestamp is timed by the
    // current THRESHOLD to arrive 0 to 11 cycles after the bucket is due,
    // while the walk releases the ten. With MARGIN at 0 the cell raises T,
    // and the walk then waits inside the bucket. The eleventh may be late
    // when the walk has already left the bucket, and the first cell, whose
    // delay of 150 cycles sets T, may be late too.
    write_register(REG_MARGIN, 32'd0);
    late_before = value;
    add(8'hC0, 1'b1, 1'b1, 1'b1, 150);
    flush(cycle + 10);
    quiet(10);
    for (int k = 0; k < 12; k++) begin
      read_register(REG_THRESHOLD, value);
      base = cycle + 10;
      for (int j = 0; j < 10; j++)
        void'(queue_stamped(j % PLANES, 8'hC1 + j, 1'b1, 1'b1, time_of(base), base));
      void'(queue_stamped(k % PLANES, 8'hCB, 1'b1, 1'b1, time_of(base), base + int'(value) + k - 8));
      quiet(10);
    end
    read_register(counter_address(EV_LATE), value);
    if (value < late_before || value > late_before + 13)
      fail($sformatf("LATE rose from %0d to %0d over 13 cells that may be late", late_before, value));
    $display("buckets B5: %0d cells late", value - late_before);
    expect_count[EV_LATE] = int'(value);
    check_counters("buckets B5");

    // B6: an empty bucket filled nearer than the prefetch while the lookup
    // is held. A three-cell packet sends its two later cells first, and the
    // first cell, ten cycles older, follows 1 to 24 cycles later. The window
    // maxima still hold the delays of B5, up to about 225 cycles, so MARGIN
    // 60 keeps T below the clamp.
    write_register(REG_MARGIN, 32'd60);
    wait_cycles(150);
    for (int k = 0; k < 24; k++) begin
      base = cycle + 10;
      void'(queue_stamped(2, 8'hD0 + k % 16, 1'b1, 1'b0, time_of(base - 20), base + 1 + k));
      void'(queue_stamped(0, 8'hD0 + k % 16, 1'b0, 1'b0, time_of(base - 10), base));
      void'(queue_stamped(1, 8'hD0 + k % 16, 1'b0, 1'b1, time_of(base - 5), base));
      quiet(10);
    end
    check_counters("buckets B6");

    // B7: a three-cell packet with its middle cell last, timed from
    // THRESHOLD to arrive within 12 cycles of the release of the first, when
    // the walk takes the prefetch and the lookup moves up. With MARGIN at 0
    // and T set by a cell with a delay of 60, the middle cell raises T only
    // once the first is due. That cell and the middle cells may be late, and
    // the last cell is stamped 30 cycles after the first, so that a late
    // middle cell still leaves before it.
    read_register(counter_address(EV_LATE), late_before);
    write_register(REG_MARGIN, 32'd0);
    add(8'hDF, 1'b1, 1'b1, 1'b1, 60);
    flush(cycle + 10);
    quiet(10);
    for (int k = 0; k < 24; k++) begin
      read_register(REG_THRESHOLD, value);
      base = cycle + 10;
      void'(queue_stamped(0, 8'hD0 + k % 16, 1'b1, 1'b0, time_of(base - 10), base));
      void'(queue_stamped(2, 8'hD0 + k % 16, 1'b0, 1'b0, time_of(base - 8), base + int'(value) - 29 + k));
      void'(queue_stamped(1, 8'hD0 + k % 16, 1'b0, 1'b1, time_of(base + 20), base + 20));
      quiet(10);
    end
    read_register(counter_address(EV_LATE), value);
    if (value < late_before || value > late_before + 25)
      fail($sformatf("LATE rose from %0d to %0d over 25 cells that may be late", late_before, value));
    $display("buckets B7: %0d cells late", value - late_before);
    expect_count[EV_LATE] = int'(value);
    check_counters("buckets B7");

    // B8: two inserts in flight, the later stamp merged first. With MARGIN
    // at 0 the second cell has the delay of the lead cell, which alone sets
    // T, so it lands on the bucket that the walk is due to pass. No cell of
    // these pairs may be late, and each context is used again within one
    // revolution, so a cell filed behind the walk would leave out of order.
    write_register(REG_WINDOW, 32'd256);
    write_register(REG_MARGIN, 32'd48);
    base = cycle;
    do begin
      wait_cycles(50);
      read_register(REG_THRESHOLD, value);
    end while (value != 48 && cycle < base + 4000);
    if (value != 48)
      fail($sformatf("THRESHOLD reads %0d with no cell for two windows, expected MARGIN, 48", value));
    void'(queue_cell(1, 8'hEF, 1'b1, 1'b1, 1'b1, 8, cycle + 10));
    quiet(10);
    write_register(REG_MARGIN, 32'd0);
    wait_cycles(4);
    read_register(REG_THRESHOLD, lead_threshold);
    if (lead_threshold < 12 || lead_threshold > 47)
      fail($sformatf("THRESHOLD reads %0d at MARGIN 0, expected the delay of the lead cell, 12 to 47", lead_threshold));
    for (int k = 0; k < 40; k++) begin
      base = cycle + 10;
      void'(queue_cell(0, 8'hE0 + k % 8, 1'b1, 1'b1, 1'b1, k % 7, base));
      void'(queue_cell(1, 8'hE8 + k % 8, 1'b1, 1'b1, 1'b1, 8, base + 1));
      read_register(REG_THRESHOLD, value);
      if (value != lead_threshold)
        fail($sformatf("THRESHOLD reads %0d during the pairs, expected %0d", value, lead_threshold));
      while (cycle < base + 14)
        @(posedge clk);
    end
    quiet(10);
    read_register(counter_address(EV_LATE), value);
    $display("buckets B8: T %0d, %0d cells late", lead_threshold, int'(value) - expect_count[EV_LATE]);
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters("buckets");
  endtask

  // --------------------------------------------------------------------------
  // backpressure: T at its clamp, and output holds longer than the calendar
  // --------------------------------------------------------------------------

  // Holds the output for the given cycles and returns how often STATUS
  // showed the merge stalled by walk lag.
  // CLAMP may count only the cells merged since cells_before
  task automatic check_clamp_since(string stage, int cells_before, string since);
    logic [31:0] value;

    read_register(counter_address(EV_CLAMP), value);
    if (int'(value) > expect_count[EV_CLAMP] + expect_count[EV_CELLS_IN] - cells_before)
      fail($sformatf("%s: CLAMP reads %0d, at most %0d cells were merged %s",
                     stage, int'(value) - expect_count[EV_CLAMP], expect_count[EV_CELLS_IN] - cells_before, since));
    $display("%s: %0d clamped cells", stage, int'(value) - expect_count[EV_CLAMP]);
    expect_count[EV_CLAMP] = int'(value);
  endtask

  task automatic hold_output(int length, output int stalls);
    logic [31:0] value;
    int          hold_end = cycle + length;
    stalls     = 0;
    ready_mode = READY_LOW;
    while (cycle < hold_end) begin
      read_register(REG_STATUS, value);
      if (value[0])
        stalls++;
    end
    ready_mode = READY_HIGH;
  endtask

  task automatic run_backpressure();
    logic [31:0] value;
    int          holds [2] = '{1000, 2000};
    int          measured  = 16000;
    int          waiting;
    int          cells_before;
    int          stalls;
    real         cells_in;
    real         cells_out;

    // P1: full load with MARGIN far above the clamp, so that every cell
    // counts in CLAMP and waits S - 208 cycles in the calendar. The window
    // is long because the cells held in the slice still rise by about 30
    // after the warm-up, which would take 0.7% off a 4,000-cycle figure.
    write_register(REG_MARGIN, 32'd600);
    wait_cycles(8);
    cells_before = expect_count[EV_CELLS_IN];
    gen_ctx_low  = 0;
    gen_ctx_high = 255;
    gen_streams  = STREAMS;
    gen_min_len  = 1;
    gen_max_len  = 8;
    gen_pool     = 64;
    gen_mode     = GEN_NORMAL;
    ready_mode   = READY_HIGH;
    wait_cycles(1000);
    expect_register(REG_THRESHOLD, 32'(T_CLAMP), "THRESHOLD at full load");
    window_start   = cycle;
    window_end     = cycle + measured;
    window_credits = credits_total;
    wait_cycles(measured);
    window_credits = credits_total - window_credits;
    gen_mode = GEN_FINISH;
    wait_drained();
    cells_in  = real'(window_credits) / real'(measured);
    cells_out = real'(window_beats) / real'(window_ready);
    $display("FIGURE clamp_cells_in_per_cycle %.4f", cells_in);
    $display("FIGURE clamp_cells_out_per_cycle %.4f", cells_out);
    if (cells_in < 0.995 || cells_out < 0.995)
      fail($sformatf("with T at its clamp the slice takes %.4f and sends %.4f cells per cycle, at least 0.995 each",
                     cells_in, cells_out));
    expect_count[EV_CLAMP] += expect_count[EV_CELLS_IN] - cells_before;
    read_register(counter_address(EV_LAG_STALL), value);
    $display("backpressure P1: LAG_STALL %0d", value);
    expect_count[EV_LAG_STALL] = int'(value);
    check_counters("backpressure P1");

    // P2: long packets on three contexts at a time fill the buffer behind a
    // 1,700-cycle hold, with a TIMEOUT of 300 cycles. Complete packets wait
    // in the packet FIFO, so waiting frees the buffer and nothing may be
    // evicted or timed out. While the calendar drains after the hold, the
    // merge stalls and resumes, and the cells merged from the hold on can
    // take T over the clamp.
    write_register(REG_MARGIN, 32'd100);
    write_register(REG_TIMEOUT, 32'd300);
    gen_streams = 3;
    gen_min_len = 16;
    gen_max_len = 40;
    gen_mode    = GEN_NORMAL;
    wait_cycles(600);
    cells_before = expect_count[EV_CELLS_IN];
    hold_output(1700, stalls);
    wait_cycles(800);
    gen_mode = GEN_FINISH;
    wait_drained();
    write_register(REG_TIMEOUT, 32'(TIMEOUT_DEFAULT));
    read_register(counter_address(EV_LAG_STALL), value);
    $display("backpressure P2: LAG_STALL %0d", value);
    expect_count[EV_LAG_STALL] = int'(value);
    check_clamp_since("backpressure P2", cells_before, "from the hold on");
    check_counters("backpressure P2");

    // P3: short packets on all contexts at full load, with the output held
    // for 20,000 cycles. That outlasts the 2^14 cycles for which the
    // reference time may stand still, so the cells that waited at the
    // planes may then be late or clamped. Every packet must still leave
    // whole and in order.
    write_register(REG_MARGIN, 32'd100);
    gen_ctx_low  = 0;
    gen_ctx_high = 255;
    gen_streams  = STREAMS;
    gen_min_len  = 1;
    gen_max_len  = 8;
    gen_pool     = 64;
    gen_mode     = GEN_NORMAL;
    wait_cycles(600);
    cells_before = expect_count[EV_CELLS_IN];
    hold_output(20000, stalls);
    if (stalls == 0)
      fail("bench: the merge never stalled in a 20,000-cycle hold");
    waiting = queued_cells() + PLANES * PLANE_CREDITS;
    wait_cycles(800);
    gen_mode = GEN_FINISH;
    wait_drained();
    read_counters();
    if (counter_value[EV_LATE] > expect_count[EV_LATE] + waiting)
      fail($sformatf("LATE reads %0d after a 20,000-cycle hold, at most %0d cells waited at the planes",
                     counter_value[EV_LATE] - expect_count[EV_LATE], waiting));
    if (counter_value[EV_CLAMP] > expect_count[EV_CLAMP] + expect_count[EV_CELLS_IN] - cells_before + waiting)
      fail($sformatf("CLAMP reads %0d after a 20,000-cycle hold", counter_value[EV_CLAMP] - expect_count[EV_CLAMP]));
    $display("backpressure P3: %0d late and %0d clamped cells, %0d waited at the planes",
             counter_value[EV_LATE] - expect_count[EV_LATE], counter_value[EV_CLAMP] - expect_count[EV_CLAMP], waiting);
    expect_count[EV_LATE]      = counter_value[EV_LATE];
    expect_count[EV_CLAMP]     = counter_value[EV_CLAMP];
    expect_count[EV_LAG_STALL] = counter_value[EV_LAG_STALL];
    check_counters("backpressure P3");

    // P4: the output held for 1,000 and then 2,000 cycles, longer than the
    // calendar span but within the stand-still of the reference time. No
    // cell may be late or out of order. The cells that wait in the senders
    // through a hold are filed at R less their age, so those merged from
    // the first hold on may take T over the clamp.
    wait_cycles(100);
    gen_mode = GEN_NORMAL;
    wait_cycles(600);
    cells_before = expect_count[EV_CELLS_IN];
    foreach (holds[h]) begin
      hold_output(holds[h], stalls);
      if (stalls == 0)
        fail($sformatf("bench: the merge never stalled in a %0d-cycle hold", holds[h]));
      wait_cycles(800);
    end
    gen_mode = GEN_FINISH;
    wait_drained();
    read_register(counter_address(EV_LAG_STALL), value);
    expect_count[EV_LAG_STALL] = int'(value);
    check_clamp_since("backpressure P4", cells_before, "from the first hold on");
    check_counters("backpressure");
  endtask

  // --------------------------------------------------------------------------
  // reset_short: rst_n of one, two and three cycles
  // --------------------------------------------------------------------------

  // rst_n low for exactly the given cycles. The first task returns in the
  // first cycle of the reset, the second once rst_n is high again.
  task automatic reset_fall(int length);
    core_reset_left = length + 1;
    while (rst_n)
      @(posedge clk);
  endtask

  task automatic reset_rise(int length);
    while (!rst_n)
      @(posedge clk);
    if (release_cycle - reset_fall_cycle != length)
      fail($sformatf("bench: rst_n low for %0d cycles, expected %0d", release_cycle - reset_fall_cycle, length));
  endtask

  task automatic run_reset_short();
    int  beats_before;
    int  credits_before;
    int  first_out;
    Cell c;

    // The bench powers up with rst_n low for two cycles and the registers
    // at random values. With no traffic every counter must read zero.
    check_counters("reset_short power-up");
    expect_register(REG_STATUS, 32'd0, "STATUS after power-up");

    // Resets of one, two and three cycles with four planes at full rate and
    // pkt_ready high throughout. No cell from before a reset may leave, and
    // the output stays low until the one-cell packets queued during the
    // reset, which go with the first credits, are released.
    gen_ctx_low    = 0;
    gen_ctx_high   = 255;
    gen_max_len    = 8;
    gen_pool       = 64;
    ready_mode     = READY_HIGH;
    ready_in_reset = 1'b1;
    for (int length = 1; length <= 3; length++) begin
      write_register(REG_MARGIN, 32'd48);
      generator_reset();
      gen_mode = GEN_NORMAL;
      wait_cycles(800);
      beats_before   = beats_seen;
      credits_before = credits_total;
      wait_cycles(400);
      if (credits_total - credits_before < 380 || beats_seen - beats_before < 360)
        fail($sformatf("bench: %0d credits and %0d beats in the 400 cycles before the reset",
                       credits_total - credits_before, beats_seen - beats_before));

      gen_mode = GEN_OFF;
      reset_fall(length);
      for (int k = 0; k < 12; k++)
        add_packet(8'h40 + k, 1);
      flush(cycle + 1);
      reset_rise(length);

      quiet(20);
      first_out = -1;
      foreach (burst_cells[k]) begin
        c = burst_cells[k];
        if (c.out && (first_out < 0 || c.out_cycle < first_out))
          first_out = c.out_cycle;
      end
      $display("reset of %0d cycles: first beat %0d cycles after rst_n rose", length, first_out - release_cycle);
      check_counters($sformatf("reset_short %0d-cycle reset at full rate", length));
    end
    ready_in_reset = 1'b0;

    // Resets of one, two and three cycles while the merge is stalled by walk
    // lag, so that LAG_STALL counts in every cycle before the reset. With
    // no traffic after it every counter must read zero.
    for (int length = 1; length <= 3; length++) begin
      write_register(REG_MARGIN, 32'd24);
      generator_reset();
      gen_mode = GEN_NORMAL;
      wait_cycles(300);
      ready_mode = READY_LOW;
      wait_lag_stall(3000, "STATUS never showed the walk-lag stall with the output held");
      gen_mode = GEN_OFF;
      reset_fall(length);
      reset_rise(length);
      ready_mode = READY_HIGH;
      wait_cycles(200);
      check_counters($sformatf("reset_short %0d-cycle reset in a merge stall", length));
      expect_register(REG_STATUS, 32'd0, "STATUS after the reset");
    end

    // Traffic once more after the last reset
    write_register(REG_MARGIN, 32'd48);
    generator_reset();
    gen_mode = GEN_NORMAL;
    wait_cycles(1000);
    gen_mode = GEN_FINISH;
    wait_drained();
    check_counters("reset_short");
  endtask

  // --------------------------------------------------------------------------
  // power_up: rst_n of one cycle at power-up
  // --------------------------------------------------------------------------

  task automatic run_power_up();
    // The bench powers up with rst_n low in the first cycle only and the
    // registers at random values. Nothing has happened since, so every
    // counter must read zero.
    check_counters("power_up after the reset");

    // Traffic without bad, late or clamped cells and without eviction
    write_register(REG_MARGIN, 32'd80);
    gen_ctx_low  = 0;
    gen_ctx_high = 29;
    gen_min_len  = 1;
    gen_max_len  = 6;
    gen_pool     = 4;
    ready_mode   = READY_HIGH;
    generator_reset();
    gen_mode = GEN_NORMAL;
    wait_cycles(4000);
    gen_mode = GEN_FINISH;
    wait_drained();
    check_counters("power_up");
  endtask

  // ==========================================================================
  // Order across holds, rising delays and rate at the clamp
  // ==========================================================================

  // Paced senders stamp a cell as they queue it. Under PACE_ROOM each plane
  // takes a cell whenever its queue has room. Under PACE_BURST a burst of
  // pace_burst_low to pace_burst cells is stamped every 16 cycles, round
  // robin over the planes whose queues have room. A context takes at most
  // one cell a cycle, so no two cells of one context share a timestamp.
  // Under PACE_DRIFT each plane takes a cell whenever its queue has room, on
  // 16 contexts of its own, stamped with time_now less a delay that moves by
  // -6 to +6 from one cell to the next, between 0 and drift_high, and never
  // below the plane's previous stamp.
  typedef enum int {PACE_OFF, PACE_ROOM, PACE_BURST, PACE_DRIFT} pace_mode_t;

  pace_mode_t pace_mode    = PACE_OFF;
  bit         pace_started = 1'b0;
  bit         pace_finish  = 1'b0;
  int         pace_planes  = PLANES;
  int         pace_depth   = 8;
  int         pace_burst   = 40;
  int         pace_burst_low = 0;
  int         pace_min_len = 1;
  int         pace_max_len = 8;
  int         pace_lead    = 0;
  int         pace_streams = 1;
  int         pace_next    = 0;
  int         pace_turn    = 0;
  int         pace_ctx   [CONTEXTS];
  int         pace_left  [CONTEXTS];
  bit         pace_first [CONTEXTS];
  int         pace_cycle [CONTEXTS];
  int         pace_skew  [PLANES] = '{0, 0, 0, 0};
  int         drift_high = 73;
  int         drift_delay [PLANES];
  logic [15:0] drift_stamp [PLANES];

  function automatic void pace_setup(int streams, int ctx_base, int min_len, int max_len);
    pace_streams = streams;
    pace_min_len = min_len;
    pace_max_len = max_len;
    pace_next    = 0;
    pace_finish  = 1'b0;
    for (int s = 0; s < streams; s++) begin
      pace_ctx[s]   = ctx_base + s;
      pace_left[s]  = 0;
      pace_first[s] = 1'b0;
      pace_cycle[s] = -1;
    end
  endfunction

  function automatic bit pace_busy();
    for (int s = 0; s < pace_streams; s++)
      if (pace_left[s] > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Stamps one cell on plane p from streams first to first + count - 1
  function automatic bit pace_stamp(int p, int first, int count, logic [15:0] stamp);
    int  s;
    Cell c;

    for (int k = 0; k < count; k++) begin
      s = first + (pace_next + k) % count;
      if (pace_cycle[s] == cycle || (pace_finish && pace_left[s] == 0))
        continue;
      if (pace_left[s] == 0) begin
        pace_left[s]  = random_range(pace_min_len, pace_max_len);
        pace_first[s] = 1'b1;
      end
      c = make_cell(p, pace_ctx[s], pace_first[s], pace_left[s] == 1, 1'b1, 0);
      c.timestamp  = stamp;
      c.fixed      = 1'b1;
      c.not_before = cycle + pace_skew[p];
      if (pace_lead > 0)
        c.not_before += random_range(0, pace_lead);
      plane_queue[p].push_back(c);
      ref_feed(c);
      pace_first[s] = 1'b0;
      pace_left[s]--;
      pace_cycle[s] = cycle;
      pace_next     = (s - first + 1) % count;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void pace_step();
    int          start;
    int          count;
    int          p;
    bit          found;
    int          delay;
    logic [15:0] stamp;

    case (pace_mode)
      PACE_ROOM: begin
        start     = pace_turn;
        pace_turn = (pace_turn + 1) % pace_planes;
        for (int k = 0; k < pace_planes; k++) begin
          p = (start + k) % pace_planes;
          if (plane_queue[p].size() < pace_depth)
            void'(pace_stamp(p, 0, pace_streams, time_of(cycle)));
        end
      end
      PACE_BURST: begin
        if (cycle % 16 == 0) begin
          count = random_range(pace_burst_low, pace_burst);
          for (int n = 0; n < count; n++) begin
            found = 1'b0;
            for (int k = 0; k < pace_planes && !found; k++) begin
              p = (pace_turn + k) % pace_planes;
              found = plane_queue[p].size() < pace_depth;
            end
            if (!found || !pace_stamp(p, 0, pace_streams, time_of(cycle)))
              break;
            pace_turn = (p + 1) % pace_planes;
          end
        end
      end
      PACE_DRIFT: begin
        start     = pace_turn;
        pace_turn = (pace_turn + 1) % pace_planes;
        for (int k = 0; k < pace_planes; k++) begin
          p = (start + k) % pace_planes;
          if (plane_queue[p].size() < pace_depth) begin
            delay = drift_delay[p] + random_range(-6, 6);
            delay = (delay < 0) ? 0 : (delay > drift_high) ? drift_high : delay;
            stamp = time_of(cycle) - 16'(delay);
            if ($signed(stamp - drift_stamp[p]) < 0)
              stamp = drift_stamp[p];
            if (pace_stamp(p, 16 * p, 16, stamp)) begin
              drift_stamp[p] = stamp;
              drift_delay[p] = int'(time_of(cycle) - stamp);
            end
          end
        end
      end
      default: ;
    endcase
    if (pace_finish && !pace_busy())
      pace_mode = PACE_OFF;
  endfunction

  task automatic pace_start(pace_mode_t mode);
    if (!pace_started) begin
      pace_started = 1'b1;
      fork
        forever begin
          @(posedge clk);
          pace_step();
        end
      join_none
    end
    pace_finish = 1'b0;
    pace_mode   = mode;
  endtask

  // Lets the open packets complete, then waits for every cell to leave
  task automatic pace_stop(int limit = 20000);
    pace_finish = 1'b1;
    while (pace_mode != PACE_OFF)
      @(posedge clk);
    wait_drained(limit);
  endtask

  // Holds the output and watches STATUS and OCCUPANCY while it is held
  task automatic hold_watched(int length, inout int stalls, inout int highest);
    logic [31:0] value;
    int          hold_end = cycle + length;
    ready_mode = READY_LOW;
    while (cycle < hold_end) begin
      read_register(REG_STATUS, value);
      if (value[0])
        stalls++;
      read_register(REG_OCCUPANCY, value);
      if (int'(value) > highest)
        highest = int'(value);
    end
    ready_mode = READY_HIGH;
  endtask

  // Common end of the hold tests. LAG_STALL is taken as read, and the
  // figures are printed afterwards from the counters that check_counters
  // has read.
  task automatic close_holds(string stage, int highest);
    logic [31:0] value;
    if (highest < 1000)
      fail($sformatf("bench: %s, OCCUPANCY reached only %0d during the holds", stage, highest));
    read_register(counter_address(EV_LAG_STALL), value);
    expect_count[EV_LAG_STALL] = int'(value);
    write_register(REG_CELL_LIMIT, 32'(CELL_LIMIT_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters(stage);
  endtask

  // --------------------------------------------------------------------------
  // slot_hold: output holds that fill the buffer before the walk lags
  // --------------------------------------------------------------------------

  task automatic run_slot_hold();
    logic [31:0] value;
    int          stalls  = 0;
    int          highest = 0;

    // Long packets keep the packet FIFO far from full, so the merge stops
    // for want of a free slot while the walk still runs.
    write_register(REG_MARGIN, 32'd40);
    write_register(REG_CELL_LIMIT, 32'd1023);
    write_register(REG_RESERVE, 32'd64);
    // Senders start 1 to 4 cycles after a credit, so the planes refill out
    // of step with the merge and their stamps do not follow its order.
    for (int p = 0; p < PLANES; p++)
      sender_latency[p] = 1 + p;
    pace_setup(1, 8'h5A, 55, 65);
    pace_depth  = 8;
    pace_planes = PLANES;
    pace_start(PACE_ROOM);
    wait_cycles(1000);

    for (int h = 0; h < 4; h++) begin
      hold_watched(4500, stalls, highest);
      wait_cycles(1500);
    end
    pace_stop();
    for (int p = 0; p < PLANES; p++)
      sender_latency[p] = 4;

    // CLAMP is not bounded in this test
    read_register(counter_address(EV_CLAMP), value);
    expect_count[EV_CLAMP] = int'(value);
    close_holds("slot_hold", highest);
    $display("FIGURE slot_hold_peak_occupancy %0d", highest);
    $display("FIGURE slot_hold_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE slot_hold_clamped_cells %0d", counter_value[EV_CLAMP]);
    $display("FIGURE slot_hold_lag_stall_cycles %0d", counter_value[EV_LAG_STALL]);
  endtask

  // --------------------------------------------------------------------------
  // idle_plane: output holds while plane 3 carries no cells
  // --------------------------------------------------------------------------

  task automatic run_idle_plane();
    int stalls;
    int highest = 0;

    write_register(REG_MARGIN, 32'd60);
    pace_setup(2, 8'h6C, 1, 4);
    pace_depth  = 8;
    pace_planes = 3;
    pace_start(PACE_ROOM);
    wait_cycles(1000);

    for (int h = 0; h < 3; h++) begin
      stalls = 0;
      hold_watched(5000, stalls, highest);
      if (stalls == 0)
        fail($sformatf("bench: the merge never stalled in hold %0d", h));
      wait_cycles(3000);
    end
    pace_stop();

    read_counters();
    $display("FIGURE idle_plane_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE idle_plane_clamped_cells %0d", counter_value[EV_CLAMP]);
    $display("FIGURE idle_plane_lag_stall_cycles %0d", counter_value[EV_LAG_STALL]);
    expect_count[EV_LAG_STALL] = counter_value[EV_LAG_STALL];
    check_counters("idle_plane");
  endtask

  // --------------------------------------------------------------------------
  // hold_resume: slot holds that end on an empty calendar
  // --------------------------------------------------------------------------

  // MARGIN 0, and every plane stamps a cell with time_now whenever it holds
  // none waiting, so every delay is a few cycles. Two contexts with packets
  // of 55 to 65 cells fill the buffer in each hold while the packet FIFO
  // holds few packets, and the merge stops for want of a free slot. The
  // calendar then releases every filed cell while heads wait at the planes,
  // and the hold ends with a merge of one of them. R must not rejoin
  // time_now while a head waits (Interface datasheet, section 6.3), so no
  // cell may be late or clamped, and every packet must leave whole and in
  // order.
  task automatic run_hold_resume();
    int stalls  = 0;
    int highest = 0;
    int length;

    write_register(REG_MARGIN, 32'd0);
    write_register(REG_CELL_LIMIT, 32'd1023);
    pace_setup(2, 8'h5C, 55, 65);
    pace_depth  = 1;
    pace_planes = PLANES;
    pace_start(PACE_ROOM);
    wait_cycles(1500);

    for (int h = 0; h < 4; h++) begin
      length = random_range(2500, 3500);
      hold_watched(length, stalls, highest);
      wait_cycles(1500);
    end
    pace_stop();
    pace_depth = 8;

    close_holds("hold_resume", highest);
    $display("FIGURE resume_peak_occupancy %0d", highest);
    $display("FIGURE resume_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE resume_clamped_cells %0d", counter_value[EV_CLAMP]);
  endtask

  // --------------------------------------------------------------------------
  // hold_window: slot holds longer than two windows
  // --------------------------------------------------------------------------

  // WINDOW 1,024, CELL_LIMIT 1,023 and RESERVE 64. One context with packets
  // of 55 to 65 cells on four planes at full rate, each stamping a cell
  // whenever its queue of eight has room, with 0 to 8 cycles from stamp to
  // send. Each output hold lasts 4,500 cycles, more than two windows, and
  // the merge stops for want of a free slot. The windows follow R
  // (Interface datasheet, section 6.1), which stands still through the
  // hold, so T must not fall, and the walk must not pass the heads that
  // wait at the planes. H1 runs at MARGIN 40 with four holds. In H2 plane 0
  // sends each cell 40 cycles later, so that its waiting head is older than
  // MARGIN and older than cells that the other planes have merged. It
  // starts at MARGIN 40, so that T holds plane 0's delays before MARGIN
  // falls to its default, and has two holds. No cell may be late or
  // clamped, and every packet must leave whole and in order.
  task automatic run_hold_window();
    int margins [2] = '{40, int'(MARGIN_DEFAULT)};
    int holds [2]   = '{4, 2};
    int skews [2]   = '{0, 40};
    int stalls      = 0;
    int highest;
    int lowest      = 1 << 30;

    write_register(REG_WINDOW, 32'd1024);
    write_register(REG_CELL_LIMIT, 32'd1023);
    write_register(REG_RESERVE, 32'd64);
    foreach (margins[phase]) begin
      highest = 0;
      write_register(REG_MARGIN, 32'd40);
      pace_setup(1, 8'h5E, 55, 65);
      pace_depth   = 8;
      pace_lead    = 8;
      pace_skew[0] = skews[phase];
      pace_planes  = PLANES;
      pace_start(PACE_ROOM);
      wait_cycles(1000);
      write_register(REG_MARGIN, 32'(margins[phase]));
      wait_cycles(500);
      for (int h = 0; h < holds[phase]; h++) begin
        hold_watched(4500, stalls, highest);
        wait_cycles(1500);
      end
      pace_stop();
      pace_lead    = 0;
      pace_skew[0] = 0;
      lowest       = (highest < lowest) ? highest : lowest;
      read_counters();
      $display("hold_window: H%0d, MARGIN %0d, OCCUPANCY up to %0d, LATE %0d, CLAMP %0d", phase + 1,
               margins[phase], highest, counter_value[EV_LATE], counter_value[EV_CLAMP]);
    end

    // Each phase must fill the buffer
    close_holds("hold_window", lowest);
    $display("FIGURE window_hold_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE window_hold_clamped_cells %0d", counter_value[EV_CLAMP]);
  endtask

  // --------------------------------------------------------------------------
  // delay_rise: a rise of T by more than MARGIN
  // --------------------------------------------------------------------------

  // Each pair meets the order condition of the threshold: the first cell's
  // delay exceeds the second's by 6, its stamp is one earlier, and 5 is
  // within MARGIN. The second cell comes first and raises T, so it must
  // wait long enough for the first to arrive.
  task automatic run_delay_rise();
    int  delay;
    int  start;
    int  ctx;
    Cell first;
    Cell second;

    write_register(REG_MARGIN, 32'd30);
    write_register(REG_WINDOW, 32'd64);

    for (int k = 0; k < 10; k++) begin
      wait_cycles(400);
      expect_register(REG_THRESHOLD, 32'd30, "THRESHOLD after 400 idle cycles");
      delay  = random_range(100, 250);
      start  = cycle + 10;
      ctx    = 8'h30 + k;
      first  = queue_stamped(1, ctx, 1'b1, 1'b0, time_of(start) - 16'(delay), start + 5);
      second = queue_stamped(0, ctx, 1'b0, 1'b1, time_of(start) - 16'(delay) + 16'd1, start);
      while (!(first.out && second.out) && cycle < start + 1000)
        @(posedge clk);
      if (!(first.out && second.out))
        fail($sformatf("pair %0d, delay %0d: packet not sent (first cell out %0b, second out %0b)",
                       k, delay, first.out, second.out));
      else
        $display("pair %0d: delay %0d, first cell out at %0d, second at %0d cycles after its stamp",
                 k, delay, first.out_cycle - start + delay, second.out_cycle - start + delay - 1);
    end
    wait_cycles(400);
    read_counters();
    $display("FIGURE delay_rise_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE delay_rise_packets_out %0d", counter_value[EV_PKTS_OUT]);
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters("delay_rise");
  endtask

  // --------------------------------------------------------------------------
  // raise_order: two cells raise T in one wait, the later one filed first
  // --------------------------------------------------------------------------

  // Two pairs as in delay_rise start two cycles apart, the second stamped 40
  // to 80 cycles before the first, so both second cells raise T before the
  // first raise has taken effect. The second pair's bucket comes up first,
  // and its cell is already older than MARGIN plus the first cell's delay,
  // so only its own raise keeps it waiting for its first cell. Times are
  // compared modulo 2^16, so a round is placed at each multiple of 4,096 of
  // the timestamp, with the two pairs on either side of it, the wrap
  // included.
  localparam int RAISE_ROUNDS = 16;

  task automatic run_raise_order();
    int          delay;
    int          lead;
    int          start;
    int          ctx;
    logic [15:0] boundary;
    logic [15:0] wait_time;
    logic [15:0] stamp [2];
    Cell         first [2];
    Cell         second [2];

    watchdog_cycles = 100000;
    write_register(REG_MARGIN, 32'd30);
    write_register(REG_WINDOW, 32'd64);
    boundary = (time_of(cycle) + 16'd4095 + 16'd600) & 16'hF000;

    for (int k = 0; k < RAISE_ROUNDS; k++) begin
      delay     = random_range(100, 160);
      lead      = random_range(40, 80);
      stamp[0]  = boundary + 16'(random_range(0, 3));
      stamp[1]  = stamp[0] - 16'(lead);
      wait_time = stamp[0] + 16'(delay) - time_of(cycle);
      start     = cycle + int'(wait_time);
      wait_cycles(start - 40 - cycle);
      expect_register(REG_THRESHOLD, 32'd30, "THRESHOLD before a round");

      for (int j = 0; j < 2; j++) begin
        ctx       = 8'h80 + 2 * k + j;
        first[j]  = queue_stamped(2 * j + 1, ctx, 1'b1, 1'b0, stamp[j] - 16'd1, start + 2 * j + 5);
        second[j] = queue_stamped(2 * j, ctx, 1'b0, 1'b1, stamp[j], start + 2 * j);
      end
      while (!(first[0].out && second[0].out && first[1].out && second[1].out) && cycle < start + 1000)
        @(posedge clk);
      for (int j = 0; j < 2; j++)
        if (!(first[j].out && second[j].out))
          fail($sformatf("round %0d, pair %0d stamped %0d: packet not sent (first cell out %0b, second out %0b)",
                         k, j, stamp[j], first[j].out, second[j].out));
      $display("round %0d: second cells stamped %0d and %0d, delays %0d and %0d, out at %0d and %0d",
               k, stamp[0], stamp[1], delay, delay + lead + 2, second[0].out_cycle - start, second[1].out_cycle - start);
      boundary += 16'd4096;
    end

    wait_cycles(400);
    read_counters();
    $display("FIGURE raise_order_late_cells %0d", counter_value[EV_LATE]);
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters("raise_order");
  endtask

  // --------------------------------------------------------------------------
  // clamp_rate: sustained rate with T at its clamp
  // --------------------------------------------------------------------------

  // Bursts of equal stamps and planes that stamp whenever their queues have
  // room, each on seeds 1 to 4. The bursts offer a little less than one
  // cell a cycle, and their rate over 20,000 cycles varies by about 0.007
  // from span to span, so their rate at the clamp is held to within 0.01 of
  // the rate that the same seed reaches with MARGIN 100, below the clamp.
  // The planes offer a cell every cycle and are held to 0.995.
  task automatic rate_span(pace_mode_t mode, int run_seed, int warmup, int measured, bit clamped, string label,
                           output real cells_in, output real cells_out, output int stalls);
    logic [31:0] value;
    logic [31:0] stall_before;
    logic [31:0] stall_after;

    rng_state = 32'h9E37_79B9 ^ (32'(run_seed) * 32'h85EB_CA6B);
    pace_setup(64, 8'h40, 1, 8);
    pace_depth  = (mode == PACE_BURST) ? 16 : 8;
    pace_planes = PLANES;
    for (int p = 0; p < PLANES; p++) begin
      drift_delay[p] = 0;
      drift_stamp[p] = time_of(cycle);
    end
    pace_start(mode);
    wait_cycles(warmup);
    read_register(REG_THRESHOLD, value);
    if (clamped && value != 32'(T_CLAMP))
      fail($sformatf("THRESHOLD reads %0d, expected the clamp %0d", value, T_CLAMP));
    if (!clamped && value == 32'(T_CLAMP))
      fail("THRESHOLD reads the clamp in a span below it");

    read_register(counter_address(EV_LAG_STALL), stall_before);
    window_beats   = 0;
    window_ready   = 0;
    window_wait    = 0;
    window_start   = cycle;
    window_end     = cycle + measured;
    window_credits = credits_total;
    wait_cycles(measured);
    window_credits = credits_total - window_credits;
    read_register(counter_address(EV_LAG_STALL), stall_after);
    pace_stop();

    cells_in  = real'(window_credits) / real'(measured);
    cells_out = real'(window_beats) / real'(window_ready);
    stalls    = int'(stall_after - stall_before);
    $display("%s seed %0d: %.4f cells in and %.4f out per cycle, LAG_STALL %0d over %0d cycles, longest wait %0d",
             label, run_seed, cells_in, cells_out, stalls, measured, window_wait);
  endtask

  task automatic run_clamp_rate();
    logic [31:0] value;
    real         below_in;
    real         below_out;
    real         cells_in;
    real         cells_out;
    real         burst_change = 1.0;
    real         lowest_room = 1.0;
    int          stalls;

    watchdog_cycles = 260000;
    for (int s = 1; s <= 4; s++) begin
      write_register(REG_MARGIN, 32'd100);
      rate_span(PACE_BURST, s, 1000, 20000, 1'b0, "bursts below the clamp", below_in, below_out, stalls);
      write_register(REG_MARGIN, 32'd500);
      rate_span(PACE_BURST, s, 1000, 20000, 1'b1, "bursts at the clamp", cells_in, cells_out, stalls);
      if (cells_in < below_in - 0.01 || cells_out < below_out - 0.01)
        fail($sformatf("bursts seed %0d: %.4f cells in and %.4f out per cycle at the clamp, %.4f and %.4f below it",
                       s, cells_in, cells_out, below_in, below_out));
      if (cells_in - below_in < burst_change)
        burst_change = cells_in - below_in;
      if (cells_out - below_out < burst_change)
        burst_change = cells_out - below_out;
    end
    write_register(REG_MARGIN, 32'd500);
    for (int s = 1; s <= 4; s++) begin
      rate_span(PACE_ROOM, s, 1000, 12000, 1'b1, "planes at the clamp", cells_in, cells_out, stalls);
      if (cells_in < 0.995 || cells_out < 0.995)
        fail($sformatf("planes seed %0d: %.4f cells in and %.4f out per cycle with T at its clamp, at least 0.995 each",
                       s, cells_in, cells_out));
      if (cells_in < lowest_room)
        lowest_room = cells_in;
      if (cells_out < lowest_room)
        lowest_room = cells_out;
    end
    $display("FIGURE clamp_burst_change_per_cycle %.4f", burst_change);
    $display("FIGURE clamp_room_lowest_per_cycle %.4f", lowest_room);

    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    read_register(counter_address(EV_LAG_STALL), value);
    expect_count[EV_LAG_STALL] = int'(value);
    read_register(counter_address(EV_CLAMP), value);
    expect_count[EV_CLAMP] = int'(value);
    check_counters("clamp_rate");
  endtask

  // --------------------------------------------------------------------------
  // clamp_bursts: bursts of equal stamps at one cell a cycle, T at its clamp
  // --------------------------------------------------------------------------

  // Every 16 cycles 16 to 56 cells share a stamp, more than the planes take,
  // so the planes run at full rate and a cell waits about 70 cycles from its
  // stamp to its merge. On these seeds the release also waits for the packet
  // queue for less than the rest of the room below the stall in each span,
  // so the merge must not stall.
  task automatic run_clamp_bursts();
    logic [31:0] value;
    real         cells_in;
    real         cells_out;
    real         lowest = 1.0;
    int          stalls;
    int          longest = 0;
    int          seeds [4] = '{1, 2, 3, 4};

    watchdog_cycles = 40000 * 4;
    write_register(REG_MARGIN, 32'd500);
    pace_burst_low = 16;
    pace_burst     = 56;
    foreach (seeds[k]) begin
      rate_span(PACE_BURST, seeds[k], 3000, 30000, 1'b1, "bursts of 16 to 56 at the clamp", cells_in, cells_out, stalls);
      if (cells_in < 0.995 || cells_out < 0.995)
        fail($sformatf("seed %0d: %.4f cells in and %.4f out per cycle with T at its clamp, at least 0.995 each",
                       seeds[k], cells_in, cells_out));
      if (stalls != 0)
        fail($sformatf("seed %0d: LAG_STALL counted %0d cycles with every wait at most %0d cycles",
                       seeds[k], stalls, window_wait));
      if (cells_in < lowest)
        lowest = cells_in;
      if (cells_out < lowest)
        lowest = cells_out;
      if (window_wait > longest)
        longest = window_wait;
    end
    pace_burst_low = 0;
    pace_burst     = 40;
    $display("FIGURE clamp_bursts_lowest_per_cycle %.4f", lowest);
    $display("FIGURE clamp_bursts_longest_wait_cycles %0d", longest);

    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    read_register(counter_address(EV_LAG_STALL), value);
    expect_count[EV_LAG_STALL] = int'(value);
    read_register(counter_address(EV_CLAMP), value);
    expect_count[EV_CLAMP] = int'(value);
    check_counters("clamp_bursts");
  endtask

  // --------------------------------------------------------------------------
  // delay_drift: rising and falling plane delays with a short WINDOW
  // --------------------------------------------------------------------------

  // Each plane's delay drifts by up to 6 cycles a cell, so with a small
  // MARGIN and short windows many cells pass both window maxima and raise T.
  task automatic run_delay_drift();
    logic [31:0] value;
    real         cells_in;
    real         cells_out;
    real         lowest = 1.0;
    int          stalls;
    int          margins [3] = '{4, 1, 8};
    int          windows [3] = '{55, 63, 64};
    int          highs   [3] = '{73, 34, 53};
    int          seeds   [2] = '{1, 2};

    watchdog_cycles = 20000 * 6;
    foreach (margins[m]) begin
      write_register(REG_MARGIN, 32'(margins[m]));
      write_register(REG_WINDOW, 32'(windows[m]));
      drift_high = highs[m];
      foreach (seeds[k]) begin
        rate_span(PACE_DRIFT, seeds[k], 3000, 12000, 1'b0,
                  $sformatf("MARGIN %0d, WINDOW %0d, delays up to %0d", margins[m], windows[m], highs[m]),
                  cells_in, cells_out, stalls);
        if (cells_in < 0.995 || cells_out < 0.995)
          fail($sformatf("MARGIN %0d, WINDOW %0d, seed %0d: %.4f cells in and %.4f out per cycle, at least 0.995 each",
                         margins[m], windows[m], seeds[k], cells_in, cells_out));
        if (cells_in < lowest)
          lowest = cells_in;
        if (cells_out < lowest)
          lowest = cells_out;
      end
    end
    drift_high = 73;
    $display("FIGURE delay_drift_lowest_per_cycle %.4f", lowest);

    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    read_register(counter_address(EV_LAG_STALL), value);
    expect_count[EV_LAG_STALL] = int'(value);
    check_counters("delay_drift");
  endtask

  // ==========================================================================
  // Calendar time limits
  // ==========================================================================

  typedef enum int {FILL_OFF, FILL_ON, FILL_FINISH} fill_mode_t;

  localparam int MERGE_LIMIT = 16;
  localparam int SINGLE_WAIT = 2000;

  fill_mode_t  fill_mode    = FILL_OFF;
  bit          fill_started = 1'b0;
  int          fill_depth   = 8;
  int          fill_lead    = 0;
  bit          fill_plane [PLANES] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit          fill_stamped [CONTEXTS];
  logic [15:0] fill_last_ts [CONTEXTS];

  // Plane filler. Each plane stamps a cell whenever fewer than fill_depth
  // cells wait at its sender, so the stamps stop with the credits. The
  // packets come from the generator's streams, each of which gives at most
  // one cell a cycle, so the stamps of every context rise.
  function automatic void fill_step(int at_cycle);
    bit  used [STREAMS];
    int  s;
    int  ctx;
    Cell c;

    if (fill_mode == FILL_OFF)
      return;
    if (fill_mode == FILL_FINISH && generator_busy() == 0) begin
      fill_mode = FILL_OFF;
      return;
    end

    foreach (used[k])
      used[k] = 1'b0;
    for (int p = 0; p < PLANES; p++) begin
      if (!fill_plane[p] || plane_queue[p].size() >= fill_depth)
        continue;

      // Stream
      s = random_range(0, gen_streams - 1);
      for (int k = 0; k < gen_streams && (used[s] || (fill_mode == FILL_FINISH && stream_left[s] == 0)); k++)
        s = (s + 1) % gen_streams;
      if (used[s] || (fill_mode == FILL_FINISH && stream_left[s] == 0))
        continue;
      used[s] = 1'b1;

      // New packet on a free context
      if (stream_left[s] == 0) begin
        if (stream_ctx[s] >= 0)
          ctx_in_use[stream_ctx[s]] = 1'b0;
        ctx = random_range(gen_ctx_low, gen_ctx_high);
        for (int k = 0; k < CONTEXTS && ctx_in_use[ctx]; k++)
          ctx = (ctx == gen_ctx_high) ? gen_ctx_low : ctx + 1;
        if (ctx_in_use[ctx]) begin
          stream_ctx[s] = -1;
          continue;
        end
        ctx_in_use[ctx] = 1'b1;
        stream_ctx[s]   = ctx;
        stream_left[s]  = random_range(gen_min_len, gen_max_len);
        stream_first[s] = 1'b1;
      end

      c = make_cell(p, stream_ctx[s], stream_first[s], stream_left[s] == 1, 1'b1, 0);
      c.timestamp  = time_of(at_cycle);
      c.fixed      = 1'b1;

      // Stimulus self-check: the stamps of each context rise
      if (fill_stamped[c.ctx] && $signed(16'(c.timestamp - fill_last_ts[c.ctx])) <= 16'sd0)
        fail($sformatf("bench: context %0d cell %0d stamped %0d, not after the context's last stamp %0d",
                       c.ctx, c.id, c.timestamp, fill_last_ts[c.ctx]));
      fill_stamped[c.ctx] = 1'b1;
      fill_last_ts[c.ctx] = c.timestamp;
      c.not_before = at_cycle + random_range(0, fill_lead);
      plane_queue[p].push_back(c);
      ref_feed(c);
      stream_first[s] = 1'b0;
      stream_left[s]--;
    end
  endfunction

  // One filler process serves every test of a run, as one pacer does.
  task automatic fill_planes();
    forever begin
      @(posedge clk);
      fill_step(cycle);
    end
  endtask

  task automatic start_fill(int ctx_low, int contexts, int lead);
    gen_ctx_low  = ctx_low;
    gen_ctx_high = ctx_low + contexts - 1;
    gen_streams  = contexts;
    gen_min_len  = 1;
    gen_max_len  = 4;
    fill_depth   = 8;
    fill_lead    = lead;
    fill_mode    = FILL_ON;
    foreach (fill_stamped[x])
      fill_stamped[x] = 1'b0;
    if (!fill_started) begin
      fill_started = 1'b1;
      fork
        fill_planes();
      join_none
    end
  endtask

  task automatic stop_fill();
    fill_mode = FILL_FINISH;
    while (fill_mode != FILL_OFF)
      @(posedge clk);
  endtask

  // Reads STATUS until the given cycle, and fails at the first read that
  // shows the walk-lag stall
  task automatic watch_status(int end_cycle, string stage);
    logic [31:0] value;
    int          start = cycle;
    while (cycle < end_cycle) begin
      read_register(REG_STATUS, value);
      if (value[0]) begin
        fail($sformatf("%s: STATUS reads %0d, %0d cycles into a watch of %0d", stage, value, cycle - start,
                       end_cycle - start));
        wait_cycles(end_cycle - cycle);
        return;
      end
    end
  endtask

  // A single-cell packet stamped at its first beat. Gives the cycles from
  // its last beat to the return of its credit, which comes when it is
  // merged, and to its beat at pkt_data, or -1 when either takes longer
  // than SINGLE_WAIT.
  task automatic single_cell(int plane, int ctx, output int merge_cycles, output int out_cycles);
    int  limit = SINGLE_WAIT;
    Cell c;
    int  start;

    merge_cycles = -1;
    out_cycles   = -1;
    if (credit_balance[plane] != PLANE_CREDITS)
      fail($sformatf("bench: plane %0d holds %0d credits before a single cell", plane, credit_balance[plane]));
    c     = queue_cell(plane, ctx, 1'b1, 1'b1, 1'b1, 0, cycle + 1);
    start = cycle;
    while (!c.sent && cycle - start < limit)
      @(posedge clk);
    while (c.sent && credit_balance[plane] != PLANE_CREDITS && cycle - c.last_cycle < limit)
      @(posedge clk);
    if (!c.sent || credit_balance[plane] != PLANE_CREDITS)
      return;
    merge_cycles = cycle - c.last_cycle;
    while (!c.out && cycle - c.last_cycle < limit)
      @(posedge clk);
    if (c.out)
      out_cycles = c.out_cycle - c.last_cycle;
  endtask

  function automatic void judge_single(string stage, int merge_cycles, int out_cycles, int out_limit);
    if (merge_cycles < 0)
      fail($sformatf("%s: no credit within %0d cycles of the cell's last beat", stage, SINGLE_WAIT));
    else if (merge_cycles > MERGE_LIMIT)
      fail($sformatf("%s: credit %0d cycles after the cell's last beat, at most %0d", stage, merge_cycles,
                     MERGE_LIMIT));
    else if (out_cycles < 0)
      fail($sformatf("%s: cell not sent within %0d cycles of its last beat", stage, SINGLE_WAIT));
    else if (out_cycles > out_limit)
      fail($sformatf("%s: cell sent %0d cycles after its last beat, at most %0d", stage, out_cycles, out_limit));
  endfunction

  // --------------------------------------------------------------------------
  // idle_time: no cell for 34,000 cycles
  // --------------------------------------------------------------------------

  // An idle slice must never stall its merge, however long it stays idle.
  // Three single-cell packets are sent 34,000 cycles apart, so that the
  // second comes more than 2^15 cycles and the third more than 2^16 cycles
  // after the first. Each must be merged at once and sent within MARGIN and
  // the idle latency of the Interface datasheet, section 13.
  task automatic run_idle_time();
    int margin      = 30;
    int gap         = 34000;
    int worst_merge = 0;
    int worst_out   = 0;
    int merge_cycles;
    int out_cycles;

    watchdog_cycles = 100000;
    write_register(REG_MARGIN, 32'(margin));
    wait_cycles(200);
    for (int k = 0; k < 3; k++) begin
      if (k > 0)
        watch_status(cycle + gap, $sformatf("idle_time, gap %0d", k));
      single_cell(k, 8'h10 + k, merge_cycles, out_cycles);
      $display("idle_time: cell %0d on plane %0d, credit %0d and beat out %0d cycles after its last beat",
               k, k, merge_cycles, out_cycles);
      judge_single($sformatf("idle_time, cell %0d", k), merge_cycles, out_cycles, 48 + margin);
      if (merge_cycles < 0 || out_cycles < 0) begin
        worst_merge = -1;
        worst_out   = -1;
        break;
      end
      worst_merge = (merge_cycles > worst_merge) ? merge_cycles : worst_merge;
      worst_out   = (out_cycles > worst_out) ? out_cycles : worst_out;
    end
    $display("FIGURE idle_merge_cycles %0d", worst_merge);
    $display("FIGURE idle_out_cycles %0d", worst_out);
    if (worst_out < 0)
      return;
    quiet(10);
    check_counters("idle_time");
  endtask

  // --------------------------------------------------------------------------
  // hold_total: holds that stop R for more than 2^15 cycles in all
  // --------------------------------------------------------------------------

  // Three output holds of 11,500 cycles, 3,000 cycles apart with traffic
  // running, so the calendar never empties and R lags time_now by more
  // than 2^15 cycles when it finally drains. Once drained, the merge must
  // not stall, and a new cell must be merged at once.
  task automatic run_hold_total();
    logic [31:0] value;
    logic [31:0] stall_count;
    int          stalls;
    int          merge_cycles;
    int          out_cycles;

    watchdog_cycles = 100000;
    write_register(REG_MARGIN, 32'd60);
    start_fill(8'h00, 48, 0);
    wait_cycles(2000);
    for (int h = 0; h < 3; h++) begin
      hold_output(11500, stalls);
      if (stalls == 0)
        fail($sformatf("bench: the merge never stalled in hold %0d", h));
      wait_cycles(3000);
      read_register(REG_OCCUPANCY, value);
      if (value == 0)
        fail($sformatf("bench: the buffer emptied after hold %0d", h));
    end
    stop_fill();
    wait_drained();
    expect_register(REG_OCCUPANCY, 32'd0, "OCCUPANCY once drained");

    read_register(counter_address(EV_LAG_STALL), stall_count);
    watch_status(cycle + 1500, "hold_total, drained");
    expect_register(counter_address(EV_LAG_STALL), stall_count, "LAG_STALL once drained");
    single_cell(0, 8'h80, merge_cycles, out_cycles);
    $display("hold_total: credit %0d and beat out %0d cycles after the last beat", merge_cycles, out_cycles);
    $display("FIGURE drained_merge_cycles %0d", merge_cycles);
    judge_single("hold_total, drained", merge_cycles, out_cycles, 48 + T_CLAMP);
    if (out_cycles < 0)
      return;
    quiet(10);
    expect_count[EV_LAG_STALL] = int'(stall_count);
    check_counters("hold_total");
  endtask

  // --------------------------------------------------------------------------
  // stale_stamp: cells merged 2^15 cycles after their stamps
  // --------------------------------------------------------------------------

  // The output is held from cycle 3,500 for 34,000 cycles. Once the merge
  // stalls, 32 single-cell packets are stamped and wait at the planes
  // through the hold, so they reach the merge more than 2^15 cycles after
  // their stamps. They may be late or counted ahead, and they use contexts
  // of their own, so their order is free. None may be filed more than
  // S - 16 after the walk, which the calendar's aliasing assertion checks,
  // and every one must leave.
  task automatic run_stale_stamp();
    int hold_start;
    int hold_end;
    int late;
    int ahead;
    int clamped;

    watchdog_cycles = 100000;
    hold_start      = watchdog_base + 3500;
    write_register(REG_MARGIN, 32'd60);
    start_fill(8'h00, 32, 0);
    wait_cycles(hold_start - cycle);
    ready_mode = READY_LOW;
    hold_end   = cycle + 34000;
    stop_fill();
    wait_lag_stall(3000, "STATUS never showed the walk-lag stall with the output held");
    if (!senders_idle() || !credits_home())
      fail("bench: the traffic was not all merged when the merge stalled");

    // Waiting cells
    for (int k = 0; k < 8 * PLANES; k++)
      void'(queue_stamped(k % PLANES, 8'h20 + k, 1'b1, 1'b1, time_of(cycle), cycle + 1));
    wait_cycles(hold_end - cycle);
    ready_mode = READY_HIGH;
    wait_drained();

    read_counters();
    late    = counter_value[EV_LATE] - expect_count[EV_LATE];
    ahead   = counter_value[EV_AHEAD] - expect_count[EV_AHEAD];
    clamped = counter_value[EV_CLAMP] - expect_count[EV_CLAMP];
    $display("stale_stamp: %0d late, %0d ahead and %0d clamped of the %0d cells that waited", late, ahead, clamped,
             8 * PLANES);
    $display("FIGURE stale_late_cells %0d", late);
    if (late < 0 || late > 8 * PLANES || ahead < 0 || ahead > 8 * PLANES || clamped < 0 || clamped > 8 * PLANES)
      fail($sformatf("stale_stamp: LATE %0d, AHEAD %0d and CLAMP %0d, each at most the %0d cells that waited",
                     late, ahead, clamped, 8 * PLANES));
    expect_count[EV_LATE]      = counter_value[EV_LATE];
    expect_count[EV_AHEAD]     = counter_value[EV_AHEAD];
    expect_count[EV_CLAMP]     = counter_value[EV_CLAMP];
    expect_count[EV_LAG_STALL] = counter_value[EV_LAG_STALL];
    check_counters("stale_stamp");
  endtask

  // --------------------------------------------------------------------------
  // offset_walk: the offset switch with T at its clamp
  // --------------------------------------------------------------------------

  // Cells among the given ones that have not yet left
  function automatic int cells_left(int ids [$]);
    int total = 0;
    foreach (ids[k])
      if (!cells[ids[k]].out)
        total++;
    return total;
  endfunction

  // T stands at its clamp. O1 holds the output for 5,849 cycles after 2,000
  // cycles of full load. In O2 the packets are finished before each hold,
  // and after it plane 3 stamps nothing until 95 to 125 cells of the backlog
  // are left to send, most of them already released and waiting in
  // reassembly. The heads of planes 0 to 2 have then waited longer than T,
  // so the new offset files the earliest of them just after the newest cell
  // or at the walk time, while the walk runs on toward R - T + 1 (T at its
  // clamp, where the walk's edge lies). The count
  // differs from hold to hold, so the switch meets the end of the calendar's
  // backlog at several distances. The first head must be filed at or after
  // the walk time, and no cell may be late.
  task automatic run_offset_walk();
    logic [31:0] value;
    int          lead_cells [4] = '{95, 105, 115, 125};
    int          backlog [$];
    int          stalls;
    int          start;

    watchdog_cycles = 100000;
    write_register(REG_MARGIN, 32'd500);

    // O1
    start_fill(8'h40, 48, 8);
    wait_cycles(2000);
    hold_output(5849, stalls);
    if (stalls == 0)
      fail("bench: the merge never stalled in the hold of O1");
    wait_cycles(3000);

    // O2
    foreach (lead_cells[round]) begin
      stop_fill();
      hold_output(5849, stalls);
      if (stalls == 0)
        fail($sformatf("bench: the merge never stalled in hold %0d of O2", round));
      backlog.delete();
      foreach (cells[id])
        if (!cells[id].out && !cells[id].lost)
          backlog.push_back(id);
      fill_plane[3] = 1'b0;
      fill_mode     = FILL_ON;
      start         = cycle;
      while (cells_left(backlog) > lead_cells[round] && cycle - start < 4000)
        @(posedge clk);
      fill_plane[3] = 1'b1;
      wait_cycles(1500);
    end
    stop_fill();
    wait_drained();

    read_register(counter_address(EV_LATE), value);
    $display("FIGURE offset_late_cells %0d", value);
    read_register(counter_address(EV_LAG_STALL), value);
    expect_count[EV_LAG_STALL] = int'(value);
    expect_count[EV_CLAMP]     = expect_count[EV_CELLS_IN];
    check_counters("offset_walk");
  endtask

  // --------------------------------------------------------------------------
  // offset_guard: an offset switch onto an idle walk
  // --------------------------------------------------------------------------

  // Four rounds. In each, 48 one-cell packets merge with the output held
  // until the merge stalls for walk lag and R stands still. 300 cycles
  // later four one-cell packets are stamped one cycle apart, the earliest
  // on plane r in round r and the later ones on the planes after it, and
  // they wait at the planes for 1,200 cycles more. Once the output runs,
  // the backlog leaves within a few cycles and no head fits. The offset
  // switch then files the earliest head at the walk time of an empty
  // calendar, while R has moved on through the switch and the walk could
  // move over that time at once. The hub takes the planes in turn and in
  // most rounds merges a later head first. The walk must wait for the
  // earliest, and no cell may be late.
  task automatic run_offset_guard();
    logic [31:0] value;
    logic [15:0] stamp;
    int          cells_before;
    int          late_before;
    int          late;
    int          late_total = 0;

    cells_before = expect_count[EV_CELLS_IN];
    for (int round = 0; round < PLANES; round++) begin

      // Backlog
      ready_mode = READY_LOW;
      for (int x = 0; x < 48; x++)
        add_packet(8'h30 + x, 1);
      flush(cycle + 10);
      wait_lag_stall(3000, $sformatf("offset_guard round %0d: the merge never stalled with the output held", round));
      if (!senders_idle() || !credits_home())
        fail($sformatf("bench: round %0d, the backlog was not all merged when the merge stalled", round));
      wait_cycles(300);

      // Waiting heads
      stamp = time_of(cycle - PLANES);
      for (int k = 0; k < PLANES; k++)
        void'(queue_stamped((round + k) % PLANES, 8'hB0 + k, 1'b1, 1'b1, stamp + 16'(k), cycle + 1));
      wait_cycles(1200);

      // Release
      read_register(counter_address(EV_LATE), value);
      late_before = int'(value);
      ready_mode  = READY_HIGH;
      wait_drained();
      read_register(counter_address(EV_LATE), value);
      late        = int'(value) - late_before;
      late_total += late;
      $display("offset_guard: round %0d, earliest head on plane %0d, %0d cells late", round, round, late);
      if (late != 0)
        fail($sformatf("offset_guard round %0d: %0d cells late after the offset switch", round, late));
      wait_cycles(100);
    end
    $display("FIGURE guard_late_cells %0d", late_total);

    read_register(counter_address(EV_LAG_STALL), value);
    expect_count[EV_LAG_STALL] = int'(value);
    check_clamp_since("offset_guard", cells_before, "in this test");
    check_counters("offset_guard");
  endtask

  // --------------------------------------------------------------------------
  // window_edge: heads just past the merge window when a stall ends
  // --------------------------------------------------------------------------

  // Four rounds at the default MARGIN. In each, the output is held while 48
  // one-cell packets stamped X, 24 stamped Y = X + 32 and the first cells of
  // four two-cell packets stamped Y + 40 merge. The walk stops in bucket X
  // for want of room in the packet FIFO, and the merge stalls for walk lag.
  // While R stands still, the last cells of the four packets are stamped
  // Y + S to Y + S + 15 and wait at the planes. Once the output runs, the
  // walk enters Y and the stall ends with those heads 16 to 31 past the
  // window edge Y + S - 16, so only the window holds them back. Y falls on
  // 8, 24, 40 and 56 modulo 64 in the four rounds, so the edge takes all
  // four values of its bits 5 and 4. Every packet must leave whole and in
  // order, and no cell may be late or discarded.
  task automatic run_window_edge();
    localparam int SPACING = 32;
    logic [31:0] value;
    logic [15:0] stamp_x;
    logic [15:0] stamp_y;
    int          cells_before;
    int          discard_before;
    int          late_before;
    int          discarded;
    int          late;
    int          discarded_total = 0;

    cells_before = expect_count[EV_CELLS_IN];
    for (int round = 0; round < PLANES; round++) begin

      // Backlog
      ready_mode = READY_LOW;
      while (6'(time_of(cycle)) != 6'(8 + 16 * round - SPACING))
        @(posedge clk);
      stamp_x = time_of(cycle);
      stamp_y = stamp_x + 16'(SPACING);
      for (int x = 0; x < 48; x++)
        void'(queue_stamped(x % PLANES, 8'h30 + x, 1'b1, 1'b1, stamp_x, cycle + 1));
      wait_cycles(SPACING);
      for (int x = 0; x < 24; x++)
        void'(queue_stamped(x % PLANES, 8'h60 + x, 1'b1, 1'b1, stamp_y, cycle + 1));
      wait_cycles(40);
      for (int k = 0; k < PLANES; k++)
        void'(queue_stamped(k, 8'hA0 + 4 * round + k, 1'b1, 1'b0, stamp_y + 16'd40, cycle + 1));
      wait_lag_stall(3000, $sformatf("window_edge round %0d: the merge never stalled with the output held", round));
      if (!senders_idle() || !credits_home())
        fail($sformatf("bench: round %0d, the backlog was not all merged when the merge stalled", round));

      // Waiting heads
      while (int'($signed(16'(time_of(cycle) - stamp_y))) < CAL_BUCKETS + 16)
        @(posedge clk);
      for (int k = 0; k < PLANES; k++)
        void'(queue_stamped(k, 8'hA0 + 4 * round + k, 1'b0, 1'b1, stamp_y + 16'(CAL_BUCKETS + 5 * k), cycle + 1));
      wait_cycles(40);

      // Release
      read_counters();
      discard_before = counter_value[EV_DISCARD];
      late_before    = counter_value[EV_LATE];
      ready_mode     = READY_HIGH;
      wait_drained(5000);
      read_counters();
      discarded        = counter_value[EV_DISCARD] - discard_before;
      late             = counter_value[EV_LATE] - late_before;
      discarded_total += discarded;
      $display("window_edge: round %0d, Y %0d, %0d cells discarded, %0d late", round, stamp_y, discarded, late);
      if (discarded != 0 || late != 0)
        fail($sformatf("window_edge round %0d: %0d cells discarded and %0d late after the stall", round,
                       discarded, late));
      wait_cycles(100);
    end
    $display("FIGURE window_discarded_cells %0d", discarded_total);

    read_register(counter_address(EV_LAG_STALL), value);
    expect_count[EV_LAG_STALL] = int'(value);
    check_clamp_since("window_edge", cells_before, "in this test");
    check_counters("window_edge");
  endtask

  // ==========================================================================
  // Review cases
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Rounds of the late-cell cases
  // --------------------------------------------------------------------------

  int round_late      = 0;
  int round_discard   = 0;
  int round_occupancy = 0;
  int round_errors    = 0;

  function automatic int cells_waiting(Cell group [$]);
    int total = 0;
    foreach (group[k])
      if (!group[k].out)
        total++;
    return total;
  endfunction

  task automatic round_open();
    logic [31:0] value;
    read_register(counter_address(EV_LATE), value);
    round_late = int'(value);
    read_register(counter_address(EV_DISCARD), value);
    round_discard = int'(value);
    read_register(REG_OCCUPANCY, value);
    round_occupancy = int'(value);
    round_errors = error_beats;
  endtask

  // Waits for the cells of a round, then checks that the packet left whole
  // and in cell order, that LATE rose by late_cells, and that no cell was
  // discarded, marked with pkt_err or left open in the buffer. Counters and
  // OCCUPANCY are compared with their values at round_open, so that a
  // packet lost in one round does not fail the rounds after it.
  task automatic round_close(string stage, int start, int deadline, int late_cells, Cell packet [$], Cell others [$],
                             output bit whole);
    logic [31:0] value;
    int          late;
    int          discarded;
    int          held;
    int          marked;
    string       times = "";

    while ((cells_waiting(packet) > 0 || cells_waiting(others) > 0) && cycle < deadline)
      @(posedge clk);

    // Order at the output
    whole = 1'b1;
    foreach (packet[k]) begin
      times = {times, $sformatf(" %0d", packet[k].out ? packet[k].out_cycle - start : -1)};
      if (!packet[k].out || (k > 0 && packet[k].out_cycle <= packet[k - 1].out_cycle))
        whole = 1'b0;
    end

    // Counters of the round
    read_register(counter_address(EV_LATE), value);
    late = int'(value) - round_late;
    read_register(counter_address(EV_DISCARD), value);
    discarded = int'(value) - round_discard;
    read_register(REG_OCCUPANCY, value);
    held   = int'(value) - round_occupancy;
    marked = error_beats - round_errors;
    expect_count[EV_LATE] += late_cells;
    $display("%s: cells out at%s cycles after t, LATE +%0d, DISCARD +%0d, OCCUPANCY +%0d, pkt_err beats %0d",
             stage, times, late, discarded, held, marked);

    if (!whole)
      fail($sformatf("%s: packet not sent whole and in order, cells out at%s cycles after t (-1: never)", stage, times));
    if (late != late_cells)
      fail($sformatf("%s: LATE rose by %0d, expected %0d", stage, late, late_cells));
    if (discarded != 0)
      fail($sformatf("%s: DISCARD rose by %0d", stage, discarded));
    if (held != 0)
      fail($sformatf("%s: OCCUPANCY rose by %0d, so a packet stays open", stage, held));
    if (marked != 0)
      fail($sformatf("%s: %0d beats with pkt_err", stage, marked));
    if (cells_waiting(others) > 0)
      fail($sformatf("%s: %0d cells of other packets not sent", stage, cells_waiting(others)));
    whole = whole && discarded == 0 && held == 0 && marked == 0;
  endtask

  // --------------------------------------------------------------------------
  // raise_walk: a cell that raises T joins the bucket under the walk
  // --------------------------------------------------------------------------

  // MARGIN 30 and WINDOW 64 after 400 idle cycles, so T is 30. In each
  // round 32 one-cell packets with a common stamp start at once, eight
  // back to back on each plane, so their delays reach about 40, T about
  // 70, and the walk holds their bucket for about 32 cycles once it is
  // due. The last cell B of a two-cell packet is stamped t and starts 62
  // to 92 cycles after t, with a delay above both window maxima. Its first
  // cell A starts five cycles later, stamped t - 1 with a delay 6 larger,
  // which meets the order condition of the threshold (Resilient Cell
  // Resequencing in Terabit Routers, section 3). In the first six rounds
  // the 32 cells are stamped t. B then joins the bucket under the walk and
  // holds the rest of it for the T that it raises, and A is merged after
  // the walk has entered bucket t, so A is late. In the last six rounds
  // they are stamped t - 20, B files into an empty bucket and no cell is
  // late. In every round A must leave before B, with the packet whole.
  task automatic run_raise_walk();
    int  lead [6] = '{62, 68, 74, 80, 86, 92};
    int  start;
    int  ctx;
    int  shift;
    int  filler_first;
    int  filler_last;
    int  lost [2] = '{0, 0};
    bit  whole;
    Cell filler [$];
    Cell packet [$];

    write_register(REG_MARGIN, 32'd30);
    write_register(REG_WINDOW, 32'd64);

    for (int k = 0; k < 2 * $size(lead); k++) begin
      wait_cycles(400);
      expect_register(REG_THRESHOLD, 32'd30, "THRESHOLD after 400 idle cycles");
      round_open();
      start = cycle + 10;
      ctx   = 8'h30 + k;
      shift = (k < $size(lead)) ? 0 : 20;

      // One bucket of 32 cells
      filler.delete();
      for (int x = 0; x < 32; x++)
        filler.push_back(queue_stamped(x % PLANES, 8'h70 + x, 1'b1, 1'b1, time_of(start) - 16'(shift), start));

      // The pair, A queued first so that the reference order holds
      packet.delete();
      packet.push_back(queue_stamped(1, ctx, 1'b1, 1'b0, time_of(start) - 16'd1, start + lead[k % $size(lead)] + 5));
      packet.push_back(queue_stamped(0, ctx, 1'b0, 1'b1, time_of(start), start + lead[k % $size(lead)]));

      round_close($sformatf("raise_walk round %0d", k), start, start + 1000, (shift == 0) ? 1 : 0, packet, filler,
                  whole);
      if (!whole)
        lost[shift != 0]++;
      filler_first = 1 << 30;
      filler_last  = 0;
      foreach (filler[x]) begin
        if (filler[x].out && filler[x].out_cycle < filler_first)
          filler_first = filler[x].out_cycle;
        if (filler[x].out && filler[x].out_cycle > filler_last)
          filler_last = filler[x].out_cycle;
      end
      $display("raise_walk: round %0d, 32 cells stamped t - %0d out %0d to %0d cycles after t, B's last beat at %0d",
               k, shift, filler_first - start, filler_last - start, packet[1].last_cycle - start);
    end
    wait_cycles(400);
    read_counters();
    $display("raise_walk: %0d of %0d packets lost with B in the bucket under the walk, %0d of %0d with B in an empty bucket",
             lost[0], $size(lead), lost[1], $size(lead));
    $display("FIGURE raise_walk_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE raise_walk_packets_lost %0d", lost[0] + lost[1]);
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters("raise_walk");
  endtask

  // --------------------------------------------------------------------------
  // late_pair and late_both: late cells at a bucket already released
  // --------------------------------------------------------------------------

  // MARGIN 30 and WINDOW 64 after 400 idle cycles, so T is 30. A single-cell
  // packet C stamped t leaves about 53 cycles later on its own, and the
  // walk time stays at t, because the walk moves over empty buckets only
  // up to R less the clamp of T. The last cell B of a two-cell packet
  // starts 60 to 160 cycles after t, in steps of 10, with a delay above
  // both window maxima. Its first cell A starts five cycles later, stamped
  // one earlier with a delay 6 larger, which meets the order condition of
  // the threshold. In late_pair B is stamped t, so it files at the walk
  // time into the emptied bucket and waits for the T that it raises, and A
  // alone is late. In late_both B is stamped t - 1 and A t - 2, so both are
  // late. In every round A must leave before B, with the packet whole.
  task automatic run_late_pair(bit both_late);
    localparam int ROUNDS = 11;
    string name = both_late ? "late_both" : "late_pair";
    int    start;
    int    lead;
    int    ctx;
    int    lost = 0;
    bit    whole;
    Cell   single;
    Cell   others [$];
    Cell   packet [$];

    write_register(REG_MARGIN, 32'd30);
    write_register(REG_WINDOW, 32'd64);

    for (int k = 0; k < ROUNDS; k++) begin
      wait_cycles(400);
      expect_register(REG_THRESHOLD, 32'd30, "THRESHOLD after 400 idle cycles");
      round_open();
      start = cycle + 10;
      lead  = 60 + 10 * k;
      ctx   = 8'h40 + k;

      // Bucket t, released before B starts
      single = queue_stamped(2, 8'h60 + k, 1'b1, 1'b1, time_of(start), start);
      others.delete();
      others.push_back(single);

      // The pair, A queued first
      packet.delete();
      packet.push_back(queue_stamped(1, ctx, 1'b1, 1'b0, time_of(start) - 16'd1 - 16'(both_late), start + lead + 5));
      packet.push_back(queue_stamped(0, ctx, 1'b0, 1'b1, time_of(start) - 16'(both_late), start + lead));

      round_close($sformatf("%s round %0d, B stamped t - %0d starts %0d cycles after t", name, k, both_late, lead),
                  start, start + lead + 500, both_late ? 2 : 1, packet, others, whole);
      if (!single.out || single.out_cycle >= start + lead)
        fail($sformatf("bench: %s round %0d, C had not left when B started", name, k));
      if (!whole)
        lost++;
    end
    wait_cycles(400);
    read_counters();
    $display("%s: %0d of %0d packets lost", name, lost, ROUNDS);
    $display("FIGURE %s_late_cells %0d", name, counter_value[EV_LATE]);
    $display("FIGURE %s_packets_lost %0d", name, lost);
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters(name);
  endtask

  // --------------------------------------------------------------------------
  // late_run: a late packet sent in timestamp order on one plane
  // --------------------------------------------------------------------------

  // MARGIN 30 and WINDOW 64 after 400 idle cycles, so T is 30. The four
  // cells of one packet start back to back on plane 0, stamped t - 13,
  // t - 9, t - 5 and t - 1, so their delays are equal and only the first
  // raises T. In rounds 0 to 2 a single-cell packet stamped t has left
  // before them, as in late_pair, and they start 60, 110 and 160 cycles
  // after t. In rounds 3 to 5 the 32 one-cell packets of raise_walk are
  // stamped t, and the four start 70, 76 and 82 cycles after t, while the
  // walk holds bucket t. All four cells are late, and they must leave in
  // their order with the packet whole.
  task automatic run_late_run();
    int  lead [6] = '{60, 110, 160, 70, 76, 82};
    int  start;
    int  ctx;
    int  lost = 0;
    bit  whole;
    Cell single;
    Cell others [$];
    Cell packet [$];

    write_register(REG_MARGIN, 32'd30);
    write_register(REG_WINDOW, 32'd64);

    foreach (lead[k]) begin
      wait_cycles(400);
      expect_register(REG_THRESHOLD, 32'd30, "THRESHOLD after 400 idle cycles");
      round_open();
      start = cycle + 10;
      ctx   = 8'h40 + k;

      // Bucket t
      others.delete();
      if (k < 3) begin
        single = queue_stamped(2, 8'h60 + k, 1'b1, 1'b1, time_of(start), start);
        others.push_back(single);
      end else begin
        for (int x = 0; x < 32; x++)
          others.push_back(queue_stamped(x % PLANES, 8'h70 + x, 1'b1, 1'b1, time_of(start), start));
      end

      // The packet, back to back on plane 0
      packet.delete();
      for (int j = 0; j < 4; j++)
        packet.push_back(queue_stamped(0, ctx, j == 0, j == 3, time_of(start) - 16'd13 + 16'(4 * j), start + lead[k]));

      round_close($sformatf("late_run round %0d, first cell %0d cycles after t", k, lead[k]), start,
                  start + lead[k] + 500, 4, packet, others, whole);
      if (k < 3 && (!single.out || single.out_cycle >= start + lead[k]))
        fail($sformatf("bench: late_run round %0d, C had not left when the packet started", k));
      if (!whole)
        lost++;
    end
    wait_cycles(400);
    read_counters();
    $display("late_run: %0d of %0d packets lost", lost, $size(lead));
    $display("FIGURE late_run_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE late_run_packets_lost %0d", lost);
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters("late_run");
  endtask

  // --------------------------------------------------------------------------
  // late_order: late cells of one context out of their filing order
  // --------------------------------------------------------------------------

  // The bucket of raise_walk: 32 one-cell packets stamped t, eight back to
  // back on each plane, so the walk holds bucket t from about 70 cycles
  // after t. The first late cell starts 64 to 82 cycles after t, while the
  // walk releases that bucket, and raises T, so the rest of the bucket and
  // the late cells wait for it. The later cells start five cycles apart on
  // planes of their own, each with a delay above the one before it, and
  // every pair meets the order condition of the threshold.
  //   rounds 0 to 3:  B stamped t - 1, then A stamped t - 2
  //   rounds 4 to 7:  X2 stamped t - 2, X3 t - 1, then X1 t - 3
  //   rounds 8 to 11: X3 stamped t - 1, X2 t - 2, then X1 t - 3
  // Every cell is late and goes ahead of the cells of bucket t that have not
  // left. In every round the packet must leave whole and in order, and some
  // of the 32 cells must leave after it.
  task automatic run_late_order();
    int  lead [4] = '{64, 70, 76, 82};
    int  stamp [3];
    int  arrival [3];
    int  start;
    int  ctx;
    int  size;
    int  lost = 0;
    int  behind;
    int  fewest_behind = 32;
    bit  whole;
    Cell filler [$];
    Cell packet [$];

    write_register(REG_MARGIN, 32'd30);
    write_register(REG_WINDOW, 32'd64);

    for (int k = 0; k < 3 * $size(lead); k++) begin
      wait_cycles(400);
      expect_register(REG_THRESHOLD, 32'd30, "THRESHOLD after 400 idle cycles");
      round_open();
      start = cycle + 10;
      ctx   = 8'h50 + k;

      // Bucket t
      filler.delete();
      for (int x = 0; x < 32; x++)
        filler.push_back(queue_stamped(x % PLANES, 8'h70 + x, 1'b1, 1'b1, time_of(start), start));

      // Stamps and start order, cells queued in packet order
      if (k < 4) begin
        size    = 2;
        stamp   = '{2, 1, 0};
        arrival = '{5, 0, 0};
      end else if (k < 8) begin
        size    = 3;
        stamp   = '{3, 2, 1};
        arrival = '{10, 0, 5};
      end else begin
        size    = 3;
        stamp   = '{3, 2, 1};
        arrival = '{10, 5, 0};
      end
      packet.delete();
      for (int j = 0; j < size; j++)
        packet.push_back(queue_stamped(j, ctx, j == 0, j == size - 1, time_of(start) - 16'(stamp[j]),
                                       start + lead[k % $size(lead)] + arrival[j]));

      round_close($sformatf("late_order round %0d, first cell %0d cycles after t", k, lead[k % $size(lead)]),
                  start, start + 1000, size, packet, filler, whole);
      if (!whole)
        lost++;

      // The case must have been reached
      for (int j = 0; j < size; j++)
        for (int i = 0; i < size; i++)
          if (arrival[i] < arrival[j] && packet[i].last_cycle >= packet[j].last_cycle)
            fail($sformatf("bench: late_order round %0d, cell %0d arrived after cell %0d", k, i, j));
      behind = 0;
      foreach (filler[x])
        if (filler[x].out && packet[size - 1].out && filler[x].out_cycle > packet[size - 1].out_cycle)
          behind++;
      if (behind == 0)
        fail($sformatf("late_order round %0d: no cell of bucket t left after the late packet", k));
      if (behind < fewest_behind)
        fewest_behind = behind;
      $display("late_order: round %0d, %0d of the 32 cells stamped t left after the late packet", k, behind);
    end
    wait_cycles(400);
    read_counters();
    $display("late_order: %0d of %0d packets lost", lost, 3 * $size(lead));
    $display("FIGURE late_order_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE late_order_packets_lost %0d", lost);
    $display("FIGURE late_order_fewest_cells_behind %0d", fewest_behind);
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters("late_order");
  endtask

  // --------------------------------------------------------------------------
  // late_between: a late cell filed between the chain's head and latest time
  // --------------------------------------------------------------------------

  // MARGIN 30 and WINDOW 64 after 400 idle cycles. Packet P has cells P1,
  // P2 and P3 stamped t - 4, t - 2 and t - 1, and Q1 is a one-cell packet of
  // another context stamped t - 3. They start five cycles apart in the order
  // P1, P3, Q1, P2, each on a plane of its own, with delays rising from one
  // to the next, and P meets the order condition of the threshold. In rounds
  // 0 and 1 the walk holds the 32 cells of raise_walk stamped t, and P1
  // starts 64 and 76 cycles after t. In rounds 2 and 3 a single-cell packet
  // stamped t has left, as in late_pair, and P1 starts 60 and 100 cycles
  // after t. All four cells are late, and P must leave whole and in order.
  // The late chain appends Q1 and P2 behind P3, because both are filed
  // after the chain's head, so the RTL sends P3 before P2 and this test
  // fails.
  task automatic run_late_between();
    int  lead [4] = '{64, 76, 60, 100};
    int  start;
    int  ctx;
    int  lost = 0;
    bit  whole;
    Cell others [$];
    Cell packet [$];
    Cell single;

    write_register(REG_MARGIN, 32'd30);
    write_register(REG_WINDOW, 32'd64);

    foreach (lead[k]) begin
      wait_cycles(400);
      expect_register(REG_THRESHOLD, 32'd30, "THRESHOLD after 400 idle cycles");
      round_open();
      start = cycle + 10;
      ctx   = 8'h58 + k;

      // Bucket t
      others.delete();
      if (k < 2) begin
        for (int x = 0; x < 32; x++)
          others.push_back(queue_stamped(x % PLANES, 8'h70 + x, 1'b1, 1'b1, time_of(start), start));
      end else begin
        single = queue_stamped(2, 8'h60 + k, 1'b1, 1'b1, time_of(start), start);
        others.push_back(single);
      end

      // P in packet order, then Q1
      packet.delete();
      packet.push_back(queue_stamped(0, ctx, 1'b1, 1'b0, time_of(start) - 16'd4, start + lead[k]));
      packet.push_back(queue_stamped(3, ctx, 1'b0, 1'b0, time_of(start) - 16'd2, start + lead[k] + 15));
      packet.push_back(queue_stamped(1, ctx, 1'b0, 1'b1, time_of(start) - 16'd1, start + lead[k] + 5));
      others.push_back(queue_stamped(2, 8'h5C + k, 1'b1, 1'b1, time_of(start) - 16'd3, start + lead[k] + 10));

      round_close($sformatf("late_between round %0d, P1 %0d cycles after t", k, lead[k]), start,
                  start + lead[k] + 500, 4, packet, others, whole);
      if (k >= 2 && (!single.out || single.out_cycle >= start + lead[k]))
        fail($sformatf("bench: late_between round %0d, C had not left when P1 started", k));
      if (!(packet[0].last_cycle < packet[2].last_cycle && packet[2].last_cycle < others[others.size() - 1].last_cycle
            && others[others.size() - 1].last_cycle < packet[1].last_cycle))
        fail($sformatf("bench: late_between round %0d, cells did not arrive as P1, P3, Q1, P2", k));
      if (!whole)
        lost++;
    end
    wait_cycles(400);
    read_counters();
    $display("late_between: %0d of %0d packets lost", lost, $size(lead));
    $display("FIGURE late_between_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE late_between_discarded_cells %0d", counter_value[EV_DISCARD]);
    $display("FIGURE late_between_packets_lost %0d", lost);
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters("late_between");
  endtask

  // --------------------------------------------------------------------------
  // late_insert: a late pair filed behind a waiting late cell
  // --------------------------------------------------------------------------

  // MARGIN 30 and WINDOW 64 after 400 idle cycles, so T is 30. A single-cell
  // packet C stamped t leaves about 53 cycles later, and the walk time stays
  // at t. In the first round, one cycle after C leaves, a single-cell packet
  // H of another context starts on plane 3, stamped t - 20. It is late, and
  // its delay is above both window maxima, so it waits at the read position
  // for the T that it raises. Six cycles after H the last cell B of a
  // two-cell packet starts on plane 0, stamped t - 1, and its first cell A
  // five cycles later on plane 1, stamped t - 2. Both are late and filed
  // after H, and A must go between H and B. The three starts move on by 20
  // cycles a round.
  //
  // No late cell can leave before the age of bucket t reaches MARGIN plus
  // H's delay, and H's delay is at least the cycle after its last beat less
  // its stamp. H also waits MARGIN plus 20 cycles longer than a lone cell
  // at MARGIN zero, whose beat is due within 48 cycles of its last beat,
  // and A and B are released in the two cycles after it.
  task automatic run_late_insert();
    localparam int ROUNDS = 6;
    localparam int MARGIN = 30;
    localparam int H_AGE  = 20;
    int  start;
    int  lead;
    int  earliest;
    int  latest;
    int  ctx;
    int  lost = 0;
    bit  whole;
    Cell single;
    Cell first_late;
    Cell others [$];
    Cell packet [$];

    write_register(REG_MARGIN, 32'(MARGIN));
    write_register(REG_WINDOW, 32'd64);

    for (int k = 0; k < ROUNDS; k++) begin
      wait_cycles(400);
      expect_register(REG_THRESHOLD, 32'(MARGIN), "THRESHOLD after 400 idle cycles");
      round_open();
      start = cycle + 10;
      lead  = 54 + 20 * k;
      ctx   = 8'h48 + k;

      // Bucket t, then H
      single     = queue_stamped(2, 8'h60 + k, 1'b1, 1'b1, time_of(start), start);
      first_late = queue_stamped(3, 8'h68 + k, 1'b1, 1'b1, time_of(start) - 16'(H_AGE), start + lead);
      others.delete();
      others.push_back(single);
      others.push_back(first_late);

      // The pair, A queued first
      packet.delete();
      packet.push_back(queue_stamped(1, ctx, 1'b1, 1'b0, time_of(start) - 16'd2, start + lead + 11));
      packet.push_back(queue_stamped(0, ctx, 1'b0, 1'b1, time_of(start) - 16'd1, start + lead + 6));

      round_close($sformatf("late_insert round %0d, H %0d cycles after t", k, lead), start, start + lead + 500, 3,
                  packet, others, whole);
      if (!whole)
        lost++;

      // The case must have been reached
      if (!single.out || single.out_cycle >= start + lead)
        fail($sformatf("bench: late_insert round %0d, C had not left when H started", k));
      if (first_late.first_cycle != start + lead || packet[1].first_cycle != start + lead + 6
          || packet[0].first_cycle != start + lead + 11)
        fail($sformatf("bench: late_insert round %0d, H, B and A did not start 0, 6 and 11 cycles after %0d", k, lead));

      // Bounds on the release
      earliest = first_late.last_cycle + 1 + MARGIN + H_AGE + 1;
      latest   = first_late.last_cycle + 48 + MARGIN + H_AGE;
      $display("late_insert round %0d: C out at %0d, H at %0d cycles after t, bounds %0d to %0d", k,
               single.out_cycle - start, first_late.out_cycle - start, earliest - start, latest - start);
      foreach (packet[j])
        if (packet[j].out && packet[j].out_cycle < earliest)
          fail($sformatf("late_insert round %0d: cell %0d of the pair out %0d cycles after t, before bucket t is due",
                         k, j, packet[j].out_cycle - start));
      if (first_late.out && first_late.out_cycle < earliest)
        fail($sformatf("late_insert round %0d: H out %0d cycles after t, before bucket t is due at %0d",
                       k, first_late.out_cycle - start, earliest - start));
      if (first_late.out && first_late.out_cycle > latest)
        fail($sformatf("late_insert round %0d: H out %0d cycles after t, later than %0d", k,
                       first_late.out_cycle - start, latest - start));
      if (packet[1].out && packet[1].out_cycle > latest + 3)
        fail($sformatf("late_insert round %0d: B out %0d cycles after t, later than %0d", k,
                       packet[1].out_cycle - start, latest + 3 - start));
    end
    wait_cycles(400);
    read_counters();
    $display("late_insert: %0d of %0d packets lost", lost, ROUNDS);
    $display("FIGURE late_insert_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE late_insert_discarded_cells %0d", counter_value[EV_DISCARD]);
    $display("FIGURE late_insert_packets_lost %0d", lost);
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters("late_insert");
  endtask

  // --------------------------------------------------------------------------
  // late_sort: many late cells waiting at once
  // --------------------------------------------------------------------------

  // WINDOW 200, so that a delay stays in T for the whole wait of a round. As
  // in late_insert, a single-cell packet C stamped t leaves first and the
  // walk time stays at t. H then raises T, and the late cells that follow
  // wait with it until the age of bucket t reaches the raised T. The first
  // wave brings H and nine cells of three packets and two single-cell
  // packets, stamped after H and started on drawn planes in a drawn order,
  // so that cells go into the queue ahead of, behind and between those that
  // wait. The cells of one packet start within nine cycles of each other,
  // well inside MARGIN, so every pair meets the order condition of the
  // threshold. The second wave starts once the first has been merged and
  // brings single-cell packets, a cell filed before H and two packets sent
  // in stamp order on one plane, so the merge stall never splits a packet
  // that arrives out of order.
  //
  // No late cell leaves before the age of bucket t reaches MARGIN plus its
  // own least delay, nor before it reaches MARGIN plus the least delay of
  // any late cell merged earlier. A cell whose credit has come back was
  // merged no later, and it holds a queue entry five cycles after its
  // merge decision at the latest. The cells credited before the
  // earliest release therefore wait together. They are at most 16, and
  // once 11 wait the merge stalls until that release, less two cycles for
  // the stall to reach the merge.

  localparam int SORT_MARGIN = 30;
  localparam int SORT_WINDOW = 200;
  localparam int SORT_H_BACK = 40;

  Cell sort_cells [$];
  int  sort_start;
  int  sort_most_waiting = 0;
  int  sort_stall_rounds = 0;
  int  sort_lost         = 0;

  function automatic Cell sort_cell(int plane, int ctx, bit sop, bit eop, int back, int at);
    Cell c = stamped_cell(plane, ctx, sop, eop, time_of(sort_start) - 16'(back), at);
    sort_cells.push_back(c);
    return c;
  endfunction

  // Cells are made in stamp order within a context, and each plane sends
  // its own in start order.
  function automatic void sort_queue();
    for (int p = 0; p < PLANES; p++) begin
      Cell line [$];
      foreach (sort_cells[j])
        if (sort_cells[j].plane == p) begin
          int place = line.size();
          while (place > 0 && line[place - 1].not_before > sort_cells[j].not_before)
            place--;
          line.insert(place, sort_cells[j]);
        end
      foreach (line[j])
        plane_queue[p].push_back(line[j]);
    end
  endfunction

  // Distinct stamps of one packet, the earliest first
  function automatic void draw_backs(int count, int low, int high, ref int backs [$]);
    backs.delete();
    while (backs.size() < count) begin
      int back  = random_range(low, high);
      int place = 0;
      bit seen  = 1'b0;
      foreach (backs[j])
        if (backs[j] == back)
          seen = 1'b1;
      if (seen)
        continue;
      while (place < backs.size() && backs[place] > back)
        place++;
      backs.insert(place, back);
    end
  endfunction

  function automatic int back_of(Cell c);
    return int'(16'(time_of(sort_start) - c.timestamp));
  endfunction

  function automatic int plane_free(int next_slot [PLANES]);
    int plane = 0;
    for (int p = 1; p < PLANES; p++)
      if (next_slot[p] < next_slot[plane])
        plane = p;
    return plane;
  endfunction

  // Contexts of the round whose cells did not all leave in stamp order
  function automatic int sort_broken(int k);
    bit  broken   [int];
    Cell previous [int];
    foreach (sort_cells[j]) begin
      Cell c = sort_cells[j];
      if (!c.out)
        broken[c.ctx] = 1'b1;
      if (previous.exists(c.ctx) && (!previous[c.ctx].out || (c.out && c.out_cycle <= previous[c.ctx].out_cycle)))
        broken[c.ctx] = 1'b1;
      previous[c.ctx] = c;
    end
    if (broken.num() > 0)
      fail($sformatf("late_sort round %0d: %0d packets not sent whole and in order", k, broken.num()));
    sort_lost += broken.num();
    return broken.num();
  endfunction

  // One round. H starts lead cycles after t, stamped h_back before it. The
  // second wave holds singles single-cell packets, and with packets also
  // the cell filed before H and the two in-order packets. A hold_end above
  // zero holds the output from 56 cycles after t until then.
  task automatic late_sort_round(int k, int margin, int lead, int h_back, int singles, bit packets, int hold_end,
                                 bit must_stall);
    int  slot_plane [$];
    int  slot_at    [$];
    int  sizes [5] = '{3, 2, 2, 1, 1};
    int  backs [$];
    int  next_slot [PLANES];
    int  base;
    int  first_wave;
    int  merged_last;
    int  arrived_first;
    int  due_low;
    int  due_next;
    int  waiting;
    int  credited;
    int  stall_before;
    int  clamp_before;
    int  stall;
    int  stall_low;
    int  stall_high;
    int  last_out;
    int  queued  [$];
    int  arrived [$];
    logic [31:0] value;
    bit  whole;
    Cell single;
    Cell late [$];
    Cell none [$];

    write_register(REG_MARGIN, 32'(margin));
    wait_cycles(500);
    expect_register(REG_THRESHOLD, 32'(margin), "THRESHOLD after 500 idle cycles");
    round_open();
    read_register(counter_address(EV_LAG_STALL), value);
    stall_before = int'(value);
    read_register(counter_address(EV_CLAMP), value);
    clamp_before = int'(value);
    sort_cells.delete();
    sort_start = cycle + 10;
    base       = 8'h80 + 16 * (k % 8);

    // Bucket t
    single = sort_cell(2, 8'h70 + k % 16, 1'b1, 1'b1, 0, sort_start);

    // First wave
    late.push_back(sort_cell(3, base, 1'b1, 1'b1, h_back, sort_start + lead));
    for (int j = 1; j < 3; j++) begin
      slot_plane.push_back(3);
      slot_at.push_back(sort_start + lead + 4 * j);
    end
    for (int p = 0; p < 3; p++)
      for (int j = 0; j < 3; j++) begin
        slot_plane.push_back(p);
        slot_at.push_back(sort_start + lead + 1 + 4 * j);
      end
    for (int j = slot_plane.size() - 1; j > 0; j--) begin
      int other = random_range(0, j);
      int plane = slot_plane[j];
      int at    = slot_at[j];
      slot_plane[j]     = slot_plane[other];
      slot_at[j]        = slot_at[other];
      slot_plane[other] = plane;
      slot_at[other]    = at;
    end
    foreach (sizes[x]) begin
      draw_backs(sizes[x], 2, h_back - 1, backs);
      for (int j = 0; j < sizes[x]; j++) begin
        late.push_back(sort_cell(slot_plane[0], base + 1 + x, j == 0, j == sizes[x] - 1, backs[j], slot_at[0]));
        void'(slot_plane.pop_front());
        void'(slot_at.pop_front());
      end
    end
    first_wave = late.size();

    // Second wave
    for (int p = 0; p < PLANES; p++)
      next_slot[p] = sort_start + lead + 24;
    if (packets) begin
      late.push_back(sort_cell(3, base + 6, 1'b1, 1'b1, h_back + 4, next_slot[3]));
      next_slot[3] += 4;
      for (int x = 0; x < 2; x++) begin
        draw_backs(3, 1, h_back - 1, backs);
        for (int j = 0; j < 3; j++) begin
          late.push_back(sort_cell(x, base + 7 + x, j == 0, j == 2, backs[j], next_slot[x]));
          next_slot[x] += 4;
        end
      end
    end
    for (int j = 0; j < singles; j++) begin
      int plane = plane_free(next_slot);
      late.push_back(sort_cell(plane, 8'h10 + j, 1'b1, 1'b1, random_range(1, h_back - 1), next_slot[plane]));
      next_slot[plane] += 4;
    end
    sort_queue();

    // Output hold
    if (hold_end > 0) begin
      while (cycle < sort_start + 56)
        @(posedge clk);
      ready_mode = READY_LOW;
      while (cycle < sort_start + hold_end)
        @(posedge clk);
      ready_mode = READY_HIGH;
    end

    round_close($sformatf("late_sort round %0d, H %0d cycles after t, %0d late cells", k, lead, late.size()),
                sort_start, sort_start + 1500, late.size(), none, sort_cells, whole);
    void'(sort_broken(k));

    // The case must have been reached
    merged_last   = 0;
    arrived_first = 1 << 30;
    foreach (late[j]) begin
      if (j >= first_wave && late[j].last_cycle < arrived_first)
        arrived_first = late[j].last_cycle;
      if (j < first_wave && (late[j].credit_cycle < 0 || late[j].credit_cycle > merged_last))
        merged_last = (late[j].credit_cycle < 0) ? 1 << 30 : late[j].credit_cycle;
    end
    if (!single.out || single.out_cycle >= sort_start + lead)
      fail($sformatf("bench: late_sort round %0d, C had not left when H started", k));
    if (merged_last >= arrived_first)
      fail($sformatf("bench: late_sort round %0d, the first wave was not merged before the second arrived", k));

    // Earliest release
    due_low = 1 << 30;
    foreach (late[j])
      if (late[j].last_cycle + 1 + margin + back_of(late[j]) < due_low)
        due_low = late[j].last_cycle + 1 + margin + back_of(late[j]);
    do begin
      due_next = due_low;
      foreach (late[j])
        if (late[j].credit_cycle >= 0 && late[j].credit_cycle < due_low
            && late[j].last_cycle + 1 + margin + back_of(late[j]) > due_next)
          due_next = late[j].last_cycle + 1 + margin + back_of(late[j]);
      if (due_next == due_low)
        break;
      due_low = due_next;
    end while (1);

    // Cells that waited together, and the stall
    last_out = 0;
    foreach (late[j]) begin
      if (late[j].out && late[j].out_cycle > last_out)
        last_out = late[j].out_cycle;
      if (late[j].credit_cycle >= 0)
        queued.push_back(late[j].credit_cycle + 5);
      arrived.push_back(late[j].last_cycle);
    end
    queued.sort();
    arrived.sort();
    waiting  = 0;
    credited = 0;
    foreach (queued[j]) begin
      if (queued[j] <= due_low)
        waiting++;
      if (queued[j] - 5 < due_low)
        credited++;
    end
    stall_low  = (waiting >= 11 && due_low - queued[10] > 2) ? due_low - queued[10] - 2 : 0;
    stall_high = (late.size() >= 11) ? last_out - arrived[10] : 0;
    read_register(counter_address(EV_LAG_STALL), value);
    stall = int'(value) - stall_before;
    expect_count[EV_LAG_STALL] += stall;
    if (waiting > sort_most_waiting)
      sort_most_waiting = waiting;
    if (stall > 0)
      sort_stall_rounds++;
    $display("late_sort round %0d: no release before %0d cycles after t, %0d late cells queued and %0d credited by then, LAG_STALL +%0d (%0d to %0d)",
             k, due_low - sort_start, waiting, credited, stall, stall_low, stall_high);
    if (must_stall && waiting < 11)
      fail($sformatf("bench: late_sort round %0d, only %0d late cells seen waiting together", k, waiting));
    if (credited > 16)
      fail($sformatf("late_sort round %0d: %0d late cells merged before the earliest release, more than 16", k, credited));
    if (stall < stall_low || stall > stall_high)
      fail($sformatf("late_sort round %0d: LAG_STALL rose by %0d, expected %0d to %0d", k, stall, stall_low, stall_high));
    read_register(counter_address(EV_CLAMP), value);
    if (int'(value) != clamp_before)
      fail($sformatf("late_sort round %0d: CLAMP rose by %0d", k, int'(value) - clamp_before));
  endtask

  // Late cells at the clamp of T. With MARGIN 300 every merged cell takes T
  // to its clamp and is counted in CLAMP, and no cell raises T. The walk
  // stays at least 303 behind R, so the bucket at w is due from the cycle
  // after a late cell has stopped it. Single-cell packets and two packets
  // sent in stamp order on one plane, stamped up to 40 cycles before t,
  // arrive on all planes in no stamp order across planes, so that a cell
  // often arrives while another leaves. A cell filed before the head takes
  // the release of its cycle, so the queue can still fill.
  task automatic late_sort_clamp(int k, int cells);
    int  next_slot [PLANES];
    int  backs [$];
    int  late_cells = 0;
    int  stall_before;
    int  clamp_before;
    int  stall;
    int  last_out   = 0;
    int  arrived [$];
    logic [31:0] value;
    bit  whole;
    Cell single;
    Cell none [$];

    write_register(REG_WINDOW, 32'd320);
    write_register(REG_MARGIN, 32'd300);
    wait_cycles(100);
    round_open();
    read_register(counter_address(EV_LAG_STALL), value);
    stall_before = int'(value);
    read_register(counter_address(EV_CLAMP), value);
    clamp_before = int'(value);
    sort_cells.delete();
    sort_start = cycle + 10;

    single = sort_cell(2, 8'h70, 1'b1, 1'b1, 0, sort_start);
    for (int p = 0; p < PLANES; p++)
      next_slot[p] = sort_start + 330 + p;
    for (int x = 0; x < 2; x++) begin
      draw_backs(4, 1, 40, backs);
      for (int j = 0; j < 4; j++) begin
        void'(sort_cell(x, 8'h80 + x, j == 0, j == 3, backs[j], next_slot[x]));
        next_slot[x] += 4;
        late_cells++;
      end
    end
    while (late_cells < cells) begin
      int plane = plane_free(next_slot);
      void'(sort_cell(plane, 8'h10 + late_cells, 1'b1, 1'b1, random_range(1, 40), next_slot[plane]));
      next_slot[plane] += 4;
      late_cells++;
    end
    sort_queue();

    round_close($sformatf("late_sort round %0d, at the clamp, %0d late cells", k, late_cells), sort_start,
                sort_start + 1500, late_cells, none, sort_cells, whole);
    void'(sort_broken(k));
    if (!single.out || single.out_cycle >= sort_start + 330)
      fail($sformatf("bench: late_sort round %0d, C had not left when the late cells started", k));

    read_register(counter_address(EV_CLAMP), value);
    if (int'(value) - clamp_before != late_cells + 1)
      fail($sformatf("late_sort round %0d: CLAMP rose by %0d, expected %0d", k, int'(value) - clamp_before, late_cells + 1));
    expect_count[EV_CLAMP] += late_cells + 1;

    foreach (sort_cells[j])
      if (j > 0) begin
        arrived.push_back(sort_cells[j].last_cycle);
        if (sort_cells[j].out && sort_cells[j].out_cycle > last_out)
          last_out = sort_cells[j].out_cycle;
      end
    arrived.sort();
    read_register(counter_address(EV_LAG_STALL), value);
    stall = int'(value) - stall_before;
    expect_count[EV_LAG_STALL] += stall;
    $display("late_sort round %0d: C out %0d cycles after t, LAG_STALL +%0d (at most %0d)", k,
             single.out_cycle - sort_start, stall, last_out - arrived[10]);
    if (stall > last_out - arrived[10])
      fail($sformatf("late_sort round %0d: LAG_STALL rose by %0d, at most %0d", k, stall, last_out - arrived[10]));
    write_register(REG_MARGIN, 32'(SORT_MARGIN));
    write_register(REG_WINDOW, 32'(SORT_WINDOW));
  endtask

  task automatic run_late_sort();
    int leads [4] = '{56, 62, 68, 74};

    write_register(REG_MARGIN, 32'(SORT_MARGIN));
    write_register(REG_WINDOW, 32'(SORT_WINDOW));

    // Ten late cells, then eleven
    late_sort_round(0, SORT_MARGIN, 60, SORT_H_BACK, 0, 1'b0, 0, 1'b0);
    late_sort_round(1, SORT_MARGIN, 60, SORT_H_BACK, 1, 1'b0, 0, 1'b1);

    // Twenty-five late cells
    foreach (leads[x])
      late_sort_round(2 + x, SORT_MARGIN, leads[x], SORT_H_BACK, 8, 1'b1, 0, 1'b0);

    // Output held. MARGIN 10 and stamps at most 12 cycles before t let
    // T rise in small steps, so that the released cells fill the output
    // before the hold ends and 57 cells stay below the clamp.
    late_sort_round(6, 10, 60, 9, 40, 1'b1, 280, 1'b0);

    late_sort_clamp(7, 40);

    wait_cycles(700);
    read_counters();
    $display("late_sort: %0d packets lost, at most %0d late cells seen waiting together, stall in %0d rounds",
             sort_lost, sort_most_waiting, sort_stall_rounds);
    $display("FIGURE late_sort_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE late_sort_packets_lost %0d", sort_lost);
    $display("FIGURE late_sort_most_waiting %0d", sort_most_waiting);
    $display("FIGURE late_sort_lag_stall_cycles %0d", counter_value[EV_LAG_STALL]);
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters("late_sort");
  endtask

  // --------------------------------------------------------------------------
  // late_place: a late cell at every place of the queue
  // --------------------------------------------------------------------------

  // MARGIN 30 and WINDOW 64 after 400 idle cycles. A lone cell C stamped t
  // leaves and the walk stays at t. A one-cell packet H stamped t - 40 then
  // raises T and waits, and 15 one-cell packets of other contexts, stamped
  // t - 2 to t - 16, start back to back on the four planes behind it, in
  // ascending, descending and drawn stamp order. Each enters the queue at
  // another place while bucket t waits. Late cells that wait together leave
  // in stamp order, so every pair of late cells merged before the first of
  // them can have left must leave in stamp order. A cell is queued at most
  // 5 cycles after its credit, and a released cell reaches pkt_data within
  // 24 cycles of its release while the output is idle.
  task automatic run_late_place();
    localparam int ROUNDS = 4;
    localparam int CELLS  = 15;
    localparam int MARGIN = 30;
    localparam int REACH  = 29;
    int          start;
    int          back [CELLS];
    int          draw;
    int          swap;
    int          first_out;
    int          misplaced;
    int          most_group = 0;
    int          wrong_pairs = 0;
    bit          whole;
    Cell         single;
    Cell         late [$];
    Cell         group [$];
    Cell         others [$];
    Cell         none [$];

    write_register(REG_MARGIN, 32'(MARGIN));
    write_register(REG_WINDOW, 32'd64);

    for (int k = 0; k < ROUNDS; k++) begin
      wait_cycles(400);
      expect_register(REG_THRESHOLD, 32'(MARGIN), "THRESHOLD after 400 idle cycles");
      round_open();
      start = cycle + 10;

      // Stamp order of the round
      for (int j = 0; j < CELLS; j++)
        back[j] = (k == 1) ? 2 + j : 16 - j;
      if (k >= 2) begin
        for (int j = CELLS - 1; j > 0; j--) begin
          draw       = random_range(0, j);
          swap       = back[j];
          back[j]    = back[draw];
          back[draw] = swap;
        end
      end

      // C, H and the late cells
      single = queue_stamped(2, 8'h50 + k, 1'b1, 1'b1, time_of(start), start);
      late.delete();
      late.push_back(queue_stamped(3, 8'h58 + k, 1'b1, 1'b1, time_of(start) - 16'd40, start + 54));
      for (int j = 0; j < CELLS; j++)
        late.push_back(queue_stamped(j % 4, 8'h80 + 16 * k + j, 1'b1, 1'b1, time_of(start) - 16'(back[j]),
                                     start + 56 + j));
      others = late;
      others.push_back(single);

      round_close($sformatf("late_place round %0d", k), start, start + 1000, CELLS + 1, none, others, whole);
      if (!whole)
        fail($sformatf("late_place round %0d: a late cell was not sent", k));
      if (!single.out || single.out_cycle >= start + 54)
        fail($sformatf("bench: late_place round %0d, C had not left when H started", k));

      // Cells that waited together before the first release
      first_out = 1 << 30;
      foreach (late[j])
        if (late[j].out && late[j].out_cycle < first_out)
          first_out = late[j].out_cycle;
      group.delete();
      foreach (late[j])
        if (late[j].credit_cycle >= 0 && late[j].credit_cycle + REACH < first_out)
          group.push_back(late[j]);
      if (group.size() > most_group)
        most_group = group.size();
      if (group.size() < 11)
        fail($sformatf("bench: late_place round %0d, only %0d late cells waited together", k, group.size()));

      // Pairs out of stamp order
      misplaced = 0;
      foreach (group[x])
        foreach (group[y])
          if ($signed(group[x].timestamp - group[y].timestamp) < 0 && group[x].out_cycle > group[y].out_cycle)
            misplaced++;
      wrong_pairs += misplaced;
      $display("late_place round %0d: %0d late cells waited together, first out %0d cycles after t, %0d pairs out of stamp order",
               k, group.size(), first_out - start, misplaced);
      if (misplaced != 0)
        fail($sformatf("late_place round %0d: %0d pairs of late cells that waited together left out of stamp order",
                       k, misplaced));
    end

    wait_cycles(400);
    read_counters();
    expect_count[EV_LAG_STALL] = counter_value[EV_LAG_STALL];
    $display("FIGURE late_place_most_waiting %0d", most_group);
    $display("FIGURE late_place_pairs_out_of_order %0d", wrong_pairs);
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters("late_place");
  endtask

  // --------------------------------------------------------------------------
  // hold_jump: a fresh cell merged first after a slot hold
  // --------------------------------------------------------------------------

  // CELL_LIMIT 1,023 and one context with packets of 55 to 65 cells on
  // planes 0 to 2, each of which stamps a cell whenever its queue of 40 has
  // room, so every delay is about 175 cycles, below the clamp. The output
  // is held for 4,500 cycles four times, the buffer fills and the merge
  // stops for want of a free slot, so R stands. Plane 3 idles. In the
  // second hold of each pair, 200 cycles after the buffer fills, it sends
  // one single-cell packet stamped with time_now, which waits at its head
  // through the hold. The first pair runs at MARGIN 40 and the second at
  // MARGIN 8. R must stand through every hold and not age the heads that
  // wait (Interface datasheet, section 6.3), so no cell may be late or
  // clamped, and every packet must leave whole and in order.
  task automatic run_hold_jump();
    int          margins [2] = '{40, 8};
    logic [31:0] value;
    int          hold_end;
    int          full_cycle;
    int          late_before;
    int          clamp_before;
    int          highest = 0;

    watchdog_cycles = 60000;
    write_register(REG_CELL_LIMIT, 32'd1023);
    write_register(REG_RESERVE, 32'd64);
    pace_setup(1, 8'h5A, 55, 65);
    pace_depth  = 40;
    pace_planes = 3;
    write_register(REG_MARGIN, 32'(margins[0]));
    pace_start(PACE_ROOM);
    wait_cycles(2000);

    for (int h = 0; h < 4; h++) begin
      if (h == 2) begin
        write_register(REG_MARGIN, 32'(margins[1]));
        wait_cycles(2000);
      end
      read_counters();
      late_before  = counter_value[EV_LATE];
      clamp_before = counter_value[EV_CLAMP];
      ready_mode   = READY_LOW;
      hold_end     = cycle + 4500;
      do begin
        read_register(REG_OCCUPANCY, value);
        if (int'(value) > highest)
          highest = int'(value);
      end while (value < 1016 && cycle < hold_end);
      full_cycle = cycle;
      wait_cycles(200);
      if (h % 2 == 1)
        void'(queue_stamped(3, 8'hE0 + h, 1'b1, 1'b1, time_of(cycle), cycle + 1));
      wait_cycles(hold_end - cycle);
      ready_mode = READY_HIGH;
      wait_cycles(2000);
      read_register(REG_THRESHOLD, value);
      read_counters();
      $display("hold_jump: hold %0d, MARGIN %0d, plane 3 cell %0b, buffer full %0d cycles into it, T %0d after it, LATE %0d, CLAMP %0d",
               h, margins[h / 2], h % 2, full_cycle - (hold_end - 4500), value,
               counter_value[EV_LATE] - late_before, counter_value[EV_CLAMP] - clamp_before);
    end
    pace_stop();
    pace_depth  = 8;
    pace_planes = PLANES;

    close_holds("hold_jump", highest);
    $display("FIGURE hold_jump_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE hold_jump_clamped_cells %0d", counter_value[EV_CLAMP]);
  endtask

  // --------------------------------------------------------------------------
  // window_raise: a pair at the end of a window in which T falls
  // --------------------------------------------------------------------------

  // MARGIN 8 and WINDOW 64. In each round a single-cell packet with a delay
  // of about 110 is merged, and 96 cycles later, after a window without
  // cells, the last cell B of a two-cell packet is merged with a delay of
  // about 50. Its first cell A follows five cycles later, stamped one
  // earlier with a delay 6 larger, which meets the order condition of the
  // threshold (Resilient Cell Resequencing in Terabit Routers, section 3,
  // and Specification, section 10, rule 5). The window edge falls in a
  // different cycle against B in each round, over all 64 places. B must
  // wait for the T that holds its own delay, so every packet must leave
  // whole and in order, and no cell may be late.
  task automatic run_window_raise();
    localparam int ROUNDS = 64;
    int  base;
    int  start;
    int  ctx;
    int  lost_rounds [$];
    Cell first;
    Cell second;

    write_register(REG_MARGIN, 32'd8);
    write_register(REG_WINDOW, 32'd64);
    wait_cycles(300);

    // Rounds 705 cycles apart, one more than a multiple of WINDOW
    base = cycle;
    for (int k = 0; k < ROUNDS; k++) begin
      wait_cycles(base + 705 * k - cycle);

      // Delay about 110 in the first window
      start = cycle + 10;
      void'(queue_stamped(2, 8'h70 + k % 16, 1'b1, 1'b1, time_of(start) - 16'd100, start));

      // The pair, first cell queued first so that the reference order holds
      start = start + 96;
      ctx   = 8'h80 + k;
      first  = queue_stamped(1, ctx, 1'b1, 1'b0, time_of(start) - 16'd41, start + 5);
      second = queue_stamped(0, ctx, 1'b0, 1'b1, time_of(start) - 16'd40, start);
      while (!(first.out && second.out) && cycle < start + 500)
        @(posedge clk);
      if (!(first.out && second.out))
        lost_rounds.push_back(k);
    end
    wait_cycles(400);
    read_counters();
    $display("window_raise: %0d of %0d packets lost, rounds %p", lost_rounds.size(), ROUNDS, lost_rounds);
    foreach (lost_rounds[k])
      fail($sformatf("window_raise round %0d: packet not sent", lost_rounds[k]));
    $display("FIGURE window_raise_late_cells %0d", counter_value[EV_LATE]);
    $display("FIGURE window_raise_packets_lost %0d", lost_rounds.size());
    write_register(REG_WINDOW, 32'(WINDOW_DEFAULT));
    write_register(REG_MARGIN, 32'(MARGIN_DEFAULT));
    check_counters("window_raise");
  endtask

  // ==========================================================================
  // Program
  // ==========================================================================

  typedef string string_list_t [$];

  function automatic string_list_t split_tests(string names);
    string_list_t list;
    int           start = 0;
    for (int k = 0; k <= names.len(); k++)
      if (k == names.len() || names[k] == ",") begin
        list.push_back(names.substr(start, k - 1));
        start = k + 1;
      end
    return list;
  endfunction

  // Both resets, once the previous test has drained the slice
  task automatic restart_slice();
    gen_mode   = GEN_OFF;
    ready_mode = READY_HIGH;
    wait_cycles(20);
    core_reset_left = 16;
    axi_reset_left  = 8;
    @(posedge clk);
    while (!(rst_n && rst_axi_n))
      @(posedge clk);
    wait_cycles(10);
    watchdog_base = cycle;
  endtask

  initial begin
    string_list_t steps;
    string        step_name;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ram_upsets = $test$plusargs("ram_upsets");
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (test_name.substr(0, 7) == "workload")
      time_base = 16'hF000;
    time_now = time_of(0);

    // The short-reset run powers up with rst_n low for two cycles, and the
    // power-up run with rst_n low for one.
    if (test_name.substr(0, 10) == "reset_short")
      core_reset_left = 2;
    if (test_name.substr(0, 7) == "power_up")
      core_reset_left = 1;

    scoreboard_reset();
    generator_reset();

    while (!(rst_n && rst_axi_n))
      @(posedge clk);
    wait_cycles(10);

    // A run may name several tests, separated by commas. Each test after
    // the first starts on a slice that both resets have cleared.
    steps = split_tests(test_name);
    foreach (steps[k]) begin
      step_name = steps[k];
      if (k > 0)
        restart_slice();
      case (step_name)
        "workload":     run_workload();
        "reset_core":   run_reset_core();
        "reset_axi":    run_reset_axi();
        "threshold":    run_threshold();
        "limits":       run_limits();
        "errors":       run_errors();
        "registers":    run_registers();
        "latency":      run_latency();
        "buffer_full":  run_buffer_full();
        "packet_fifo":  run_packet_fifo();
        "buckets":      run_buckets();
        "backpressure": run_backpressure();
        "slot_hold":    run_slot_hold();
        "idle_plane":   run_idle_plane();
        "delay_rise":   run_delay_rise();
        "raise_order":  run_raise_order();
        "clamp_rate":   run_clamp_rate();
        "clamp_bursts": run_clamp_bursts();
        "delay_drift":  run_delay_drift();
        "reset_short":  run_reset_short();
        "power_up":     run_power_up();
        "idle_time":    run_idle_time();
        "hold_total":   run_hold_total();
        "stale_stamp":  run_stale_stamp();
        "offset_walk":  run_offset_walk();
        "offset_guard": run_offset_guard();
        "window_edge":  run_window_edge();
        "hold_resume":  run_hold_resume();
        "hold_window":  run_hold_window();
        "raise_walk":   run_raise_walk();
        "late_pair":    run_late_pair(1'b0);
        "late_both":    run_late_pair(1'b1);
        "late_run":     run_late_run();
        "late_order":   run_late_order();
        "late_between": run_late_between();
        "late_insert":  run_late_insert();
        "late_sort":    run_late_sort();
        "late_place":   run_late_place();
        "hold_jump":    run_hold_jump();
        "window_raise": run_window_raise();
        default:        fail($sformatf("unknown test %s", step_name));
      endcase
    end

    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
