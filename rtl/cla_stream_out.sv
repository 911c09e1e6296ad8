// ============================================================================
// cla_stream_out.sv
// Output FIFO and output register of the result stream
// ============================================================================

module cla_stream_out
  import cla_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // FIFO write
  input  logic                  write_valid,
  input  logic                  write_last,
  input  logic                  write_user,
  input  logic [WORD_BITS-1:0]  read_data,
  input  logic [WORD_BITS-1:0]  count_word,
  output logic                  word_popped,

  // Output stream
  output logic [WORD_BITS-1:0]  m_axis_tdata,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tuser,
  input  logic                  m_axis_tready
);

  localparam int DEPTH        = 8;
  localparam int POINTER_BITS = 3;
  localparam int ENTRY_BITS   = WORD_BITS + 2;

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0]   storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   occupancy;
  logic                    pop;

  // Count words are the user beats
  always_ff @(posedge clk) begin
    if (write_valid) begin
      storage[write_pointer] <= {write_user, write_last, write_user ? count_word : read_data};
    end
  end

  assign pop = occupancy != '0 && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      word_popped   <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy   <= occupancy + (POINTER_BITS+1)'(write_valid) - (POINTER_BITS+1)'(pop);
      word_popped <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= pop || (m_axis_tvalid && !m_axis_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= storage[read_pointer];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!reset_n)
    !(write_valid && occupancy == (POINTER_BITS+1)'(DEPTH) && !pop));

endmodule
