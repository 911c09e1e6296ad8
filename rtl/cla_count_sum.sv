// ============================================================================
// cla_count_sum.sv
// Row, pass and entry totals and count words
// ============================================================================

module cla_count_sum
  import cla_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  // Row counts of the partitions
  input  logic [PARTITIONS-1:0][COUNT_BITS-1:0] count_value,
  input  logic [PARTITIONS-1:0]                 count_changed,
  input  logic [PARTITIONS-1:0]                 count_valid,

  // Pass boundaries, in the cycle of count_valid
  input  logic                                  row_first,
  input  logic                                  row_last,
  input  logic [3:0]                            row_entry,
  input  logic                                  row_entry_last,

  // Iteration result
  output logic                                  iteration_done,
  output logic                                  iteration_changed,

  // Count words
  input  logic [3:0]                            word_index,
  input  logic                                  word_status,
  input  logic [7:0]                            iterations_ran,
  input  logic                                  stopped,
  output logic [WORD_BITS-1:0]                  count_word
);

  localparam int PAIR_SUM_BITS = COUNT_BITS + 1;
  localparam int ROW_SUM_BITS  = COUNT_BITS + 2;
  localparam int ENTRIES       = 16;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0][COUNT_BITS-1:0] value_q;
  logic                                  changed_q;
  logic                                  valid_q;
  logic                                  first_q;
  logic                                  last_q;
  logic [3:0]                            entry_q;
  logic                                  entry_last_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= count_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    value_q      <= count_value;
    changed_q    <= |count_changed;
    first_q      <= row_first;
    last_q       <= row_last;
    entry_q      <= row_entry;
    entry_last_q <= row_entry_last;
  end

  // --------------------------------------------------------------------------
  // Changed flag of an iteration
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      iteration_changed <= 1'b0;
      iteration_done    <= 1'b0;
    end else begin
      if (valid_q) begin
        if (first_q && entry_q == '0) begin
          iteration_changed <= changed_q;
        end else begin
          iteration_changed <= iteration_changed | changed_q;
        end
      end
      iteration_done <= valid_q && last_q && entry_last_q;
    end
  end

  // --------------------------------------------------------------------------
  // Row total
  // --------------------------------------------------------------------------
  logic [1:0][PAIR_SUM_BITS-1:0] pair_sum;
  logic                          pair_valid;
  logic                          pair_first;
  logic                          pair_last;
  logic [3:0]                    pair_entry;
  logic [ROW_SUM_BITS-1:0]       row_total;
  logic                          row_valid;
  logic                          row_first_q;
  logic                          row_last_q;
  logic [3:0]                    row_entry_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      row_valid  <= 1'b0;
    end else begin
      pair_valid <= valid_q;
      row_valid  <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_sum[0] <= PAIR_SUM_BITS'(value_q[0]) + PAIR_SUM_BITS'(value_q[1]);
    pair_sum[1] <= PAIR_SUM_BITS'(value_q[2]) + PAIR_SUM_BITS'(value_q[3]);
    pair_first  <= first_q;
    pair_last   <= last_q;
    pair_entry  <= entry_q;
    row_total   <= ROW_SUM_BITS'(pair_sum[0]) + ROW_SUM_BITS'(pair_sum[1]);
    row_first_q <= pair_first;
    row_last_q  <= pair_last;
    row_entry_q <= pair_entry;
  end

  // --------------------------------------------------------------------------
  // Pass and entry totals
  // --------------------------------------------------------------------------
  // The carry into the upper bits of the pass total is added one cycle
  // later to keep the accumulator short. Rows are at least two cycles
  // apart, so the upper bits are current before the next row.
  localparam int UPPER_BITS = TOTAL_BITS - ROW_SUM_BITS;

  logic [ROW_SUM_BITS:0]   lower_sum;
  logic [ROW_SUM_BITS-1:0] lower_total;
  logic [UPPER_BITS-1:0]   upper_total;
  logic                    carry;
  logic                    upper_clear;
  logic [1:0]              store_pending;
  logic [3:0]              store_entry;
  logic [TOTAL_BITS-1:0]   entry_total [ENTRIES];

  always_comb begin
    if (row_first_q) begin
      lower_sum = {1'b0, row_total};
    end else begin
      lower_sum = {1'b0, lower_total} + {1'b0, row_total};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      carry         <= 1'b0;
      upper_clear   <= 1'b0;
      store_pending <= '0;
    end else begin
      carry         <= row_valid && lower_sum[ROW_SUM_BITS];
      upper_clear   <= row_valid && row_first_q;
      store_pending <= {store_pending[0], row_valid && row_last_q};
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      lower_total <= lower_sum[ROW_SUM_BITS-1:0];
      store_entry <= row_entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (upper_clear) begin
      upper_total <= '0;
    end else begin
      upper_total <= upper_total + UPPER_BITS'(carry);
    end
  end

  always_ff @(posedge clk) begin
    if (store_pending[1]) begin
      entry_total[store_entry] <= {upper_total, lower_total};
    end
  end

  // --------------------------------------------------------------------------
  // Count words
  // --------------------------------------------------------------------------
  always_comb begin
    if (word_status) begin
      count_word = {4'hF, 19'd0, stopped, iterations_ran};
    end else begin
      count_word = {4'd0, word_index, 6'd0, entry_total[word_index]};
    end
  end

endmodule
