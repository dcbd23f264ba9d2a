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
  // SEC-DED code of the cell store
  // ==========================================================================

  // Data bit i of a word takes the i-th codeword position from 3 to 71 that
  // is not a power of two. Check bit k, for k from 0 to 6, sits at position
  // 2^k, and check bit 7 at position 0 holds the parity of the whole word.
  function automatic int code_position(int index);
    int found = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) == 0)
        continue;
      if (found == index)
        return position;
      found++;
    end
    return -1;
  endfunction

  // Data bit at a position that is not a power of two
  function automatic int code_index(int position);
    int index = position - 3;
    for (int power = 4; power < position; power *= 2)
      index--;
    return index;
  endfunction

  function automatic logic [7:0] check_byte(logic [63:0] word);
    logic [7:0] check;
    int         index;
    check = '0;
    index = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) == 0)
        continue;
      if (word[index])
        check[6:0] ^= 7'(position);
      index++;
    end
    check[7] = (^word) ^ (^check[6:0]);
    return check;
  endfunction

  // One word as the store returns it, by its syndrome and parity
  function automatic logic [63:0] decode_word(logic [63:0] word, logic [7:0] check,
                                              output bit corrected, output bit uncorrectable);
    logic [7:0] fresh;
    logic [6:0] syndrome;
    bit         parity;
    int         index;

    fresh          = check_byte(word);
    syndrome       = check[6:0] ^ fresh[6:0];
    parity         = ^{check, word};
    corrected      = 1'b0;
    uncorrectable  = 1'b0;
    if (!parity)
      uncorrectable = syndrome != 7'd0;
    else if (int'(syndrome) >= 72)
      uncorrectable = 1'b1;
    else begin
      corrected = 1'b1;
      index = code_index(int'(syndrome));
      if ((syndrome & (syndrome - 7'd1)) != 7'd0)
        word[index] = ~word[index];
    end
    return word;
  endfunction

  // Soft upsets of the cell-store model under +ram_upsets: each 32-bit half
  // of a written word whose top byte is a tag is stored with one, two or
  // three bits inverted, numbered by bits 5:0 of the bytes below the tag.
  function automatic int upset_flips(logic [7:0] value);
    case (value)
      8'hA4:   return 1;
      8'hA8:   return 2;
      8'hAC:   return 3;
      default: return 0;
    endcase
  endfunction

  function automatic logic [7:0] upset_tag(int flips);
    return 8'hA0 + 8'(4 * flips);
  endfunction

  function automatic logic [63:0] upset_mask(logic [63:0] word);
    logic [63:0] mask;
    mask = '0;
    for (int half = 0; half < 2; half++)
      for (int k = 0; k < upset_flips(word[32*half + 24 +: 8]); k++)
        mask[word[32*half + 16 - 8*k +: 6]] ^= 1'b1;
    return mask;
  endfunction

  // A cell as the store returns it. The check bytes are made from the cell
  // as received, ECC_INJECT flips data bits 0 and 1 as the cell is written,
  // and the model's upsets act on the words as they are stored.
  function automatic logic [511:0] read_back(logic [511:0] received, logic [1:0] injected, bit upsets,
                                             output bit corrected, output bit uncorrectable);
    logic [63:0]  words [8];
    logic [63:0]  checks;
    logic [511:0] data;
    bit           word_corrected;
    bit           word_uncorrectable;

    for (int w = 0; w < 8; w++) begin
      words[w]         = received[64*w +: 64];
      checks[8*w +: 8] = check_byte(words[w]);
    end
    words[0][1:0] ^= injected;
    if (upsets) begin
      for (int w = 0; w < 8; w++)
        words[w] ^= upset_mask(words[w]);
      checks ^= upset_mask(checks);
    end

    corrected     = 1'b0;
    uncorrectable = 1'b0;
    for (int w = 0; w < 8; w++) begin
      data[64*w +: 64] = decode_word(words[w], checks[8*w +: 8], word_corrected, word_uncorrectable);
      corrected       |= word_corrected;
      uncorrectable   |= word_uncorrectable;
    end
    return data;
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
    bit           ecc_single;
    bit           ecc_double;
    int           flip_count [8];
    int           flip_bit   [8][3];
    int           check_count;
    int           check_bit  [2];
    bit           read_known;
    logic [511:0] read_data;
    bit           read_corrected;
    bit           read_uncorrectable;
    logic [15:0]  timestamp;
    logic [511:0] data;
    int           first_cycle;
    int           last_cycle;
    int           out_cycle;
    int           credit_cycle;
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
