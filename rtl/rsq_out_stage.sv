// ----------------------------------------------------------------------------
// rsq_out_stage.sv
// Output register, output FIFO and output credits
// ----------------------------------------------------------------------------

module rsq_out_stage
  import rsq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Returned cell
  input  logic                 ret_valid,
  input  logic [CELL_BITS-1:0] ret_data,
  input  logic                 ret_sop,
  input  logic                 ret_eop,
  input  logic                 ret_err,

  // Packet port
  output logic [CELL_BITS-1:0] pkt_data,
  output logic                 pkt_valid,
  input  logic                 pkt_ready,
  output logic                 pkt_sop,
  output logic                 pkt_eop,
  output logic                 pkt_err,
  output logic [5:0]           pkt_bytes,

  // Credits and events
  output logic                 deq_credit,
  output logic                 ev_packet_out
);

  // The output register holds one of the OUT_CREDITS beats in flight, so
  // the FIFO needs one entry fewer.
  localparam int DEPTH = OUT_CREDITS - 1;
  localparam int WIDTH = CELL_BITS + 3;

  // ==========================================================================
  // Flow control
  // ==========================================================================

  logic             output_free;
  logic             fifo_filled;
  logic             push;
  logic             pop;
  logic             load;
  logic [WIDTH-1:0] return_beat;
  logic [WIDTH-1:0] fifo_head;
  logic             return_gap;

  assign output_free = !pkt_valid || pkt_ready;
  assign pop         = output_free && fifo_filled;
  assign push        = ret_valid && !(output_free && !fifo_filled);
  assign load        = output_free && (fifo_filled || ret_valid);
  assign return_beat = {ret_err || return_gap, ret_eop, ret_sop, ret_data};

  // ==========================================================================
  // Cell sequence check
  // ==========================================================================

  // The cells of a packet return back to back, so the number held from the
  // last return belongs to the cell before. A gap marks its own beat and the
  // rest of the packet, and the eop beat therefore always shows it.
  logic [7:0] return_sequence;
  logic [7:0] last_sequence;
  logic       sequence_gap;
  logic       gap_in_packet;

  assign return_sequence = ret_data[HDR_SEQ_LSB +: 8];
  assign sequence_gap    = return_sequence != last_sequence + 8'd1;
  assign return_gap      = !ret_sop && (gap_in_packet || sequence_gap);

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      last_sequence <= return_sequence;
      gap_in_packet <= return_gap;
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0]            read_select;
  logic [$clog2(DEPTH+1)-1:0]  count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};

      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};

      if (push && !pop)
        count <= count + 1'b1;
      else if (!push && pop)
        count <= count - 1'b1;
    end
  end

  assign fifo_filled = (count != '0);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    rsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= return_beat;
    end

    assign entry[i] = stored;
  end

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < DEPTH; i++)
      fifo_head |= entry[i] & {WIDTH{read_select[i]}};
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // An empty FIFO is bypassed, so a returned cell reaches the port in the
  // cycle after the return register.
  logic output_clk;

  rsq_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      pkt_valid <= 1'b0;
    else if (output_free)
      pkt_valid <= fifo_filled || ret_valid;
  end

  always_ff @(posedge output_clk) begin
    {pkt_err, pkt_eop, pkt_sop, pkt_data} <= fifo_filled ? fifo_head : return_beat;
  end

  assign pkt_bytes = pkt_data[HDR_BYTES_LSB+5:HDR_BYTES_LSB];

  // ==========================================================================
  // Credits and events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_credit    <= 1'b0;
      ev_packet_out <= 1'b0;
    end else begin
      deq_credit    <= pkt_valid && pkt_ready;
      ev_packet_out <= pkt_valid && pkt_ready && pkt_eop;
    end
  end

  // Credit bound
  // The checks start at the first reset, because the registers power up at
  // any value and the reset can reach this module through a register.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking)
      assert (!(push && !pop && count == DEPTH[$clog2(DEPTH+1)-1:0])) else $error("output FIFO overflow");
  end

endmodule
