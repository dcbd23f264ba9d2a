// ----------------------------------------------------------------------------
// rsq_tb_pkg.sv
// Cell format, CRC and scoreboard records
// ----------------------------------------------------------------------------

package rsq_tb_pkg;

  import rsq_pkg::*;

  // ==========================================================================
  // CRC-32
  // ==========================================================================

  localparam logic [31:0] CRC_POLY    = 32'hEDB8_8320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++)
      next = next[0] ? ((next >> 1) ^ CRC_POLY) : (next >> 1);
    return next;
  endfunction

  function automatic logic [31:0] cell_crc(logic [511:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int n = 0; n < 60; n++)
      crc = crc32_byte(crc, data[8*n +: 8]);
    return ~crc;
  endfunction

  function automatic bit cell_good(logic [511:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int n = 0; n < 64; n++)
      crc = crc32_byte(crc, data[8*n +: 8]);
    return crc == CRC_RESIDUE;
  endfunction

  // ==========================================================================
  // Cell words
  // ==========================================================================

  function automatic logic [31:0] cell_header(logic [15:0] timestamp, logic [7:0] ctx,
                                              bit sop, bit eop, logic [5:0] bytes);
    logic [31:0] header;
    header                              = '0;
    header[HDR_TS_LSB +: 16]            = timestamp;
    header[HDR_SRC_LSB +: 6]            = ctx[7:2];
    header[HDR_PRIO_LSB +: 2]           = ctx[1:0];
    header[HDR_SOP]                     = sop;
    header[HDR_EOP]                     = eop;
    header[HDR_BYTES_LSB +: 6]          = bytes;
    return header;
  endfunction

  // Byte 4 is the sequence number of the cell in its context. Bytes 5 to 8
  // carry the bench's cell number, so every beat names its cell.
  localparam int SEQ_LSB = 32;
  localparam int ID_LSB  = 40;

  function automatic logic [511:0] cell_word(logic [31:0] header, logic [7:0] seq, int id, bit good);
    logic [511:0] data;
    logic [31:0]  fill;
    data         = '0;
    fill         = id * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int w = 2; w < 15; w++) begin
      fill ^= fill << 13;
      fill ^= fill >> 17;
      fill ^= fill << 5;
      data[32*w +: 32] = fill;
    end
    data[31:0]          = header;
    data[SEQ_LSB +: 8]  = seq;
    data[ID_LSB +: 32]  = id;
    data[511:480]       = cell_crc(data);
    if (!good)
      data[480 + (id % 32)] = ~data[480 + (id % 32)];
    return data;
  endfunction

  function automatic logic [7:0] word_ctx(logic [511:0] data);
    return {data[HDR_SRC_LSB +: 6], data[HDR_PRIO_LSB +: 2]};
  endfunction

  function automatic int word_id(logic [511:0] data);
    return int'(data[ID_LSB +: 32]);
  endfunction

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  class Cell;
    int           id;
    int           plane;
    logic [7:0]   ctx;
    bit           sop;
    bit           eop;
    bit           good;
    logic [5:0]   bytes;
    logic [7:0]   seq;
    int           offset;
    bit           fixed;
    int           not_before;
    bit           free_order;
    bit           ecc_double;
    logic [15:0]  timestamp;
    logic [511:0] data;
    int           first_cycle;
    int           last_cycle;
    int           out_cycle;
    bit           started;
    bit           sent;
    bit           lost;
    bit           out;
  endclass

  class Packet;
    int ids[$];
    bit skippable;
  endclass

  typedef enum int {CTX_IDLE, CTX_OPEN, CTX_DISCARD} ctx_state_t;

endpackage
