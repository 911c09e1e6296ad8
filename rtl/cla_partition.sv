// ============================================================================
// cla_partition.sv
// Column processors, port registers and row count
// ============================================================================

module cla_partition
  import cla_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [2*WORD_BITS-1:0] xbar_rd_data,
  input  logic [OP_BITS-1:0]     op_word,
  input  logic                   op_load,
  input  logic [HALF_BITS-1:0]   op_load_half,
  input  logic                   op_south_border,
  input  logic                   op_pass_start,
  input  logic                   op_evaluate,
  input  logic                   op_first_row,
  input  logic                   op_row_parity,
  input  logic                   op_border,
  input  logic                   op_out_valid,
  input  logic [HALF_BITS-1:0]   op_out_half,

  output logic [2*WORD_BITS-1:0] xbar_wr_data,
  output logic [COUNT_BITS-1:0]  count_value,
  output logic                   count_changed,
  output logic                   count_valid,

  input  logic [2:0]             west_in,
  input  logic [2:0]             east_in,
  output logic [2:0]             west_out,
  output logic [2:0]             east_out,

  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  localparam int PAIR_BITS = 2 * WORD_BITS;
  localparam int PAIRS     = STEP_CYCLES;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic                 reset_n;
  logic                 load;
  logic                 pass_start;
  logic                 evaluate;
  logic                 out_valid;

  logic [PAIR_BITS-1:0] read_data;
  logic [OP_BITS-1:0]   operation;
  logic [HALF_BITS-1:0] load_half;
  logic                 south_border;
  logic                 first_row;
  logic                 row_parity;
  logic                 border;
  logic [HALF_BITS-1:0] out_half;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Control, synchronous reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load       <= 1'b0;
      pass_start <= 1'b0;
      evaluate   <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      load       <= op_load;
      pass_start <= op_pass_start;
      evaluate   <= op_evaluate;
      out_valid  <= op_out_valid;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    read_data    <= xbar_rd_data;
    operation    <= op_word;
    load_half    <= op_load_half;
    south_border <= op_south_border;
    first_row    <= op_first_row;
    row_parity   <= op_row_parity;
    border       <= op_border;
    out_half     <= op_out_half;
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic [PAIRS-1:0] window_clk;
  logic             plane_clk;
  logic             result_clk;
  logic             output_clk;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    cla_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (load && load_half == HALF_BITS'(p)),
      .test_enable (scan_en),
      .gated_clk   (window_clk[p])
    );
  end

  cla_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (pass_start || (evaluate && operation[OP_RF_WRITE])),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  cla_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (evaluate),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  cla_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // --------------------------------------------------------------------------
  // Operation broadcast
  // --------------------------------------------------------------------------
  // On the first row the north positions are checked once against the border
  // and masked off in the columns. This keeps the first-row select out of the
  // evaluation path of the columns.
  logic [8:0] hit;
  logic [8:0] miss;
  logic       north_match;

  assign hit  = operation[OP_HIT +: 9] & {6'h3F, {3{!first_row}}};
  assign miss = operation[OP_MISS +: 9] & {6'h3F, {3{!first_row}}};

  assign north_match = !first_row
                    || (border ? !(|operation[OP_MISS +: 3]) : !(|operation[OP_HIT +: 3]));

  // --------------------------------------------------------------------------
  // Column processors
  // --------------------------------------------------------------------------
  logic [PAIR_BITS-1:0]    south_data;
  logic [COLUMNS+1:0][2:0] window_bus;
  logic [COLUMNS-1:0]      row_result;
  logic [COLUMNS-1:0]      row_changed;

  assign south_data = south_border ? {PAIR_BITS{border}} : read_data;

  // Edge columns of the neighbours at both ends of the bus
  assign window_bus[0]         = west_in;
  assign window_bus[COLUMNS+1] = east_in;
  assign west_out              = window_bus[1];
  assign east_out              = window_bus[COLUMNS];

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    cla_column u_column (
      .window_clk             (window_clk[j / PAIR_BITS]),
      .plane_clk              (plane_clk),
      .result_clk             (result_clk),
      .south_data             (south_data[j % PAIR_BITS]),
      .west_window            (window_bus[j]),
      .east_window            (window_bus[j+2]),
      .window                 (window_bus[j+1]),
      .hit                    (hit),
      .miss                   (miss),
      .north_match            (north_match),
      .combine_table          (operation[OP_TABLE +: 16]),
      .rf_a_select            (operation[OP_RF_A +: 2]),
      .rf_b_select            (operation[OP_RF_B +: 2]),
      .rf_dest                (operation[OP_RF_DEST +: 2]),
      .image_keep             (operation[OP_IMAGE_KEEP]),
      .row_enable             (operation[OP_ROW_ENABLE]),
      .subfield_row_parity    (operation[OP_ROW_PARITY]),
      .column_enable          (operation[OP_COL_ENABLE]),
      .subfield_column_parity (operation[OP_COL_PARITY]),
      .pass_start             (pass_start),
      .row_parity             (row_parity),
      .column_parity          (1'(j % 2)),
      .result                 (row_result[j]),
      .changed                (row_changed[j])
    );
  end

  // --------------------------------------------------------------------------
  // Result output
  // --------------------------------------------------------------------------
  logic [PAIRS*PAIR_BITS-1:0] result_pairs;
  logic [PAIR_BITS-1:0]       out_pair;

  always_comb begin
    result_pairs              = '0;
    result_pairs[COLUMNS-1:0] = row_result;
  end

  always_comb begin
    out_pair = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (out_half == HALF_BITS'(p)) begin
        out_pair = result_pairs[p*PAIR_BITS +: PAIR_BITS];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    xbar_wr_data <= out_pair;
  end

  // --------------------------------------------------------------------------
  // Row count
  // --------------------------------------------------------------------------
  logic               count_select;
  logic [COLUMNS-1:0] count_bits;
  logic               row_any_changed;
  logic [2:0]         count_pipeline;

  always_ff @(posedge result_clk) begin
    count_select <= operation[OP_COUNT_CHANGED];
  end

  assign count_bits = count_select ? row_changed : row_result;

  cla_popcount u_popcount (
    .clk   (clk),
    .row   (count_bits),
    .count (count_value)
  );

  always_ff @(posedge clk) begin
    row_any_changed <= |row_changed;
    count_changed   <= row_any_changed;
  end

  // Valid flag alongside the count stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_pipeline <= '0;
    end else begin
      count_pipeline <= {count_pipeline[1:0], evaluate};
    end
  end

  assign count_valid = count_pipeline[2];

  // --------------------------------------------------------------------------
  // Scan chain ends
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 4; i++) begin : g_chain
    cla_lockup_latch u_lockup (
      .data_in  (scan_in[i]),
      .clk      (clk),
      .data_out (scan_out[i])
    );
  end

endmodule
