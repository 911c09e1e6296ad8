// ============================================================================
// cla_config.sv
// Template table, configuration registers and strip geometry
// ============================================================================

module cla_config
  import cla_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Packet writes
  input  logic                  template_write,
  input  logic [3:0]            template_index,
  input  logic [17:0]           template_data,
  input  logic                  geometry_write,
  input  logic [ROW_BITS-1:0]   geometry_height,
  input  logic                  geometry_border,
  input  logic [BEAT_BITS-1:0]  geometry_offset,
  input  logic                  program_write,
  input  logic [3:0]            program_last_entry,
  input  logic [7:0]            program_iterations,
  input  logic                  program_until_stable,

  // Template lookup
  input  logic [3:0]            template_select,
  output logic [17:0]           template_entry,

  // Program registers
  output logic [3:0]            last_entry,
  output logic [7:0]            iterations,
  output logic                  until_stable,

  // Geometry of the strip
  input  logic                  geometry_latch,
  output logic [ROW_BITS-1:0]   strip_height,
  output logic                  strip_border,
  output logic [1:0]            strip_offset_partition,
  output logic [2:0]            strip_offset_word
);

  localparam int TEMPLATES = 16;

  // --------------------------------------------------------------------------
  // Template table
  // --------------------------------------------------------------------------
  logic [17:0]          template_table [TEMPLATES];
  logic [TEMPLATES-1:0] template_clk;

  for (genvar i = 0; i < TEMPLATES; i++) begin : g_template
    cla_clock_gate u_gate (
      .clk         (clk),
      .enable      (template_write && template_index == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (template_clk[i])
    );

    logic [17:0] contents;

    always_ff @(posedge template_clk[i]) begin
      contents <= template_data;
    end

    assign template_table[i] = contents;
  end

  assign template_entry = template_table[template_select];

  // --------------------------------------------------------------------------
  // Geometry and program registers
  // --------------------------------------------------------------------------
  logic                 geometry_clk;
  logic                 program_clk;
  logic [ROW_BITS-1:0]  height;
  logic                 border;
  logic [BEAT_BITS-1:0] offset;

  // Both gates also open during reset. A simulation that starts with reset_n
  // already low sees no reset edge, and these flops would get no clock.
  cla_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (geometry_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  cla_clock_gate u_program_gate (
    .clk         (clk),
    .enable      (program_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (program_clk)
  );

  always_ff @(posedge geometry_clk or negedge reset_n) begin
    if (!reset_n) begin
      height <= ROW_BITS'(MAX_ROWS);
      border <= 1'b0;
      offset <= '0;
    end else begin
      height <= geometry_height;
      border <= geometry_border;
      offset <= geometry_offset;
    end
  end

  always_ff @(posedge program_clk or negedge reset_n) begin
    if (!reset_n) begin
      last_entry   <= '0;
      iterations   <= 8'd1;
      until_stable <= 1'b0;
    end else begin
      last_entry   <= program_last_entry;
      iterations   <= program_iterations;
      until_stable <= program_until_stable;
    end
  end

  // --------------------------------------------------------------------------
  // Strip geometry
  // --------------------------------------------------------------------------
  // The read-out starts each row at the offset word, split here into its
  // partition and word by comparison so that no divider is needed.
  logic [1:0]           offset_partition;
  logic [BEAT_BITS-1:0] offset_base;

  always_comb begin
    if (offset >= BEAT_BITS'(3*WORDS)) begin
      offset_partition = 2'd3;
      offset_base      = BEAT_BITS'(3*WORDS);
    end else if (offset >= BEAT_BITS'(2*WORDS)) begin
      offset_partition = 2'd2;
      offset_base      = BEAT_BITS'(2*WORDS);
    end else if (offset >= BEAT_BITS'(WORDS)) begin
      offset_partition = 2'd1;
      offset_base      = BEAT_BITS'(WORDS);
    end else begin
      offset_partition = 2'd0;
      offset_base      = '0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      strip_height           <= ROW_BITS'(MAX_ROWS);
      strip_border           <= 1'b0;
      strip_offset_partition <= '0;
      strip_offset_word      <= '0;
    end else if (geometry_latch) begin
      strip_height           <= height;
      strip_border           <= border;
      strip_offset_partition <= offset_partition;
      strip_offset_word      <= 3'(offset - offset_base);
    end
  end

endmodule
