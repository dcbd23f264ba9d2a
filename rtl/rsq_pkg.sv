// ----------------------------------------------------------------------------
// rsq_pkg.sv
// Shared sizes and register map of the slice
// ----------------------------------------------------------------------------

package rsq_pkg;

  // Cell and buffer sizes
  localparam int CELL_BITS      = 512;
  localparam int CODE_BITS      = 576;
  localparam int BEAT_BITS      = 128;
  localparam int BEATS          = 4;
  localparam int PLANES         = 4;
  localparam int SLOTS          = 256;
  localparam int CELL_ID_BITS   = 10;
  localparam int CONTEXTS       = 256;

  // Header fields, bit positions in the cell
  localparam int HDR_TS_LSB     = 0;
  localparam int HDR_SRC_LSB    = 16;
  localparam int HDR_PRIO_LSB   = 22;
  localparam int HDR_SOP        = 24;
  localparam int HDR_EOP        = 25;
  localparam int HDR_BYTES_LSB  = 26;
  localparam int HDR_SEQ_LSB    = 32;

  // Credit loops
  localparam int PLANE_CREDITS  = 6;
  localparam int RX_QUEUE_DEPTH = 6;
  localparam int FS_CREDITS     = 4;
  localparam int OUT_CREDITS    = 12;

  // Calendar
  localparam int CAL_BUCKETS    = 512;
  localparam int CAL_GUARD      = 16;
  localparam int CAL_AHEAD      = 16;
  localparam int CAL_FREEZE     = 8;
  localparam int CAL_SLACK      = 168;
  localparam int CAL_LAG_LIMIT  = CAL_BUCKETS - CAL_GUARD - CAL_AHEAD - CAL_FREEZE;
  localparam int CAL_T_LIMIT    = CAL_LAG_LIMIT - CAL_SLACK;

  // Ingress bus
  localparam int IBUS_BITS      = 640;

  // Scan chains
  localparam int BANK_CHAINS    = 8;
  localparam int CAL_CHAINS     = 8;
  localparam int TOP_CHAINS     = 4;
  localparam int SCAN_CHAINS    = 44;

  // Register map, byte addresses
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_MARGIN      = 12'h010;
  localparam logic [11:0] REG_WINDOW      = 12'h014;
  localparam logic [11:0] REG_RESERVE     = 12'h018;
  localparam logic [11:0] REG_CELL_LIMIT  = 12'h01C;
  localparam logic [11:0] REG_TIMEOUT     = 12'h020;
  localparam logic [11:0] REG_ECC_INJECT  = 12'h024;
  localparam logic [11:0] REG_THRESHOLD   = 12'h030;
  localparam logic [11:0] REG_OCCUPANCY   = 12'h034;
  localparam logic [11:0] REG_COUNTER0    = 12'h100;

  localparam logic [31:0] ID_VALUE        = 32'h5253_5101;

  // Event counters, index from REG_COUNTER0 in words
  localparam int EV_CRC_DROP0   = 0;
  localparam int EV_CRC_DROP1   = 1;
  localparam int EV_CRC_DROP2   = 2;
  localparam int EV_CRC_DROP3   = 3;
  localparam int EV_CELLS_IN    = 4;
  localparam int EV_LATE        = 5;
  localparam int EV_AHEAD       = 6;
  localparam int EV_CLAMP       = 7;
  localparam int EV_LAG_STALL   = 8;
  localparam int EV_EVICT       = 9;
  localparam int EV_LIMIT       = 10;
  localparam int EV_TIMEOUT     = 11;
  localparam int EV_DISCARD     = 12;
  localparam int EV_ECC_CORR    = 13;
  localparam int EV_ECC_UNCORR  = 14;
  localparam int EV_PKTS_OUT    = 15;
  localparam int EV_CELLS_OUT   = 16;
  localparam int EV_PKTS_DROP   = 17;
  localparam int COUNTERS       = 18;

  // Register defaults
  localparam logic [15:0] MARGIN_DEFAULT     = 16'd16;
  localparam logic [15:0] WINDOW_DEFAULT     = 16'd1024;
  localparam logic [9:0]  RESERVE_DEFAULT    = 10'd64;
  localparam logic [9:0]  CELL_LIMIT_DEFAULT = 10'd512;
  localparam logic [15:0] TIMEOUT_DEFAULT    = 16'd16384;

endpackage
