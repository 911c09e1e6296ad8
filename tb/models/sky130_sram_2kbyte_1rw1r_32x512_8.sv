// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv
// Simulation model of the 512 x 32 SRAM macro
// ============================================================================

`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  // Port 0, read and write
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,

  // Port 1, read only
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // Output data is held this long (ns) after the next rising edge
  localparam int HOLD_TIME = 1;

  logic [31:0] memory [512];

  // --------------------------------------------------------------------------
  // Port 0
  // --------------------------------------------------------------------------
  logic        select_0;
  logic        write_0;
  logic [3:0]  mask_0;
  logic [8:0]  address_0;
  logic [31:0] data_0;

  always @(posedge clk0) begin
    select_0  <= !csb0;
    write_0   <= !web0;
    mask_0    <= wmask0;
    address_0 <= addr0;
    data_0    <= din0;
  end

  always @(negedge clk0) begin
    if (select_0 && write_0) begin
      for (int i = 0; i < 4; i++) begin
        if (mask_0[i]) begin
          memory[address_0][8*i +: 8] <= data_0[8*i +: 8];
        end
      end
    end
  end

  // Read data from the falling edge to shortly after the next rising edge
  always @(clk0) begin
    if (clk0) begin
      #(HOLD_TIME);
      dout0 <= 'x;
    end else if (select_0 && !write_0) begin
      dout0 <= memory[address_0];
    end
  end

  // --------------------------------------------------------------------------
  // Port 1
  // --------------------------------------------------------------------------
  logic       select_1;
  logic [8:0] address_1;

  always @(posedge clk1) begin
    select_1  <= !csb1;
    address_1 <= addr1;
  end

  always @(clk1) begin
    if (clk1) begin
      #(HOLD_TIME);
      dout1 <= 'x;
    end else if (select_1) begin
      dout1 <= memory[address_1];
    end
  end

  // --------------------------------------------------------------------------
  // Port rule
  // --------------------------------------------------------------------------
  // Port 1 must never read the address that port 0 writes in the same cycle.
  // The rule is judged only in the stream runs of the testbench (+test= other
  // than scan), because a shift loads arbitrary states into the port
  // registers of a stitched netlist. It is judged from the first edge with
  // both ports idle, which a reset gives, since the registers that drive the
  // pins are arbitrary before it.
  string run_name;
  bit    stream_run = 1'b0;
  bit    rule_armed = 1'b0;

  initial begin
    stream_run = $value$plusargs("test=%s", run_name) && run_name != "scan";
  end

  always @(posedge clk1) begin
    if (stream_run && csb0 === 1'b1 && csb1 === 1'b1) begin
      rule_armed <= 1'b1;
    end
  end

  always @(negedge clk0) begin
    if (rule_armed && select_0 && write_0 && select_1 && address_0 == address_1) begin
      $fatal(1, "%m: port 0 writes and port 1 reads address %0d in one cycle", address_0);
    end
  end

endmodule
