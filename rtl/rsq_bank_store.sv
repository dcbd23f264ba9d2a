// ----------------------------------------------------------------------------
// rsq_bank_store.sv
// Cell store with SEC-DED correction
// ----------------------------------------------------------------------------

module rsq_bank_store
  import rsq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           bank_id,
  input  logic                 wr_en,
  input  logic [7:0]           wr_slot,
  input  logic [CODE_BITS-1:0] wr_data,
  input  logic                 rd_en,
  input  logic                 rd_free,
  input  logic [7:0]           rd_slot,
  output logic                 rd_valid,
  output logic [CELL_BITS-1:0] rd_data,
  output logic                 rd_err,
  output logic                 ev_ecc_corr,
  output logic                 ev_ecc_uncorr,
  output logic                 free_valid,
  output logic [7:0]           free_slot
);

  localparam int MACROS = CODE_BITS / 64;
  localparam int WORDS  = CELL_BITS / 64;

  logic                 write_enable;
  logic [7:0]           write_slot;
  logic [CODE_BITS-1:0] write_data;
  logic                 read_enable;
  logic [7:0]           read_slot;
  logic                 read_pending;
  logic                 macro_enable;
  logic [7:0]           macro_address;
  logic [CODE_BITS-1:0] read_word;
  logic [CELL_BITS-1:0] corrected_data;
  logic [WORDS-1:0]     word_corrected;
  logic [WORDS-1:0]     word_uncorrectable;

  // ==========================================================================
  // Edge registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    write_slot <= wr_slot;
    write_data <= wr_data;
    read_slot  <= rd_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
      free_valid   <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_enable <= wr_en;
      read_enable  <= rd_en;
      free_valid   <= rd_free;
      read_pending <= read_enable;
    end
  end

  assign free_slot = read_slot;

  // ==========================================================================
  // Macros
  // ==========================================================================

  assign macro_enable  = write_enable | read_enable;
  assign macro_address = write_enable ? write_slot : read_slot;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    rsq_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce_in   (macro_enable),
      .we_in   (write_enable),
      .addr_in (macro_address),
      .wd_in   (write_data[64*m +: 64]),
      .rd_out  (read_word[64*m +: 64])
    );
  end

  // ==========================================================================
  // Correction
  // ==========================================================================

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    rsq_secded_dec u_decode (
      .data_in       (read_word[64*w +: 64]),
      .check_in      (read_word[CELL_BITS + 8*w +: 8]),
      .data_out      (corrected_data[64*w +: 64]),
      .corrected     (word_corrected[w]),
      .uncorrectable (word_uncorrectable[w])
    );
  end

  always_ff @(posedge clk) begin
    rd_data <= corrected_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid      <= 1'b0;
      rd_err        <= 1'b0;
      ev_ecc_corr   <= 1'b0;
      ev_ecc_uncorr <= 1'b0;
    end else begin
      rd_valid      <= read_pending;
      rd_err        <= read_pending & (|word_uncorrectable);
      ev_ecc_corr   <= read_pending & (|word_corrected);
      ev_ecc_uncorr <= read_pending & (|word_uncorrectable);
    end
  end

  // ==========================================================================
  // Port check
  // ==========================================================================

  // The checks start at the first reset, because the registers power up at
  // any value and the reset can reach this module through a register.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(read_enable && write_enable))
        else $error("bank %0d: rd_en and wr_en in one cycle", bank_id);
    end
  end

endmodule
