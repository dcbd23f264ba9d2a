// ----------------------------------------------------------------------------
// rsq_bank_rx_queue.sv
// Six-cell receive queue with registered head
// ----------------------------------------------------------------------------

module rsq_bank_rx_queue
  import rsq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           bank_id,
  input  logic                 push,
  input  logic [CODE_BITS-1:0] push_data,
  input  logic                 rx_take,
  output logic                 rx_valid,
  output logic [CODE_BITS-1:0] rx_data,
  output logic                 pop
);

  // The head register drives rx_data and is the sixth entry, so the
  // output comes from a flip-flop without a seventh cell of storage.
  localparam int STORE_DEPTH = RX_QUEUE_DEPTH - 1;

  logic                   take;
  logic [STORE_DEPTH-1:0] read_select;
  logic [STORE_DEPTH-1:0] write_select;
  logic [2:0]             store_count;
  logic                   store_empty;
  logic [CODE_BITS-1:0]   store_data [STORE_DEPTH];
  logic [CODE_BITS-1:0]   store_head;
  logic                   push_to_head;
  logic                   store_write;
  logic                   store_read;
  logic                   head_load;
  logic                   head_clk;
  logic [STORE_DEPTH-1:0] entry_load;
  logic [STORE_DEPTH-1:0] entry_clk;

  // Take register
  always_ff @(posedge clk) begin
    if (!rst_n)
      take <= 1'b0;
    else
      take <= rx_take;
  end

  // Queue control
  assign store_empty  = (store_count == 3'd0);
  assign pop          = take & rx_valid;
  assign push_to_head = push & (~rx_valid | (pop & store_empty));
  assign store_write  = push & ~push_to_head;
  assign store_read   = pop & ~store_empty;
  assign head_load    = push_to_head | store_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid     <= 1'b0;
      store_count  <= 3'd0;
      read_select  <= STORE_DEPTH'(1);
      write_select <= STORE_DEPTH'(1);
    end else begin
      if (head_load)
        rx_valid <= 1'b1;
      else if (pop)
        rx_valid <= 1'b0;

      store_count <= store_count + 3'(store_write) - 3'(store_read);

      if (store_read)
        read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};

      if (store_write)
        write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
    end
  end

  // Store entries
  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    assign entry_load[e] = store_write & write_select[e];

    rsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [CODE_BITS-1:0] entry_data;

    always_ff @(posedge entry_clk[e]) begin
      entry_data <= push_data;
    end

    assign store_data[e] = entry_data;
  end

  // Head register
  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE_DEPTH; e++)
      store_head = store_head | (store_data[e] & {CODE_BITS{read_select[e]}});
  end

  rsq_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rx_data <= store_empty ? push_data : store_head;
  end

  // Protocol checks
  // The checks start at the first reset, because the registers power up at
  // any value and the reset can reach this module through a register.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!take || rx_valid)
        else $error("bank %0d: rx_take with an empty receive queue", bank_id);
      assert (!(push && rx_valid && !pop && store_count == 3'(STORE_DEPTH)))
        else $error("bank %0d: receive queue overflow", bank_id);
    end
  end

endmodule
