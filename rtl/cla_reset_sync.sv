// ============================================================================
// cla_reset_sync.sv
// Reset synchronizer held inactive during scan
// ============================================================================

module cla_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic reset_n
);

  logic stage_1;
  logic stage_2;

  // Asserted at once, released at the second rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Shifting must never reset the design
  assign reset_n = stage_2 | scan_en;

endmodule
