// ============================================================================
// scan_shift_tb.sv
// Gate-level scan shift through every chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int  CHAINS   = 4;
  localparam int  PATTERNS = 3;
  localparam real PERIOD   = 40.0;
  localparam real SAMPLE   = 2.0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              s_axis_tready;
  logic [31:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic              m_axis_tuser;

  cla_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (32'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned first_error [CHAINS];
  bit          loaded [CHAINS][$];

  initial begin
    int unsigned seed;
    int unsigned value;
    int unsigned edges;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    edges = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c]) || length[c] == 0) begin
        $fatal(1, "FAIL scan shift: no +chain_length_%0d", c);
      end
      value = 0;
      void'($value$plusargs($sformatf("chain_invert_%0d=%%d", c), value));
      invert[c] = value[0];
      edges = (PATTERNS + 1) * length[c] > edges ? (PATTERNS + 1) * length[c] : edges;
    end

    rst_n   = 1'b1;
    scan_en = 1'b1;

    // Shift
    // Each edge takes a new bit, and the bit sampled before edge e was
    // loaded at edge e - length. The first length samples are the unknown
    // start state.
    for (int unsigned e = 1; e <= edges; e++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = 1'($urandom_range(1));
        loaded[c].push_back(scan_in[c]);
      end
      #(PERIOD / 2 - SAMPLE);
      for (int c = 0; c < CHAINS; c++) begin
        if (e > length[c] && e <= (PATTERNS + 1) * length[c]) begin
          if (scan_out[c] !== (loaded[c][e - 1 - length[c]] ^ invert[c])) begin
            if (errors[c] == 0) begin
              first_error[c] = e;
            end
            errors[c]++;
          end
        end
      end
      @(posedge clk);
      @(negedge clk);
    end

    // Results
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0) begin
        $display("PASS scan shift chain %0d: %0d patterns of %0d bits unloaded as loaded",
                 c, PATTERNS, length[c]);
      end else begin
        $error("FAIL scan shift chain %0d: %0d of %0d bits differ, first at edge %0d",
               c, errors[c], PATTERNS * length[c], first_error[c]);
      end
    end
    if (errors.sum() == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
