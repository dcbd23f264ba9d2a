// ----------------------------------------------------------------------------
// rsq_top.sv
// Egress resequencing slice, top level
// ----------------------------------------------------------------------------

module rsq_top
  import rsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_axi,
  input  logic                   rst_n,
  input  logic                   rst_axi_n,
  input  logic [15:0]            time_now,

  // Plane receive ports
  input  logic [BEAT_BITS-1:0]   plane0_data,
  input  logic                   plane0_valid,
  output logic                   plane0_credit,
  input  logic [BEAT_BITS-1:0]   plane1_data,
  input  logic                   plane1_valid,
  output logic                   plane1_credit,
  input  logic [BEAT_BITS-1:0]   plane2_data,
  input  logic                   plane2_valid,
  output logic                   plane2_credit,
  input  logic [BEAT_BITS-1:0]   plane3_data,
  input  logic                   plane3_valid,
  output logic                   plane3_credit,

  // Packet output
  output logic [CELL_BITS-1:0]   pkt_data,
  output logic                   pkt_valid,
  input  logic                   pkt_ready,
  output logic                   pkt_sop,
  output logic                   pkt_eop,
  output logic                   pkt_err,
  output logic [5:0]             pkt_bytes,

  // Ingress bus
  input  logic                   ibus_in_valid,
  input  logic [IBUS_BITS-1:0]   ibus_in_data,
  output logic                   ibus_out_valid,
  output logic [IBUS_BITS-1:0]   ibus_out_data,

  // Register port
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // Scan
  input  logic                   scan_en,
  // The top's own chains are stitched by the flow, so their inputs are
  // unused in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BANKS = PLANES;

  // ==========================================================================
  // Core reset register
  // ==========================================================================

  // rst_n is registered once at the port and then fans out over the whole
  // die with a full cycle, so the partitions see it one cycle late.
  //
  // The core reset rises only with the third high sample of rst_n in a row,
  // so it is held for three cycles after the last low sample. u_cal registers
  // it once more, and a shorter hold would release the top and the banks
  // while u_cal still drives its state from before the reset. Only samples
  // of rst_n are counted, because at power-up core_rst_n can read as a reset
  // already held.
  logic       core_rst_n;
  logic [1:0] rst_history;

  always_ff @(posedge clk) begin
    rst_history <= {rst_history[0], rst_n};
    core_rst_n  <= rst_n && (rst_history == 2'b11);
  end

  // ==========================================================================
  // Bank partitions
  // ==========================================================================

  logic [PLANES-1:0][BEAT_BITS-1:0] plane_data;
  logic [PLANES-1:0]                plane_valid;
  logic [PLANES-1:0]                plane_credit;

  assign plane_data  = {plane3_data, plane2_data, plane1_data, plane0_data};
  assign plane_valid = {plane3_valid, plane2_valid, plane1_valid, plane0_valid};

  assign plane0_credit = plane_credit[0];
  assign plane1_credit = plane_credit[1];
  assign plane2_credit = plane_credit[2];
  assign plane3_credit = plane_credit[3];

  logic [BANKS-1:0]                rx_valid;
  logic [BANKS-1:0][CODE_BITS-1:0] rx_data;
  logic [BANKS-1:0]                rx_take;
  logic [BANKS-1:0]                hub_wr_en;
  logic [7:0]                      hub_wr_slot;
  logic [CODE_BITS-1:0]            hub_wr_data;
  logic [BANKS-1:0]                wr_en;
  logic [BANKS-1:0][7:0]           wr_slot;
  logic [BANKS-1:0][CODE_BITS-1:0] wr_data;
  logic [BANKS-1:0]                rd_en;
  logic [BANKS-1:0]                rd_free;
  logic [7:0]                      rd_slot;
  logic [BANKS-1:0]                rd_valid;
  logic [BANKS-1:0][CELL_BITS-1:0] rd_data;
  logic [BANKS-1:0]                rd_err;
  logic [BANKS-1:0]                fs_valid;
  logic [BANKS-1:0][7:0]           fs_slot;
  logic [BANKS-1:0]                fs_credit;
  logic [BANKS-1:0]                ev_crc_drop;
  logic [BANKS-1:0]                ev_ecc_corr;
  logic [BANKS-1:0]                ev_ecc_uncorr;

  rsq_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_id       (2'd0),
    .plane_data    (plane_data[0]),
    .plane_valid   (plane_valid[0]),
    .plane_credit  (plane_credit[0]),
    .rx_valid      (rx_valid[0]),
    .rx_data       (rx_data[0]),
    .rx_take       (rx_take[0]),
    .wr_en         (wr_en[0]),
    .wr_slot       (wr_slot[0]),
    .wr_data       (wr_data[0]),
    .rd_en         (rd_en[0]),
    .rd_free       (rd_free[0]),
    .rd_slot       (rd_slot),
    .rd_valid      (rd_valid[0]),
    .rd_data       (rd_data[0]),
    .rd_err        (rd_err[0]),
    .fs_valid      (fs_valid[0]),
    .fs_slot       (fs_slot[0]),
    .fs_credit     (fs_credit[0]),
    .ev_crc_drop   (ev_crc_drop[0]),
    .ev_ecc_corr   (ev_ecc_corr[0]),
    .ev_ecc_uncorr (ev_ecc_uncorr[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[0*BANK_CHAINS +: BANK_CHAINS])
  );

  rsq_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_id       (2'd1),
    .plane_data    (plane_data[1]),
    .plane_valid   (plane_valid[1]),
    .plane_credit  (plane_credit[1]),
    .rx_valid      (rx_valid[1]),
    .rx_data       (rx_data[1]),
    .rx_take       (rx_take[1]),
    .wr_en         (wr_en[1]),
    .wr_slot       (wr_slot[1]),
    .wr_data       (wr_data[1]),
    .rd_en         (rd_en[1]),
    .rd_free       (rd_free[1]),
    .rd_slot       (rd_slot),
    .rd_valid      (rd_valid[1]),
    .rd_data       (rd_data[1]),
    .rd_err        (rd_err[1]),
    .fs_valid      (fs_valid[1]),
    .fs_slot       (fs_slot[1]),
    .fs_credit     (fs_credit[1]),
    .ev_crc_drop   (ev_crc_drop[1]),
    .ev_ecc_corr   (ev_ecc_corr[1]),
    .ev_ecc_uncorr (ev_ecc_uncorr[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[1*BANK_CHAINS +: BANK_CHAINS])
  );

  rsq_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_id       (2'd2),
    .plane_data    (plane_data[2]),
    .plane_valid   (plane_valid[2]),
    .plane_credit  (plane_credit[2]),
    .rx_valid      (rx_valid[2]),
    .rx_data       (rx_data[2]),
    .rx_take       (rx_take[2]),
    .wr_en         (wr_en[2]),
    .wr_slot       (wr_slot[2]),
    .wr_data       (wr_data[2]),
    .rd_en         (rd_en[2]),
    .rd_free       (rd_free[2]),
    .rd_slot       (rd_slot),
    .rd_valid      (rd_valid[2]),
    .rd_data       (rd_data[2]),
    .rd_err        (rd_err[2]),
    .fs_valid      (fs_valid[2]),
    .fs_slot       (fs_slot[2]),
    .fs_credit     (fs_credit[2]),
    .ev_crc_drop   (ev_crc_drop[2]),
    .ev_ecc_corr   (ev_ecc_corr[2]),
    .ev_ecc_uncorr (ev_ecc_uncorr[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[2*BANK_CHAINS +: BANK_CHAINS])
  );

  rsq_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_id       (2'd3),
    .plane_data    (plane_data[3]),
    .plane_valid   (plane_valid[3]),
    .plane_credit  (plane_credit[3]),
    .rx_valid      (rx_valid[3]),
    .rx_data       (rx_data[3]),
    .rx_take       (rx_take[3]),
    .wr_en         (wr_en[3]),
    .wr_slot       (wr_slot[3]),
    .wr_data       (wr_data[3]),
    .rd_en         (rd_en[3]),
    .rd_free       (rd_free[3]),
    .rd_slot       (rd_slot),
    .rd_valid      (rd_valid[3]),
    .rd_data       (rd_data[3]),
    .rd_err        (rd_err[3]),
    .fs_valid      (fs_valid[3]),
    .fs_slot       (fs_slot[3]),
    .fs_credit     (fs_credit[3]),
    .ev_crc_drop   (ev_crc_drop[3]),
    .ev_ecc_corr   (ev_ecc_corr[3]),
    .ev_ecc_uncorr (ev_ecc_uncorr[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[3*BANK_CHAINS +: BANK_CHAINS])
  );

  // ==========================================================================
  // Calendar partition
  // ==========================================================================

  logic                    ins_valid;
  logic [CELL_ID_BITS-1:0] ins_cell;
  logic [15:0]             ins_ts;
  logic [7:0]              ins_ctx;
  logic                    ins_sop;
  logic                    ins_eop;
  logic                    ins_stall;
  logic [15:0]             ins_limit;
  logic                    ins_open;
  logic                    ins_far;
  logic [15:0]             ins_far_ts;
  logic                    ins_hold;
  logic                    deq_ann_valid;
  logic [1:0]              deq_ann_bank;
  logic                    deq_valid;
  logic [CELL_ID_BITS-1:0] deq_cell;
  logic                    deq_read;
  logic                    deq_sop;
  logic                    deq_eop;
  logic                    deq_credit;
  logic [15:0]             cfg_margin;
  logic [15:0]             cfg_window;
  logic [9:0]              cfg_reserve;
  logic [9:0]              cfg_cell_limit;
  logic [15:0]             cfg_timeout;
  logic [15:0]             stat_threshold;
  logic [10:0]             stat_occupancy;
  logic                    stat_low_free;
  logic                    ev_late;
  logic                    ev_ahead;
  logic                    ev_clamp;
  logic                    ev_lag_stall;
  logic                    ev_evict;
  logic                    ev_limit;
  logic                    ev_timeout;
  logic                    ev_discard;
  logic                    ev_pkts_drop;

  rsq_cal u_cal (
    .clk            (clk),
    .rst_n          (core_rst_n),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in[PLANES*BANK_CHAINS +: CAL_CHAINS]),
    .scan_out       (scan_out[PLANES*BANK_CHAINS +: CAL_CHAINS])
  );

  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // ==========================================================================
  // Merge hub
  // ==========================================================================

  logic       inject_write;
  logic [1:0] inject_value;
  logic [1:0] inject_state;

  rsq_hub u_hub (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .time_now      (time_now),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_take       (rx_take),
    .wr_en         (hub_wr_en),
    .wr_slot       (hub_wr_slot),
    .wr_data       (hub_wr_data),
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
  // Write stage
  // ==========================================================================

  // The broadcast crosses the spine in two cycles: each bank has its own
  // copy of the write, placed between the hub and the bank's pins, and the
  // hub judges each write against the read that the calendar announces one
  // cycle later than it would without this stage. A copy's slot and data
  // load only with a write to its bank; the bank's edge register reads them
  // only with wr_en.
  for (genvar b = 0; b < BANKS; b++) begin : g_write_stage
    logic stage_clk;

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        wr_en[b] <= 1'b0;
      else
        wr_en[b] <= hub_wr_en[b];
    end

    rsq_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (hub_wr_en[b]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      wr_slot[b] <= hub_wr_slot;
      wr_data[b] <= hub_wr_data;
    end
  end

  // ==========================================================================
  // Read path
  // ==========================================================================

  logic                 ret_valid;
  logic [CELL_BITS-1:0] ret_data;
  logic                 ret_sop;
  logic                 ret_eop;
  logic                 ret_err;
  logic                 ev_pkts_out;

  rsq_read_xbar u_read_xbar (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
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
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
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
    .ev_packet_out (ev_pkts_out)
  );

  // ==========================================================================
  // Ingress bus
  // ==========================================================================

  logic                 ibus_mid_valid;
  logic [IBUS_BITS-1:0] ibus_mid_data;

  rsq_ibus_pipe u_ibus_west (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (ibus_in_valid),
    .in_data   (ibus_in_data),
    .out_valid (ibus_mid_valid),
    .out_data  (ibus_mid_data)
  );

  rsq_ibus_pipe u_ibus_east (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (ibus_mid_valid),
    .in_data   (ibus_mid_data),
    .out_valid (ibus_out_valid),
    .out_data  (ibus_out_data)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        core_ready;
  logic        req_pending;
  logic        req_toggle;
  logic        req_write;
  logic [11:0] req_address;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack_toggle;
  logic        resp_error;
  logic [31:0] read_data;

  rsq_axi_slave u_axi (
    .clk_axi     (clk_axi),
    .rst_axi_n   (rst_axi_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .rst_n       (rst_n),
    .core_ready  (core_ready),
    .req_pending (req_pending),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_address (req_address),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .ack_toggle  (ack_toggle),
    .resp_error  (resp_error),
    .read_data   (read_data)
  );

  rsq_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_pending    (req_pending),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack_toggle     (ack_toggle),
    .resp_error     (resp_error),
    .read_data      (read_data),
    .core_ready     (core_ready),
    .cfg_margin     (cfg_margin),
    .cfg_window     (cfg_window),
    .cfg_reserve    (cfg_reserve),
    .cfg_cell_limit (cfg_cell_limit),
    .cfg_timeout    (cfg_timeout),
    .inject_write   (inject_write),
    .inject_value   (inject_value),
    .inject_state   (inject_state),
    .stat_stall     (ins_stall),
    .stat_low_free  (stat_low_free),
    .stat_threshold (stat_threshold),
    .stat_occupancy (stat_occupancy),
    .ev_crc_drop    (ev_crc_drop),
    .ev_ecc_corr    (ev_ecc_corr),
    .ev_ecc_uncorr  (ev_ecc_uncorr),
    .ev_cells_in    (ins_valid),
    .ev_late        (ev_late),
    .ev_ahead       (ev_ahead),
    .ev_clamp       (ev_clamp),
    .ev_lag_stall   (ev_lag_stall),
    .ev_evict       (ev_evict),
    .ev_limit       (ev_limit),
    .ev_timeout     (ev_timeout),
    .ev_discard     (ev_discard),
    .ev_cells_out   (deq_credit),
    .ev_pkts_out    (ev_pkts_out),
    .ev_pkts_drop   (ev_pkts_drop)
  );

  // ==========================================================================
  // Bank conflict check
  // ==========================================================================

  // The check starts at the first reset, because the registers power up at
  // any value.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (core_rst_n && checking)
      assert ((wr_en & rd_en) == '0) else $error("bank read and write in one cycle");
  end

endmodule
