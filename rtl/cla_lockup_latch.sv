// ============================================================================
// cla_lockup_latch.sv
// Lockup latch at a scan chain end
// ============================================================================

module cla_lockup_latch (
  input  logic data_in,
  input  logic clk,
  output logic data_out
);

  // Transparent while clk is low
  sky130_fd_sc_hd__dlxtn_1 u_cell (
    .D      (data_in),
    .GATE_N (clk),
    .Q      (data_out)
  );

endmodule
