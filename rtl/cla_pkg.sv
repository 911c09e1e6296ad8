// ============================================================================
// cla_pkg.sv
// Sizes, field positions and latencies of the array
// ============================================================================

package cla_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int COLUMNS       = 160;
  localparam int PARTITIONS    = 4;
  localparam int BANKS         = 8;
  localparam int WORD_BITS     = 32;
  localparam int WORDS         = COLUMNS / WORD_BITS;
  localparam int STEP_CYCLES   = (WORDS + 1) / 2;
  localparam int MAX_ROWS      = 512 / STEP_CYCLES;
  localparam int LINE_BEATS    = PARTITIONS * WORDS;
  localparam int IMAGE_COLUMNS = PARTITIONS * COLUMNS;
  localparam int BANK_DEPTH    = 512;
  localparam int ADDR_BITS     = 9;
  localparam int HALF_BITS     = 2;
  localparam int ROW_BITS      = 9;
  localparam int BEAT_BITS     = 5;
  localparam int COUNT_BITS    = 8;
  localparam int TOTAL_BITS    = 18;

  // --------------------------------------------------------------------------
  // Operation word
  // --------------------------------------------------------------------------
  localparam int OP_BITS        = 47;
  localparam int OP_HIT         = 0;
  localparam int OP_MISS        = 9;
  localparam int OP_TABLE       = 18;
  localparam int OP_RF_A        = 34;
  localparam int OP_RF_B        = 36;
  localparam int OP_RF_DEST     = 38;
  localparam int OP_RF_WRITE    = 40;
  localparam int OP_IMAGE_KEEP  = 41;
  localparam int OP_ROW_ENABLE  = 42;
  localparam int OP_ROW_PARITY  = 43;
  localparam int OP_COL_ENABLE  = 44;
  localparam int OP_COL_PARITY  = 45;
  localparam int OP_COUNT_CHANGED = 46;

  // --------------------------------------------------------------------------
  // Configuration packets
  // --------------------------------------------------------------------------
  localparam logic [3:0] KIND_TEMPLATE = 4'd1;
  localparam logic [3:0] KIND_LOOP     = 4'd2;
  localparam logic [3:0] KIND_GEOMETRY = 4'd3;
  localparam logic [3:0] KIND_PROGRAM  = 4'd4;

  // --------------------------------------------------------------------------
  // Latencies at the partition pins
  // --------------------------------------------------------------------------
  // op_evaluate at the pins in cycle m gives the row count at the pins in m+4
  localparam int COUNT_LATENCY = 4;
  // op_out_valid at the pins in cycle q gives xbar_wr_data at the pins in q+2
  localparam int OUT_LATENCY   = 2;
  // address issue (edge 0) to the south window register (edge 5)
  localparam int READ_LATENCY  = 5;

endpackage
