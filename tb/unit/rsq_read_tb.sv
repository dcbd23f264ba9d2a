// ----------------------------------------------------------------------------
// rsq_read_tb.sv
// Unit testbench of the read crossbar and output stage
// ----------------------------------------------------------------------------

module rsq_read_tb;

  import rsq_pkg::*;

  localparam int BANKS   = PLANES;
  localparam int LATENCY = 6;

  // ==========================================================================
  // Clock, reset and the device
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic                            deq_valid;
  logic [CELL_ID_BITS-1:0]         deq_cell;
  logic                            deq_read;
  logic                            deq_sop;
  logic                            deq_eop;
  logic [BANKS-1:0]                rd_en;
  logic [BANKS-1:0]                rd_free;
  logic [7:0]                      rd_slot;
  logic [BANKS-1:0]                rd_valid;
  logic [BANKS-1:0][CELL_BITS-1:0] rd_data;
  logic [BANKS-1:0]                rd_err;
  logic                            ret_valid;
  logic [CELL_BITS-1:0]            ret_data;
  logic                            ret_sop;
  logic                            ret_eop;
  logic                            ret_err;
  logic [CELL_BITS-1:0]            pkt_data;
  logic                            pkt_valid;
  logic                            pkt_ready;
  logic                            pkt_sop;
  logic                            pkt_eop;
  logic                            pkt_err;
  logic [5:0]                      pkt_bytes;
  logic                            deq_credit;
  logic                            ev_packet_out;

  rsq_read_xbar u_read_xbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .deq_valid (deq_valid),
    .deq_cell  (deq_cell),
    .deq_read  (deq_read),
    .deq_sop   (deq_sop),
    .deq_eop   (deq_eop),
    .rd_en     (rd_en),
    .rd_free   (rd_free),
    .rd_slot   (rd_slot),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_err    (rd_err),
    .ret_valid (ret_valid),
    .ret_data  (ret_data),
    .ret_sop   (ret_sop),
    .ret_eop   (ret_eop),
    .ret_err   (ret_err)
  );

  rsq_out_stage u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_sop       (ret_sop),
    .ret_eop       (ret_eop),
    .ret_err       (ret_err),
    .pkt_data      (pkt_data),
    .pkt_valid     (pkt_valid),
    .pkt_ready     (pkt_ready),
    .pkt_sop       (pkt_sop),
    .pkt_eop       (pkt_eop),
    .pkt_err       (pkt_err),
    .pkt_bytes     (pkt_bytes),
    .deq_credit    (deq_credit),
    .ev_packet_out (ev_packet_out)
  );

  // ==========================================================================
  // Test controls
  // ==========================================================================

  int errors = 0;
  int cycle = 0;
  int issue_percent = 0;
  int ready_percent = 100;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Cell contents follow from a serial number, so the bank model and the
  // expected queue agree without passing data between them. The sequence
  // byte is kept per number, because the bench makes gaps in it.
  logic [7:0] sequence_of [int];

  function automatic logic [CELL_BITS-1:0] cell_of(input int number);
    logic [CELL_BITS-1:0] word;
    for (int w = 0; w < CELL_BITS / 32; w++)
      word[32*w +: 32] = 32'(number) * 32'h9E37_79B9 + 32'(w);
    word[HDR_SEQ_LSB +: 8] = sequence_of[number];
    return word;
  endfunction

  function automatic logic error_of(input int number);
    return (number % 7) == 3;
  endfunction

  // ==========================================================================
  // Output walker model
  // ==========================================================================

  typedef struct {
    int   number;
    logic sop;
    logic eop;
    logic err;
    int   issued;
  } beat_t;

  beat_t expected [$];
  int    credits;
  int    number_next = 0;
  int    in_packet = 0;
  int    reads = 0;
  int    frees = 0;

  // In about one read in sixteen the sequence skips 1 to 256 numbers, as a
  // lost cell would. A skip of 256 wraps to a step of one and is not marked.
  int         gap_percent = 6;
  logic [7:0] sequence_next = 8'd0;
  logic [7:0] sequence_last = 8'd0;
  logic       gap_open = 1'b0;
  int         gaps_made = 0;
  int         wraps_made = 0;

  // Serial number of the read in flight at each slot. The slot follows the
  // serial number, so reads in flight never share one.
  int    slot_number [BANKS][SLOTS];

  always @(posedge clk) begin
    if (!rst_n) begin
      credits = OUT_CREDITS;
      deq_valid <= 1'b0;
      expected.delete();
    end else begin
      if (deq_credit)
        credits++;
      if (credits > OUT_CREDITS)
        fail("more output credits returned than spent");

      if (($urandom % 100) < issue_percent) begin
        logic       read;
        logic [1:0] bank;
        logic [7:0] slot;
        beat_t      beat;

        read = ($urandom % 10) != 0 && credits > 0;
        bank = 2'($urandom);
        slot = 8'(number_next);

        deq_valid <= 1'b1;
        deq_read  <= read;
        deq_cell  <= {bank, slot};
        deq_sop   <= in_packet == 0;

        if (read) begin
          int skip;

          credits--;
          reads++;
          skip = 0;
          if (($urandom % 100) < gap_percent) begin
            skip = (($urandom % 8) == 0) ? 256 : 1 + int'($urandom % 255);
            if (skip == 256)
              wraps_made++;
            else if (in_packet != 0)
              gaps_made++;
          end
          sequence_next += 8'(skip);
          sequence_of[number_next] = sequence_next;

          beat.number = number_next;
          beat.sop      = in_packet == 0;
          beat.eop      = 1'b0;
          beat.issued   = $rtoi($realtime);
          if (beat.sop)
            gap_open = 1'b0;
          else if (sequence_next != sequence_last + 8'd1)
            gap_open = 1'b1;
          beat.err = error_of(number_next) || gap_open;
          sequence_last = sequence_next;
          sequence_next++;

          slot_number[bank][slot] = number_next;
          number_next++;
        end else begin
          frees++;
        end

        deq_eop <= 1'b0;
        if (($urandom % 4) == 0) begin
          deq_eop   <= 1'b1;
          beat.eop  = 1'b1;
          in_packet = 0;
        end else begin
          in_packet++;
        end

        if (read)
          expected.push_back(beat);
      end else begin
        deq_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bank model
  // ==========================================================================

  logic [BANKS-1:0] return_pipe [2];
  logic [7:0]       return_slot [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      return_pipe[0] <= '0;
      return_pipe[1] <= '0;
      rd_valid       <= '0;
    end else begin
      return_pipe[0] <= rd_en;
      return_slot[0] <= rd_slot;
      return_pipe[1] <= return_pipe[0];
      return_slot[1] <= return_slot[0];
      rd_valid       <= return_pipe[1];
      for (int b = 0; b < BANKS; b++) begin
        rd_data[b] <= return_pipe[1][b] ? cell_of(slot_number[b][return_slot[1]]) : '0;
        rd_err[b]  <= return_pipe[1][b] ? error_of(slot_number[b][return_slot[1]]) : 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic                 deq_valid_seen;
  logic                 deq_read_seen;
  logic [9:0]           deq_cell_seen;
  logic                 held_valid = 1'b0;
  logic [CELL_BITS-1:0] held_data;
  int                   beats = 0;
  int                   packets = 0;
  int                   credits_back = 0;
  int                   credit_due = 0;
  int                   latency_seen = 0;
  int                   gap_beats = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      deq_valid_seen <= 1'b0;
      held_valid     = 1'b0;
    end else begin
      cycle++;

      // Requests one cycle after the dequeue
      if (rd_free != (deq_valid_seen ? (BANKS'(1) << deq_cell_seen[9:8]) : '0))
        fail("rd_free differs from the dequeue");
      if (rd_en != ((deq_valid_seen && deq_read_seen) ? (BANKS'(1) << deq_cell_seen[9:8]) : '0))
        fail("rd_en differs from the dequeue");
      if (deq_valid_seen && rd_slot != deq_cell_seen[7:0])
        fail("rd_slot differs from the dequeue");
      deq_valid_seen <= deq_valid;
      deq_read_seen  <= deq_read;
      deq_cell_seen  <= deq_cell;

      // Output held until taken
      if (held_valid && (!pkt_valid || pkt_data != held_data))
        fail("output changed before it was taken");
      held_valid = pkt_valid && !pkt_ready;
      held_data  = pkt_data;

      if (pkt_bytes != pkt_data[HDR_BYTES_LSB +: 6])
        fail("pkt_bytes differs from the header");

      // Credit one cycle after each beat
      if (deq_credit != (credit_due != 0))
        fail("deq_credit out of step with the beats");
      if (deq_credit)
        credits_back++;
      credit_due = 0;

      if (pkt_valid && pkt_ready) begin
        beat_t beat;
        credit_due = 1;
        beats++;
        if (pkt_eop)
          packets++;
        if (expected.size() == 0) begin
          fail("beat without a read");
        end else begin
          beat = expected.pop_front();
          if (pkt_data != cell_of(beat.number))
            fail($sformatf("beat %0d data differs", beat.number));
          if (pkt_err != beat.err)
            fail($sformatf("beat %0d pkt_err %0b, expected %0b", beat.number, pkt_err, beat.err));
          if (pkt_err && !error_of(beat.number))
            gap_beats++;
          if (pkt_sop != beat.sop || pkt_eop != beat.eop)
            fail($sformatf("beat %0d sop or eop differs", beat.number));
          latency_seen = $rtoi($realtime) - 1 - beat.issued;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic drain();
    issue_percent = 0;
    ready_percent = 100;
    pkt_ready     = 1'b1;
    run(30);
    if (expected.size() != 0)
      fail($sformatf("%0d beats never left", expected.size()));
  endtask

  int  start_beats;
  int  start_cycle;
  real rate;

  always @(posedge clk) begin
    #0.1;
    if (ready_percent < 100)
      pkt_ready = ($urandom % 100) < ready_percent;
  end

  initial begin
    pkt_ready = 1'b1;
    run(4);
    rst_n = 1'b1;
    run(4);

    // Latency of a single read to an idle output
    issue_percent = 100;
    run(1);
    issue_percent = 0;
    run(20);
    $display("FIGURE read_latency_cycles %0d", latency_seen);
    if (latency_seen != LATENCY)
      fail($sformatf("dequeue to pkt_data took %0d cycles, %0d expected", latency_seen, LATENCY));
    drain();

    // Full rate with the output always ready
    issue_percent = 100;
    run(50);
    start_beats = beats;
    start_cycle = cycle;
    run(2000);
    rate = real'(beats - start_beats) / real'(cycle - start_cycle);
    $display("FIGURE read_beats_per_cycle %0.4f", rate);
    if (rate < 0.85)
      fail($sformatf("output rate %0.4f with nine reads in ten", rate));
    drain();

    // Random backpressure
    issue_percent = 80;
    ready_percent = 60;
    run(3000);
    drain();

    // Output held long enough to fill every credit
    issue_percent = 100;
    pkt_ready     = 1'b0;
    ready_percent = 100;
    run(200);
    if (credits != 0)
      fail("credits left while the output was held");
    pkt_ready = 1'b1;
    run(5);
    pkt_ready = 1'b0;
    run(50);
    drain();

    $display("FIGURE read_beats %0d", beats);
    $display("FIGURE read_frees %0d", frees);
    $display("FIGURE read_sequence_gaps %0d", gaps_made);
    $display("FIGURE read_sequence_wraps %0d", wraps_made);
    $display("FIGURE read_gap_beats %0d", gap_beats);
    if (gaps_made == 0 || wraps_made == 0 || gap_beats == 0)
      fail("no sequence gap or wrap was exercised");
    if (beats == 0 || beats != reads || credits_back != beats)
      fail($sformatf("%0d reads, %0d beats, %0d credits back", reads, beats, credits_back));

    if (errors == 0)
      $display("PASS rsq_read_tb");
    else
      $display("FAIL rsq_read_tb: %0d errors", errors);
    $finish;
  end

endmodule
