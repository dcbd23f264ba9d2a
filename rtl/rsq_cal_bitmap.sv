// ----------------------------------------------------------------------------
// rsq_cal_bitmap.sv
// Bucket occupancy bitmap, summary word and word search
// ----------------------------------------------------------------------------

module rsq_cal_bitmap
  import rsq_pkg::*;
#(
  localparam int BITS  = CAL_BUCKETS,
  localparam int WIDTH = $clog2(CAL_BUCKETS),
  localparam int WORD  = 16,
  localparam int WORDS = CAL_BUCKETS / WORD,
  localparam int INDEX = $clog2(WORDS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               set_a,
  input  logic [WIDTH-1:0]   set_a_bucket,
  input  logic               set_b,
  input  logic [WIDTH-1:0]   set_b_bucket,
  input  logic               clear,
  input  logic [WIDTH-1:0]   clear_bucket,
  input  logic [WIDTH-1:0]   probe_bucket,
  output logic               probe_occupied,
  input  logic [INDEX-1:0]   word_index,
  output logic [WORD-1:0]    word_bits,
  input  logic [INDEX-1:0]   limit_index,
  output logic [INDEX-1:0]   next_index,
  output logic               next_wrap
);

  // Decoder built from a word and a bit predecode
  function automatic logic [BITS-1:0] decode(input logic [WIDTH-1:0] bucket);
    logic [WORDS-1:0] word_hot;
    logic [WORD-1:0]  bit_hot;
    logic [BITS-1:0]  hot;
    for (int w = 0; w < WORDS; w++)
      word_hot[w] = (bucket[WIDTH-1:4] == (WIDTH-4)'(w));
    for (int b = 0; b < WORD; b++)
      bit_hot[b] = (bucket[3:0] == 4'(b));
    for (int i = 0; i < BITS; i++)
      hot[i] = word_hot[i / WORD] & bit_hot[i % WORD];
    return hot;
  endfunction

  // ==========================================================================
  // Occupancy and summary
  // ==========================================================================

  logic [BITS-1:0]  occupied;
  logic [BITS-1:0]  occupied_next;
  logic [BITS-1:0]  set_hot;
  logic [BITS-1:0]  clear_hot;
  logic [WORDS-1:0] summary;
  logic [WORDS-1:0] summary_next;

  assign set_hot       = (set_a ? decode(set_a_bucket) : '0) | (set_b ? decode(set_b_bucket) : '0);
  assign clear_hot     = clear ? decode(clear_bucket) : '0;
  assign occupied_next = set_hot | (occupied & ~clear_hot);

  // The summary loads from the bitmap's next state, not its present one. A
  // summary one cycle behind would let the scan skip a bucket set by the
  // classify stage, which the write stage then leaves to the scan.
  always_comb begin
    for (int w = 0; w < WORDS; w++)
      summary_next[w] = |occupied_next[w * WORD +: WORD];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      summary  <= '0;
    end else begin
      occupied <= occupied_next;
      summary  <= summary_next;
    end
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  assign probe_occupied = occupied[probe_bucket];
  assign word_bits      = occupied[word_index * WORD +: WORD];

  // ==========================================================================
  // Word search
  // ==========================================================================

  // Next occupied word after the word index, taken circularly and only
  // before the limit index, else the limit itself. The words after the index
  // come first in the order of the search, then those that wrap past word 0,
  // so the position found holds the word and its wrap.
  logic [WORDS-1:0]   after;
  logic [WORDS-1:0]   before_limit;
  logic               limit_wraps;
  logic [2*WORDS-1:0] order;
  logic [2*WORDS-1:0] below;
  logic [2*WORDS-1:0] first_hot;
  logic [INDEX:0]     first;

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      after[i]        = (INDEX'(i) > word_index);
      before_limit[i] = (INDEX'(i) < limit_index);
    end
  end

  assign limit_wraps = (limit_index <= word_index);
  assign order       = {summary & before_limit & {WORDS{limit_wraps}},
                        summary & after & (before_limit | {WORDS{limit_wraps}})};

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 2 * WORDS; i++) begin
      below[i] = seen;
      seen     = seen || order[i];
    end
    first_hot = order & ~below;
    first     = '0;
    for (int i = 0; i < 2 * WORDS; i++)
      if (first_hot[i])
        first = first | (INDEX+1)'(i);
  end

  assign next_index = (|order) ? first[INDEX-1:0] : limit_index;
  assign next_wrap  = (|order) ? first[INDEX] : limit_wraps;

endmodule
