// ----------------------------------------------------------------------------
// fakeram_256x64.sv
// Simulation model of the kit's 256x64 single-port macro
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  bit          upsets;

  // Soft upsets, for the testbench's error run only. With +ram_upsets, each
  // 32-bit half of a written word whose top byte is 0xA4, 0xA8 or 0xAC is
  // stored with one, two or three bits inverted. Bits 5:0 of the bytes
  // below the tag, from the highest down, give the bit numbers.
  initial upsets = $test$plusargs("ram_upsets");

  function automatic logic [63:0] upset_mask(logic [63:0] word);
    logic [63:0] mask;
    int          flips;

    mask = '0;
    for (int half = 0; half < 2; half++) begin
      case (word[32*half + 24 +: 8])
        8'hA4:   flips = 1;
        8'hA8:   flips = 2;
        8'hAC:   flips = 3;
        default: flips = 0;
      endcase
      for (int k = 0; k < flips; k++)
        mask[word[32*half + 16 - 8*k +: 6]] = ~mask[word[32*half + 16 - 8*k +: 6]];
    end

    return mask;
  endfunction

  // A write replaces the row. The kit's own model ORs the new word into the
  // old one, which would hide every second write to a slot.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= upsets ? (wd_in ^ upset_mask(wd_in)) : wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
