// ----------------------------------------------------------------------------
// rsq_fourstate_tb.sv
// Four-state reset simulation of rsq_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rsq_fourstate_tb;

  import rsq_pkg::*;

  localparam int IDLE_CYCLES   = 300;
  localparam int DRAIN_CYCLES  = 400;
  localparam int BATCH_BEATS   = PLANES * 6;
  localparam int BATCH_PACKETS = PLANES * 3;

  // ==========================================================================
  // Clocks, resets and time
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        clk_axi   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic [15:0] time_now  = 16'd0;
  int          cycle     = 0;

  // The chip divides clk_axi from clk, so both edges are made in one step.
  initial begin
    forever begin
      #1;
      clk     = 1'b1;
      clk_axi = ~clk_axi;
      #1;
      clk     = 1'b0;
    end
  end

  always @(posedge clk) begin
    time_now <= time_now + 16'd1;
    cycle    <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [PLANES-1:0][BEAT_BITS-1:0] plane_data;
  logic [PLANES-1:0]                plane_valid;
  logic [PLANES-1:0]                plane_credit;

  logic [CELL_BITS-1:0]   pkt_data;
  logic                   pkt_valid;
  logic                   pkt_ready = 1'b1;
  logic                   pkt_sop;
  logic                   pkt_eop;
  logic                   pkt_err;
  logic [5:0]             pkt_bytes;

  logic                   ibus_in_valid = 1'b0;
  logic [IBUS_BITS-1:0]   ibus_in_data  = '0;
  logic                   ibus_out_valid;
  logic [IBUS_BITS-1:0]   ibus_out_data;

  logic                   axi_awvalid = 1'b0;
  logic                   axi_awready;
  logic [11:0]            axi_awaddr  = '0;
  logic                   axi_wvalid  = 1'b0;
  logic                   axi_wready;
  logic [31:0]            axi_wdata   = '0;
  logic [3:0]             axi_wstrb   = '0;
  logic                   axi_bvalid;
  logic                   axi_bready  = 1'b0;
  logic [1:0]             axi_bresp;
  logic                   axi_arvalid = 1'b0;
  logic                   axi_arready;
  logic [11:0]            axi_araddr  = '0;
  logic                   axi_rvalid;
  logic                   axi_rready  = 1'b0;
  logic [31:0]            axi_rdata;
  logic [1:0]             axi_rresp;

  logic [SCAN_CHAINS-1:0] scan_out;

  rsq_top u_top (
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
  // Cells
  // ==========================================================================

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    return next;
  endfunction

  function automatic logic [CELL_BITS-1:0] cell_word(logic [15:0] timestamp, logic [7:0] ctx,
                                                     bit sop, bit eop, logic [7:0] seq_number);
    logic [CELL_BITS-1:0] data;
    logic [31:0]          crc;
    data                         = '0;
    data[HDR_TS_LSB +: 16]       = timestamp;
    data[HDR_SRC_LSB +: 6]       = ctx[7:2];
    data[HDR_PRIO_LSB +: 2]      = ctx[1:0];
    data[HDR_SOP]                = sop;
    data[HDR_EOP]                = eop;
    data[HDR_BYTES_LSB +: 6]     = eop ? 6'd40 : 6'd0;
    data[HDR_SEQ_LSB +: 8]       = seq_number;
    for (int n = 5; n < 60; n++)
      data[8*n +: 8] = 8'(n * 7) ^ ctx;
    crc = 32'hFFFF_FFFF;
    for (int n = 0; n < 60; n++)
      crc = crc32_byte(crc, data[8*n +: 8]);
    data[CELL_BITS-1 -: 32] = ~crc;
    return data;
  endfunction

  // ==========================================================================
  // Plane senders
  // ==========================================================================

  // A batch puts three packets of one, two and three cells on every plane,
  // each context on one plane only, so every packet arrives in order.
  int position [PLANES];

  initial begin
    for (int p = 0; p < PLANES; p++)
      position[p] = 6;
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_sender
    int                   credits = 0;
    int                   beat    = 0;
    logic [CELL_BITS-1:0] word;
    logic [7:0]           seq_number [3];

    initial begin
      for (int k = 0; k < 3; k++)
        seq_number[k] = 8'd0;
    end

    always @(posedge clk) begin
      int packet;
      int offset;

      if (!rst_n) begin
        credits     = 0;
        beat        = 0;
        position[p] = 6;
        plane_valid[p] <= 1'b0;
        plane_data[p]  <= '0;
      end else begin
        if (plane_credit[p])
          credits++;

        if (beat == 0 && position[p] < 6 && credits > 0) begin
          packet = position[p] == 0 ? 0 : position[p] < 3 ? 1 : 2;
          offset = position[p] == 0 ? 0 : position[p] < 3 ? position[p] - 1 : position[p] - 3;
          word   = cell_word(time_now, 8'(16 * p + packet), offset == 0, offset == packet,
                             seq_number[packet]);
          seq_number[packet]++;
          credits--;
          position[p]++;
          beat = 4;
        end

        if (beat > 0) begin
          plane_valid[p] <= 1'b1;
          plane_data[p]  <= word[BEAT_BITS * (4 - beat) +: BEAT_BITS];
          beat--;
        end else begin
          plane_valid[p] <= 1'b0;
          plane_data[p]  <= '0;
        end
      end
    end
  end

  task automatic start_batch();
    for (int p = 0; p < PLANES; p++)
      position[p] = 0;
  endtask

  // ==========================================================================
  // Output
  // ==========================================================================

  int beats   = 0;
  int packets = 0;

  always @(posedge clk) begin
    if (pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
      beats++;
      if (pkt_eop === 1'b1)
        packets++;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge clk_axi);
    axi_awvalid <= 1'b1;
    axi_awaddr  <= address;
    axi_wvalid  <= 1'b1;
    axi_wdata   <= value;
    axi_wstrb   <= 4'hF;
    fork
      begin
        do @(posedge clk_axi); while (axi_awready !== 1'b1);
        axi_awvalid <= 1'b0;
      end
      begin
        do @(posedge clk_axi); while (axi_wready !== 1'b1);
        axi_wvalid <= 1'b0;
      end
    join
    axi_bready <= 1'b1;
    do @(posedge clk_axi); while (axi_bvalid !== 1'b1);
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge clk_axi);
    axi_arvalid <= 1'b1;
    axi_araddr  <= address;
    do @(posedge clk_axi); while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    axi_rready  <= 1'b1;
    do @(posedge clk_axi); while (axi_rvalid !== 1'b1);
    value = axi_rdata;
    axi_rready <= 1'b0;
  endtask

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  // Control outputs must be known in every cycle after a reset. Beat and
  // response fields must be known while their valid bit is high.
  bit checking = 1'b0;
  int unknowns = 0;
  int checked  = 0;

  task automatic unknown(input string name);
    unknowns++;
    if (unknowns <= 20)
      $display("ERROR cycle %0d: %s is unknown", cycle, name);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;

      for (int p = 0; p < PLANES; p++)
        if ($isunknown(plane_credit[p]))
          unknown($sformatf("plane%0d_credit", p));
      if ($isunknown(scan_out))
        unknown("scan_out");

      if ($isunknown(pkt_valid))
        unknown("pkt_valid");
      else if (pkt_valid) begin
        if ($isunknown(pkt_data))
          unknown("pkt_data while pkt_valid");
        if ($isunknown({pkt_sop, pkt_eop, pkt_err, pkt_bytes}))
          unknown("pkt_sop, pkt_eop, pkt_err or pkt_bytes while pkt_valid");
      end

      if ($isunknown(ibus_out_valid))
        unknown("ibus_out_valid");
      else if (ibus_out_valid && $isunknown(ibus_out_data))
        unknown("ibus_out_data while ibus_out_valid");

      if ($isunknown({axi_awready, axi_wready, axi_arready}))
        unknown("axi_awready, axi_wready or axi_arready");
      if ($isunknown(axi_bvalid))
        unknown("axi_bvalid");
      else if (axi_bvalid && $isunknown(axi_bresp))
        unknown("axi_bresp while axi_bvalid");
      if ($isunknown(axi_rvalid))
        unknown("axi_rvalid");
      else if (axi_rvalid && $isunknown({axi_rresp, axi_rdata}))
        unknown("axi_rresp or axi_rdata while axi_rvalid");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic expect_batch(input string stage, input int first_beats, input int first_packets);
    if (beats - first_beats != BATCH_BEATS || packets - first_packets != BATCH_PACKETS)
      fail($sformatf("%s: %0d beats and %0d packets left, %0d and %0d expected", stage,
                     beats - first_beats, packets - first_packets, BATCH_BEATS, BATCH_PACKETS));
  endtask

  logic [31:0] value;
  int          first_beats;
  int          first_packets;

  initial begin
    // Power-up reset of both domains
    wait_cycles(12);
    rst_n     <= 1'b1;
    rst_axi_n <= 1'b1;
    @(negedge clk);
    checking = 1'b1;

    // Idle, then one batch with the output stalled now and then
    wait_cycles(IDLE_CYCLES);
    axi_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h", value));
    first_beats   = beats;
    first_packets = packets;
    start_batch();
    repeat (DRAIN_CYCLES) begin
      @(posedge clk);
      pkt_ready <= (cycle % 5) != 0;
    end
    pkt_ready <= 1'b1;
    expect_batch("after power-up", first_beats, first_packets);

    // rst_n alone in mid-traffic
    start_batch();
    wait_cycles(20);
    checking = 1'b0;
    rst_n <= 1'b0;
    wait_cycles(8);
    rst_n <= 1'b1;
    @(negedge clk);
    checking = 1'b1;
    wait_cycles(IDLE_CYCLES);
    first_beats   = beats;
    first_packets = packets;
    start_batch();
    wait_cycles(DRAIN_CYCLES);
    expect_batch("after rst_n", first_beats, first_packets);

    // rst_axi_n alone, then a register access
    checking = 1'b0;
    @(posedge clk_axi);
    rst_axi_n <= 1'b0;
    repeat (4) @(posedge clk_axi);
    rst_axi_n <= 1'b1;
    @(negedge clk);
    checking = 1'b1;
    axi_write(REG_MARGIN, 32'd20);
    axi_read(REG_MARGIN, value);
    if (value !== 32'd20)
      fail($sformatf("MARGIN reads %08h after a write of 20", value));
    wait_cycles(20);

    $display("FIGURE fourstate_cycles_checked %0d", checked);
    $display("FIGURE fourstate_beats %0d", beats);
    $display("FIGURE fourstate_unknowns %0d", unknowns);
    if (unknowns == 0 && failures == 0 && checked > 0)
      $display("FOURSTATE PASS");
    else begin
      $display("FOURSTATE FAIL: %0d unknown outputs, %0d other errors", unknowns, failures);
      $fatal(1);
    end
    $finish;
  end

  // A hung bench must not pass.
  initial begin
    #20000;
    $display("FOURSTATE FAIL: time-out at cycle %0d", cycle);
    $fatal(1);
  end

endmodule
