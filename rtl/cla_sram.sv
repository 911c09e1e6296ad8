// ============================================================================
// cla_sram.sv
// Wrapper of the 512 x 32 dual-port SRAM macro
// ============================================================================

module cla_sram
  import cla_pkg::*;
(
  input  logic                  clk,

  input  logic                  write_select_n,
  input  logic [ADDR_BITS-1:0]  write_address,
  input  logic [WORD_BITS-1:0]  write_data,

  input  logic                  read_select_n,
  input  logic [ADDR_BITS-1:0]  read_address,
  output logic [WORD_BITS-1:0]  read_data
);

  // Port 0 is written with every byte and never read
  logic [WORD_BITS-1:0] unused_port0_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
