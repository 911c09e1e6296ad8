// ============================================================================
// cla_crossbar.sv
// Registered 8 x 8 word crossbar
// ============================================================================

module cla_crossbar
  import cla_pkg::*;
(
  input  logic                             clk,
  input  logic [BANKS-1:0][WORD_BITS-1:0]  in_data,
  input  logic [BANKS-1:0][2:0]            select,
  output logic [BANKS-1:0][WORD_BITS-1:0]  out_data
);

  always_ff @(posedge clk) begin
    for (int i = 0; i < BANKS; i++) begin
      out_data[i] <= in_data[select[i]];
    end
  end

endmodule
