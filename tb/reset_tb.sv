// ============================================================================
// reset_tb.sv
// Control outputs after reset from an unknown start
// ============================================================================

module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int  OUTPUTS       = 4;
  localparam real PERIOD        = 12.0;
  localparam int  UNKNOWN_EDGES = 3;
  localparam int  AFTER_EDGES   = 40;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  cla_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // --------------------------------------------------------------------------
  // Outputs checked
  // --------------------------------------------------------------------------
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser"};
  logic  values [OUTPUTS];
  bit    low_in_reset [OUTPUTS] = '{1'b1, 1'b1, 1'b0, 1'b0};
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    high_in_reset [OUTPUTS];

  always_comb begin
    values[0] = s_axis_tready;
    values[1] = m_axis_tvalid;
    values[2] = m_axis_tlast;
    values[3] = m_axis_tuser;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int reset_edges;
    int failed;

    reset_edges = 4;
    void'($value$plusargs("reset_edges=%d", reset_edges));

    // Unknown start: every input and every register unknown
    rst_n         = 1'bx;
    scan_en       = 1'bx;
    scan_in       = 'x;
    s_axis_tdata  = 'x;
    s_axis_tvalid = 1'bx;
    s_axis_tlast  = 1'bx;
    s_axis_tuser  = 1'bx;
    m_axis_tready = 1'bx;
    repeat (UNKNOWN_EDGES) @(posedge clk);

    // Reset of the minimum length, inputs idle
    @(negedge clk);
    scan_en       = 1'b0;
    scan_in       = '0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
    m_axis_tready = 1'b1;
    if (reset_edges > 0) begin
      rst_n = 1'b0;
      for (int e = 1; e <= reset_edges; e++) begin
        @(posedge clk);
        @(negedge clk);
        sample(e, 1);
      end
    end
    rst_n = 1'b1;

    // After reset
    for (int e = 1; e <= AFTER_EDGES; e++) begin
      @(posedge clk);
      @(negedge clk);
      sample(reset_edges + e, 0);
    end

    // Results
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        $error("FAIL reset %s: unknown at %0d of %0d falling edges from the start of reset, first at %0d",
               names[i], unknown[i], reset_edges + AFTER_EDGES, first_unknown[i]);
        failed++;
      end else if (high_in_reset[i] != 0) begin
        $error("FAIL reset %s: high at %0d samples while rst_n was low", names[i], high_in_reset[i]);
        failed++;
      end else begin
        $display("PASS reset %s: known at every falling edge from the start of reset%s", names[i],
                 low_in_reset[i] ? ", low while rst_n was low" : "");
      end
    end
    $display("RESET %s: %0d edges of reset, %0d edges after, outputs %s, %s, %s, %s",
             failed ? "FAIL" : "PASS", reset_edges, AFTER_EDGES, names[0], names[1], names[2], names[3]);
    $finish;
  end

  // One sample at a falling edge, counted from the start of reset
  task automatic sample(input int edge_count, input bit in_reset);
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(values[i])) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = edge_count;
        end
        unknown[i]++;
      end else if (in_reset && low_in_reset[i] && values[i]) begin
        high_in_reset[i]++;
      end
    end
  endtask

endmodule
