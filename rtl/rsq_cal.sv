// ----------------------------------------------------------------------------
// rsq_cal.sv
// Calendar and reassembly partition
// ----------------------------------------------------------------------------

module rsq_cal
  import rsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] time_now,
  input  logic        ins_valid,
  input  logic [9:0]  ins_cell,
  input  logic [15:0] ins_ts,
  input  logic [7:0]  ins_ctx,
  input  logic        ins_sop,
  input  logic        ins_eop,
  output logic        ins_stall,
  output logic [15:0] ins_limit,
  output logic        ins_open,
  input  logic        ins_far,
  input  logic [15:0] ins_far_ts,
  input  logic        ins_hold,
  output logic        deq_ann_valid,
  output logic [1:0]  deq_ann_bank,
  output logic        deq_valid,
  output logic [9:0]  deq_cell,
  output logic        deq_read,
  output logic        deq_sop,
  output logic        deq_eop,
  input  logic        deq_credit,
  input  logic [15:0] cfg_margin,
  input  logic [15:0] cfg_window,
  input  logic [9:0]  cfg_reserve,
  input  logic [9:0]  cfg_cell_limit,
  input  logic [15:0] cfg_timeout,
  output logic [15:0] stat_threshold,
  output logic [10:0] stat_occupancy,
  output logic        stat_low_free,
  output logic        ev_late,
  output logic        ev_ahead,
  output logic        ev_clamp,
  output logic        ev_lag_stall,
  output logic        ev_evict,
  output logic        ev_limit,
  output logic        ev_timeout,
  output logic        ev_discard,
  output logic        ev_pkts_drop,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // rst_n is registered like every other input, so the reset tree of the
  // partition has a whole cycle.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  logic [15:0] time_q;
  logic        ins_valid_q;
  logic [9:0]  ins_cell_q;
  logic [15:0] ins_ts_q;
  logic [9:0]  ins_desc_q;
  logic        ins_far_q;
  logic [15:0] ins_far_ts_q;
  logic        ins_hold_q;
  logic        deq_credit_q;
  logic [15:0] cfg_margin_q;
  logic [15:0] cfg_window_q;
  logic [9:0]  cfg_reserve_q;
  logic [9:0]  cfg_cell_limit_q;
  logic [15:0] cfg_timeout_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ins_valid_q  <= 1'b0;
      ins_far_q    <= 1'b0;
      ins_hold_q   <= 1'b0;
      deq_credit_q <= 1'b0;
    end else begin
      ins_valid_q  <= ins_valid;
      ins_far_q    <= ins_far;
      ins_hold_q   <= ins_hold;
      deq_credit_q <= deq_credit;
    end
  end

  always_ff @(posedge clk) begin
    time_q           <= time_now;
    ins_cell_q       <= ins_cell;
    ins_ts_q         <= ins_ts;
    ins_desc_q       <= {ins_ctx, ins_sop, ins_eop};
    ins_far_ts_q     <= ins_far_ts;
    cfg_margin_q     <= cfg_margin;
    cfg_window_q     <= cfg_window;
    cfg_reserve_q    <= cfg_reserve;
    cfg_cell_limit_q <= cfg_cell_limit;
    cfg_timeout_q    <= cfg_timeout;
  end

  // ==========================================================================
  // Calendar
  // ==========================================================================

  logic [15:0] reference;
  logic [15:0] threshold;
  logic [14:0] delay_max;
  logic [15:0] threshold_low;
  logic        clamp;
  logic        sample_valid;
  logic [14:0] sample_delay;
  logic        hold;
  logic        inject;
  logic        release_valid;
  logic [9:0]  release_cell;
  logic [9:0]  release_desc;
  logic        ahead;
  logic        late;
  logic        lag_high;
  logic [15:0] window_limit;
  logic        window_open;

  rsq_cal_threshold u_threshold (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reference     (reference),
    .sample_valid  (sample_valid),
    .sample_delay  (sample_delay),
    .cfg_margin    (cfg_margin_q),
    .cfg_window    (cfg_window_q),
    .threshold     (threshold),
    .delay_max     (delay_max),
    .threshold_low (threshold_low),
    .clamp         (clamp)
  );

  rsq_cal_walk u_walk (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .time_now      (time_q),
    .threshold     (threshold),
    .delay_max     (delay_max),
    .threshold_low (threshold_low),
    .far_valid     (ins_far_q),
    .far_ts        (ins_far_ts_q),
    .merge_held    (ins_hold_q),
    .reference     (reference),
    .window_limit  (window_limit),
    .window_open   (window_open),
    .insert_valid  (ins_valid_q),
    .insert_cell   (ins_cell_q),
    .insert_ts     (ins_ts_q),
    .insert_desc   (ins_desc_q),
    .hold          (hold),
    .inject        (inject),
    .release_valid (release_valid),
    .release_cell  (release_cell),
    .release_desc  (release_desc),
    .sample_valid  (sample_valid),
    .sample_delay  (sample_delay),
    .ahead         (ahead),
    .late          (late),
    .lag_high      (lag_high)
  );

  // ==========================================================================
  // Reassembly and packet FIFO
  // ==========================================================================

  logic [10:0]  occupancy;
  logic         low_free;
  logic         push_first;
  logic [22:0]  push_first_entry;
  logic         push_second;
  logic [22:0]  push_second_entry;
  logic [5:0]   fifo_free;
  logic         head_valid;
  logic [22:0]  head_entry;
  logic         pop;
  logic         evict_done;
  logic         walker_busy;
  logic         walker_blocked;
  logic         output_waiting;
  logic         backpressure;
  logic         plink_wen;
  logic [9:0]   plink_waddr;
  logic [9:0]   plink_wdata;
  logic         plink_ren;
  logic [6:0]   plink_raddr;
  logic [127:0] plink_rdata;
  logic         evict;
  logic         limit;
  logic         timeout;
  logic         discard;
  logic         pkts_drop;

  // Packets that will free slots, and backpressure at the walk or output
  assign output_waiting = head_valid || walker_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      backpressure <= 1'b0;
    else
      backpressure <= lag_high || walker_blocked;
  end

  rsq_reasm u_reasm (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .release_valid     (release_valid),
    .release_cell      (release_cell),
    .release_desc      (release_desc),
    .hold              (hold),
    .inject            (inject),
    .cfg_reserve       (cfg_reserve_q),
    .cfg_cell_limit    (cfg_cell_limit_q),
    .cfg_timeout       (cfg_timeout_q),
    .occupancy         (occupancy),
    .low_free          (low_free),
    .push_first        (push_first),
    .push_first_entry  (push_first_entry),
    .push_second       (push_second),
    .push_second_entry (push_second_entry),
    .fifo_free         (fifo_free),
    .evict_done        (evict_done),
    .output_waiting    (output_waiting),
    .backpressure      (backpressure),
    .plink_wen         (plink_wen),
    .plink_waddr       (plink_waddr),
    .plink_wdata       (plink_wdata),
    .ev_evict          (evict),
    .ev_limit          (limit),
    .ev_timeout        (timeout),
    .ev_discard        (discard),
    .ev_pkts_drop      (pkts_drop)
  );

  rsq_reasm_fifo u_fifo (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .push_first        (push_first),
    .push_first_entry  (push_first_entry),
    .push_second       (push_second),
    .push_second_entry (push_second_entry),
    .pop               (pop),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .free              (fifo_free)
  );

  // ==========================================================================
  // PLINK, next cell of a packet
  // ==========================================================================

  // Cell id: macro id[9], row id[8:2], lane id[1:0]
  for (genvar m = 0; m < 2; m++) begin : g_plink
    rsq_rf_128x64 u_plink (
      .rclk      (clk),
      .wclk      (clk),
      .scan_en   (scan_en),
      .ren_in    (plink_ren),
      .raddr_in  (plink_raddr),
      .rdata_out (plink_rdata[m*64 +: 64]),
      .wen_in    (plink_wen && plink_waddr[9] == 1'(m)),
      .waddr_in  (plink_waddr[8:2]),
      .wdata_in  ({4{6'd0, plink_wdata}}),
      .wmask_in  (64'(10'h3ff) << (16 * int'(plink_waddr[1:0])))
    );
  end

  // ==========================================================================
  // Output walker
  // ==========================================================================

  rsq_owalk u_owalk (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .pop           (pop),
    .plink_ren     (plink_ren),
    .plink_raddr   (plink_raddr),
    .plink_rdata   (plink_rdata),
    .credit        (deq_credit_q),
    .evict_done    (evict_done),
    .busy          (walker_busy),
    .blocked       (walker_blocked),
    .deq_ann_valid (deq_ann_valid),
    .deq_ann_bank  (deq_ann_bank),
    .deq_valid     (deq_valid),
    .deq_cell      (deq_cell),
    .deq_read      (deq_read),
    .deq_sop       (deq_sop),
    .deq_eop       (deq_eop)
  );

  // ==========================================================================
  // Occupancy and output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      occupancy <= '0;
    else
      occupancy <= occupancy + 11'(ins_valid_q) - 11'(deq_valid);
  end

  always_ff @(posedge clk) begin
    ins_limit <= window_limit;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ins_stall      <= 1'b0;
      ins_open       <= 1'b0;
      ev_late        <= 1'b0;
      ev_ahead       <= 1'b0;
      ev_clamp       <= 1'b0;
      ev_lag_stall   <= 1'b0;
      ev_evict       <= 1'b0;
      ev_limit       <= 1'b0;
      ev_timeout     <= 1'b0;
      ev_discard     <= 1'b0;
      ev_pkts_drop   <= 1'b0;
      stat_threshold <= MARGIN_DEFAULT;
      stat_occupancy <= '0;
      stat_low_free  <= 1'b0;
    end else begin
      ins_stall      <= lag_high;
      ins_open       <= window_open;
      ev_late        <= late;
      ev_ahead       <= ahead;
      ev_clamp       <= clamp;
      ev_lag_stall   <= ins_stall;
      ev_evict       <= evict;
      ev_limit       <= limit;
      ev_timeout     <= timeout;
      ev_discard     <= discard;
      ev_pkts_drop   <= pkts_drop;
      stat_threshold <= threshold;
      stat_occupancy <= occupancy;
      stat_low_free  <= low_free;
    end
  end

endmodule
