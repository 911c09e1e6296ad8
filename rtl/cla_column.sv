// ============================================================================
// cla_column.sv
// One column processor of a partition
// ============================================================================

module cla_column (
  input  logic        window_clk,
  input  logic        plane_clk,
  input  logic        result_clk,

  input  logic        south_data,
  input  logic [2:0]  west_window,
  input  logic [2:0]  east_window,
  output logic [2:0]  window,

  input  logic [8:0]  hit,
  input  logic [8:0]  miss,
  input  logic        north_match,
  input  logic [15:0] combine_table,
  input  logic [1:0]  rf_a_select,
  input  logic [1:0]  rf_b_select,
  input  logic [1:0]  rf_dest,
  input  logic        image_keep,
  input  logic        row_enable,
  input  logic        subfield_row_parity,
  input  logic        column_enable,
  input  logic        subfield_column_parity,

  input  logic        pass_start,
  input  logic        row_parity,
  input  logic        column_parity,

  output logic        result,
  output logic        changed
);

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  logic north;
  logic center;
  logic south;

  always_ff @(posedge window_clk) begin
    north  <= center;
    center <= south;
    south  <= south_data;
  end

  assign window = {south, center, north};

  // Neighbourhood positions
  logic [8:0] neighbourhood;

  assign neighbourhood[0] = west_window[0];
  assign neighbourhood[1] = north;
  assign neighbourhood[2] = east_window[0];
  assign neighbourhood[3] = west_window[1];
  assign neighbourhood[4] = center;
  assign neighbourhood[5] = east_window[1];
  assign neighbourhood[6] = west_window[2];
  assign neighbourhood[7] = south;
  assign neighbourhood[8] = east_window[2];

  // --------------------------------------------------------------------------
  // Evaluation
  // --------------------------------------------------------------------------
  logic [3:0] plane;
  logic       match;
  logic       rf_a;
  logic       rf_b;
  logic       combine;
  logic       in_subfield;
  logic       next_result;

  assign match = north_match && &((neighbourhood | ~hit) & (~neighbourhood | ~miss));

  // Combine table lookup
  assign rf_a    = plane[rf_a_select];
  assign rf_b    = plane[rf_b_select];
  assign combine = combine_table[{rf_b, rf_a, center, match}];

  // Subfield and result
  assign in_subfield = (!row_enable || row_parity == subfield_row_parity)
                    && (!column_enable || column_parity == subfield_column_parity);

  assign next_result = (in_subfield && !image_keep) ? combine : center;

  always_ff @(posedge result_clk) begin
    result  <= next_result;
    changed <= next_result ^ center;
  end

  // --------------------------------------------------------------------------
  // Bit-plane registers
  // --------------------------------------------------------------------------
  // The next pass can start at the edge that evaluates the last row of the
  // previous one, so the clear takes priority over the write.
  always_ff @(posedge plane_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pass_start) begin
        plane[i] <= 1'b0;
      end else if (rf_dest == 2'(i)) begin
        plane[i] <= combine;
      end
    end
  end

endmodule
