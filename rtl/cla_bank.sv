// ============================================================================
// cla_bank.sv
// Port, read and write registers of one bank
// ============================================================================

module cla_bank
  import cla_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  read_enable,
  input  logic [ADDR_BITS-1:0]  read_address,
  output logic [WORD_BITS-1:0]  read_data,

  input  logic                  write_enable,
  input  logic [ADDR_BITS-1:0]  write_address,
  input  logic [WORD_BITS-1:0]  write_data
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic                 read_select_n;
  logic [ADDR_BITS-1:0] port_read_address;
  logic                 write_select_n;
  logic [ADDR_BITS-1:0] port_write_address;
  logic [WORD_BITS-1:0] port_write_data;
  logic                 read_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_select_n  <= 1'b1;
      write_select_n <= 1'b1;
      read_pending   <= 1'b0;
    end else begin
      read_select_n  <= !read_enable;
      write_select_n <= !write_enable;
      read_pending   <= !read_select_n;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      port_read_address <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      port_write_address <= write_address;
      port_write_data    <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] sram_read_data;

  cla_sram u_sram (
    .clk            (clk),
    .write_select_n (write_select_n),
    .write_address  (port_write_address),
    .write_data     (port_write_data),
    .read_select_n  (read_select_n),
    .read_address   (port_read_address),
    .read_data      (sram_read_data)
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------
  // The macro holds dout1 for a short time after the next rising edge, so this
  // register must take its clock no later than the macro's clk1 pin.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= sram_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Same-address read and write would return undefined data
  assert property (@(posedge clk) disable iff (!reset_n)
    !(!write_select_n && !read_select_n && port_write_address == port_read_address));

endmodule
