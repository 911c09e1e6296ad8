// ============================================================================
// cla_popcount.sv
// Pipelined population count of a partition row
// ============================================================================

module cla_popcount
  import cla_pkg::*;
(
  input  logic                  clk,
  input  logic [COLUMNS-1:0]    row,
  output logic [COUNT_BITS-1:0] count
);

  // Groups of 16 keep the first stage within the period at the slow corner
  localparam int GROUP_BITS       = 16;
  localparam int GROUPS           = COLUMNS / GROUP_BITS;
  localparam int GROUP_COUNT_BITS = 5;

  // --------------------------------------------------------------------------
  // Group counts
  // --------------------------------------------------------------------------
  function automatic logic [GROUP_COUNT_BITS-1:0] group_ones(input logic [GROUP_BITS-1:0] bits);
    logic [1:0] ones_2 [8];
    logic [2:0] ones_4 [4];
    logic [3:0] ones_8 [2];

    for (int i = 0; i < 8; i++) begin
      ones_2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end

    for (int i = 0; i < 4; i++) begin
      ones_4[i] = {1'b0, ones_2[2*i]} + {1'b0, ones_2[2*i+1]};
    end

    for (int i = 0; i < 2; i++) begin
      ones_8[i] = {1'b0, ones_4[2*i]} + {1'b0, ones_4[2*i+1]};
    end

    return {1'b0, ones_8[0]} + {1'b0, ones_8[1]};
  endfunction

  logic [GROUP_COUNT_BITS-1:0] group_count [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] <= group_ones(row[g*GROUP_BITS +: GROUP_BITS]);
    end
  end

  // --------------------------------------------------------------------------
  // Row sum
  // --------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] row_sum;

  always_comb begin
    row_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      row_sum = row_sum + COUNT_BITS'(group_count[g]);
    end
  end

  always_ff @(posedge clk) begin
    count <= row_sum;
  end

endmodule
