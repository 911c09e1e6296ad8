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

  // Discard flags
  input  logic                  program_start,
  input  logic                  line_discarded,
  input  logic                  config_discarded,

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

  // --------------------------------------------------------------------------
  // Discard flags of the strip in its program
  // --------------------------------------------------------------------------
  // Loaded when the program starts, since the next strip's load can begin
  // before this strip's status word enters the FIFO. No reset is needed,
  // because every status word follows a program start.
  logic line_flag;
  logic config_flag;

  always_ff @(posedge clk) begin
    if (program_start) begin
      line_flag   <= line_discarded;
      config_flag <= config_discarded;
    end
  end

  // Count words are the user beats, and the status word is the last one.
  // The word of release 1.2 is kept as a net, so that the flags join it in
  // a metal-only change.
  (* keep *) logic [WORD_BITS-1:0] write_word;
  logic      [WORD_BITS-1:0] status_flags;

  assign write_word   = write_user ? count_word : read_data;
  assign status_flags = (write_user && write_last) ? WORD_BITS'({config_flag, line_flag}) << 9 : '0;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      storage[write_pointer] <= {write_user, write_last, write_word | status_flags};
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
  // tlast and tuser are reset with tvalid, so that no control output of the
  // block is unknown after reset; the data bits are not.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
    end else begin
      m_axis_tvalid <= pop || (m_axis_tvalid && !m_axis_tready);
      if (pop) begin
        {m_axis_tuser, m_axis_tlast} <= storage[read_pointer][WORD_BITS+1:WORD_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= storage[read_pointer][WORD_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!reset_n)
    !(write_valid && occupancy == (POINTER_BITS+1)'(DEPTH) && !pop));

endmodule
