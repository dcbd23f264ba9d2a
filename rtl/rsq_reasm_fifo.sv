// ----------------------------------------------------------------------------
// rsq_reasm_fifo.sv
// Packet FIFO of completed and errored packets
// ----------------------------------------------------------------------------

module rsq_reasm_fifo #(
  parameter  int WIDTH = 23,
  localparam int DEPTH = 32,
  localparam int INDEX = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_first,
  input  logic [WIDTH-1:0] push_first_entry,
  input  logic             push_second,
  input  logic [WIDTH-1:0] push_second_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic [INDEX:0]   free
);

  logic [INDEX-1:0] write_pointer;
  logic [INDEX-1:0] read_pointer;
  logic [INDEX:0]   fill;
  logic [INDEX-1:0] second_pointer;

  assign second_pointer = write_pointer + INDEX'(1);

  // ==========================================================================
  // Entries, each behind its own clock gate
  // ==========================================================================

  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load_first;
    logic             load_second;
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    assign load_first  = push_first && (write_pointer == INDEX'(i));
    assign load_second = push_second && (second_pointer == INDEX'(i));

    rsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_first || load_second),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= load_first ? push_first_entry : push_second_entry;
    end

    assign entry[i] = value;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer + INDEX'(push_first) + INDEX'(push_second);
      read_pointer  <= read_pointer + INDEX'(pop);
      fill          <= fill + (INDEX+1)'(push_first) + (INDEX+1)'(push_second) - (INDEX+1)'(pop);
    end
  end

  assign head_valid = (fill != '0);
  assign head_entry = entry[read_pointer];
  assign free       = (INDEX+1)'(DEPTH) - fill;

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
    if (rst_n && checking) begin
      assert (!push_second || push_first)
        else $error("packet FIFO second push without a first");
      assert (32'(fill) + 32'(push_first) + 32'(push_second) <= DEPTH)
        else $error("packet FIFO overflow");
      assert (!pop || head_valid)
        else $error("packet FIFO pop while empty");
    end
  end

endmodule
