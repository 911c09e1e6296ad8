// ============================================================================
// cla_top_tb.sv
// Self-checking stream testbench of cla_top
// ============================================================================

module cla_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cla_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int          CASE_DEPTH   = 65536;
  localparam logic [35:0] END_MARK     = 36'h8_0000_0000;
  localparam int          RESET_EDGES  = 4;
  localparam int          SETTLE_EDGES = 2;
  localparam int          ACCESS_EDGE  = 4;
  localparam int          DRAIN_CYCLES = 400;
  localparam int          PASS_LIMIT   = 520;
  localparam int          ERROR_LIMIT  = 8;
  localparam int          PLAN_DEPTH   = 4;
  localparam int          CUTS         = 2;
  localparam int          HOLD_EDGES   = 16;
  localparam int          TRICKLE      = 4;
  localparam int          RESET_LINE   = 11;

  // rst_n falls this long after the edge that takes a packet's last beat, or
  // this long before the next edge
  localparam real         EARLY_FALL_NS = 1.1;
  localparam real         LATE_FALL_NS  = 0.1;

  // Discard flags of the status word
  localparam logic [31:0] LINE_DISCARD   = 32'h0000_0200;
  localparam logic [31:0] CONFIG_DISCARD = 32'h0000_0400;

  // Fall times of test=reset_edge in tenths of a ns, and the cases that one
  // strip of EDGE_ROWS lines checks
  localparam int          EDGE_FIRST      = -120;
  localparam int          EDGE_STEPS      = 241;
  localparam int          EDGE_BATCH      = 16;
  localparam int          EDGE_ROWS       = 8;
  localparam int          EDGE_PIXELS     = EDGE_ROWS * IMAGE_COLUMNS;
  localparam int          EDGE_OUTPUT     = EDGE_ROWS * LINE_BEATS + EDGE_BATCH + 1;
  localparam logic [8:0]  CENTER_HIT      = 9'h010;
  localparam logic [15:0] MATCH_TABLE     = 16'hAAAA;
  localparam logic [15:0] NOT_MATCH_TABLE = 16'h5555;
  localparam logic [31:0] ONE_PASS_STATUS = 32'hF000_0001;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_STALLS,
    READY_LOAD_HOLD
  } ready_mode_t;

  typedef enum int {
    HOLD_TRICKLE,
    HOLD_STALL,
    HOLD_OVER
  } hold_phase_t;

  // Input beats as {tuser, tlast, tdata}
  typedef logic [33:0] beat_list_t [$];

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  // Pins of the top, as the bench drives and samples them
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

  // The same signals at the design's own registers
  logic        design_clk;
  logic        design_rst_n;
  logic [31:0] design_tdata;
  logic        design_tvalid;
  logic        design_tlast;
  logic        design_tuser;
  logic        design_tready;
  logic        design_m_tready;
  logic        design_scan_en;
  logic [3:0]  design_scan_in;

  cla_top dut (
    .clk           (design_clk),
    .rst_n         (design_rst_n),
    .s_axis_tdata  (design_tdata),
    .s_axis_tvalid (design_tvalid),
    .s_axis_tlast  (design_tlast),
    .s_axis_tuser  (design_tuser),
    .s_axis_tready (design_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (design_m_tready),
    .scan_en       (design_scan_en),
    .scan_in       (design_scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pin delays
  // --------------------------------------------------------------------------
  // Figures of the routed top at the slow and fast corners (ns): clock at the
  // input registers, reset at the input registers, and s_axis_tready from
  // its register to the pin
  localparam real SS_CLOCK_NS = 4.875;
  localparam real SS_RESET_NS = 4.147;
  localparam real SS_READY_NS = 1.028;
  localparam real FF_CLOCK_NS = 1.820;
  localparam real FF_RESET_NS = 1.457;
  localparam real FF_READY_NS = 0.319;

  // Only test=reset_edge turns the delays on. Every other run connects the
  // pins straight through.
  bit          pin_delays = 1'b0;
  real         clock_ns   = 0.0;
  real         reset_ns   = 0.0;
  real         ready_ns   = 0.0;

  logic [40:0] pin_inputs;
  logic [40:0] late_inputs = '0;
  logic        late_clk    = 1'b0;
  logic        late_rst_n  = 1'b1;
  logic        late_ready  = 1'b0;

  assign pin_inputs = {s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tuser, m_axis_tready,
                       scan_en, scan_in};

  // Each change is carried by a process of its own, so every change arrives
  // however close the next one follows. The clock copy is assigned blocking
  // and the input copies nonblocking, so at their common arrival time the
  // design still takes the inputs that the pins held at the edge.
  always @(clk) begin
    if (pin_delays) begin
      fork
        automatic logic level = clk;
        begin
          #(clock_ns);
          late_clk = level;
        end
      join_none
    end
  end

  always @(pin_inputs) begin
    if (pin_delays) begin
      fork
        automatic logic [40:0] value = pin_inputs;
        #(clock_ns) late_inputs <= value;
      join_none
    end
  end

  always @(rst_n) begin
    if (pin_delays) begin
      fork
        automatic logic level = rst_n;
        #(reset_ns) late_rst_n <= level;
      join_none
    end
  end

  always @(design_tready) begin
    if (pin_delays) begin
      fork
        automatic logic level = design_tready;
        #(ready_ns) late_ready <= level;
      join_none
    end
  end

  assign design_clk    = pin_delays ? late_clk : clk;
  assign design_rst_n  = pin_delays ? late_rst_n : rst_n;
  assign s_axis_tready = pin_delays ? late_ready : design_tready;
  assign {design_tdata, design_tvalid, design_tlast, design_tuser, design_m_tready,
          design_scan_en, design_scan_in} = pin_delays ? late_inputs : pin_inputs;

  // Delays of one corner, changed only while the pins are steady
  task automatic set_corner(input bit fast);
    clock_ns = fast ? FF_CLOCK_NS : SS_CLOCK_NS;
    reset_ns = fast ? FF_RESET_NS : SS_RESET_NS;
    ready_ns = fast ? FF_READY_NS : SS_READY_NS;
    if (!pin_delays) begin
      late_clk    = clk === 1'b1;
      late_inputs = pin_inputs;
      late_rst_n  = rst_n;
      late_ready  = design_tready;
      pin_delays  = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string       test_name;
  string       reset_point;
  string       cases_dir;
  string       case_name;
  string       check_name;
  string       run_name;
  int          seed;
  int          passes;
  int          reset_delay;
  int          reset_edges;
  real         period_ns;
  longint      idle_limit;
  longint      cycle_limit;
  ready_mode_t ready_mode;
  bit          input_gaps;

  // --------------------------------------------------------------------------
  // Case lists
  // --------------------------------------------------------------------------
  // Slot 0 holds the run's case and slot 1 the case sent after a reset.
  logic [35:0] case_in   [CASE_DEPTH];
  logic [35:0] case_out  [CASE_DEPTH];
  logic [35:0] post_in   [CASE_DEPTH];
  logic [35:0] post_out  [CASE_DEPTH];
  int          case_in_count;
  int          case_out_count;
  int          post_in_count;
  int          post_out_count;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  longint      cycle;
  longint      last_activity;
  longint      last_input_cycle;
  longint      first_output_cycle;
  longint      input_end_cycle;
  int          error_count;
  string       first_error;
  bit          run_ended;
  bit          streams_live;
  bit          shifted;
  longint      list_start_cycle;

  // driver
  int          plan_slot [PLAN_DEPTH];
  int          plan_length;
  int          list_number;
  int          list_accepted;
  int          in_accepted;
  bit          stop_request;
  bit          input_done;
  bit          driver_on;
  bit          beat_offered;
  bit          packet_open;
  bit          list_over;
  int          drive_index;
  int          gap_left;
  int          hold_beat;

  // monitor
  int          expect_slot;
  int          expect_index;
  int          expect_count;
  int          out_received;
  int          packet_beats;
  int          packet_number;
  int          row_number;
  int          count_number;

  // ready patterns
  int          ready_left;
  bit          ready_level;
  bit          ready_hold;
  int          stall_left;
  bit          stall_done;
  bit          short_stall_seen [LINE_BEATS];
  bit          long_stall_seen  [LINE_BEATS];
  hold_phase_t hold_phase;

  // stream checks
  int          settle_edges;
  int          fall_edges;
  bit          quiet_armed;
  bit          held_valid;
  logic [33:0] held_beat;
  int          ready_low_edges;
  int          release_edges;
  bit          reset_in_packet;
  bit          reset_in_row;
  bit          reset_row_held;
  logic [31:0] rest_status;
  longint      reset_cycle;

  // reset edge run
  bit          edge_host;
  bit          capture_output;
  int          captured_count;
  logic [33:0] captured   [EDGE_OUTPUT];
  logic [31:0] edge_image [EDGE_ROWS * LINE_BEATS];
  int          image_ones;
  int          group_cases;
  int          group_whole;
  int          group_took;
  int          group_refused;
  int          group_failures;
  bit          group_failed [EDGE_STEPS];

  // where a reset cut the input, as the pins show it
  bit          cut_pending;
  int          cut_edges;
  int          fall_accepted;
  int          cut_list;
  int          cut_index;
  longint      cut_taken_cycle;

  // --------------------------------------------------------------------------
  // Discard checks
  // --------------------------------------------------------------------------
  // One case each, run in this order by +test=discard, each after a reset of
  // its own. discard_reset, discard_loop_rest and the reset_after checks go
  // on after a second reset with the case of the same name and _post, and
  // each reset_after check runs once for each of three fall times.
  string discard_checks [20] = '{
    "malformed",
    "discard_short_line",
    "discard_long_line",
    "discard_unknown_kind",
    "discard_wrong_length",
    "discard_height_low",
    "discard_height_high",
    "discard_offset",
    "discard_zero_iterations",
    "discard_clean",
    "discard_both",
    "discard_then_clean",
    "discard_stall",
    "discard_reset",
    "discard_alternate",
    "discard_totals",
    "discard_late_user",
    "discard_loop_rest",
    "reset_after_template",
    "reset_after_loop"
  };

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic string show_beat(logic [35:0] beat);
    return $sformatf("tuser %b tlast %b tdata %08h", beat[33], beat[32], beat[31:0]);
  endfunction

  // Strings as operands, so that no simulator pads the shorter one
  function automatic string choose(bit condition, string when_set, string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  function automatic void report_error(string text);
    if (error_count == 0) begin
      first_error = text;
    end
    error_count = error_count + 1;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic end_run();
    if (!run_ended) begin
      run_ended = 1'b1;
      $display("RUN %s from %s: %0d beats in, %0d beats out, %0d of %0d expected after the last reset, %0d cycles",
               run_name, cases_dir, in_accepted, out_received, expect_index, expect_count, cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      end
      $finish;
    end
    forever @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------------------
  function automatic logic [35:0] beat_at(int slot, bit outputs, int index);
    case ({slot[0], outputs})
      2'b00:   return case_in[index];
      2'b01:   return case_out[index];
      2'b10:   return post_in[index];
      default: return post_out[index];
    endcase
  endfunction

  function automatic int input_total(int slot);
    return (slot == 0) ? case_in_count : post_in_count;
  endfunction

  function automatic int output_total(int slot);
    return (slot == 0) ? case_out_count : post_out_count;
  endfunction

  // The lists are filled with the end mark before reading, so that a missing
  // file reads as an empty list and a short one still ends where it should.
  function automatic int list_length(int slot, bit outputs, string path);
    logic [35:0] beat;
    for (int i = 0; i < CASE_DEPTH; i++) begin
      beat = beat_at(slot, outputs, i);
      if (beat === END_MARK) begin
        return i;
      end
      if ($isunknown(beat) || beat[35:34] != 2'b00) begin
        report_error($sformatf("%s line %0d is not a beat", path, i + 1));
        return i;
      end
    end
    report_error($sformatf("%s has no end mark", path));
    return 0;
  endfunction

  task automatic load_case(input string name, input int slot);
    string in_path;
    string out_path;

    in_path  = {cases_dir, "/", name, ".in.hex"};
    out_path = {cases_dir, "/", name, ".out.hex"};
    for (int i = 0; i < CASE_DEPTH; i++) begin
      if (slot == 0) begin
        case_in[i]  = END_MARK;
        case_out[i] = END_MARK;
      end else begin
        post_in[i]  = END_MARK;
        post_out[i] = END_MARK;
      end
    end

    if (slot == 0) begin
      $readmemh(in_path, case_in);
      $readmemh(out_path, case_out);
      case_in_count  = list_length(0, 1'b0, in_path);
      case_out_count = list_length(0, 1'b1, out_path);
    end else begin
      $readmemh(in_path, post_in);
      $readmemh(out_path, post_out);
      post_in_count  = list_length(1, 1'b0, in_path);
      post_out_count = list_length(1, 1'b1, out_path);
    end
    if (input_total(slot) == 0 || output_total(slot) == 0) begin
      report_error($sformatf("case %s missing or empty in %s", name, cases_dir));
    end
    $display("CASE %s: %0d input beats, %0d output beats", name, input_total(slot), output_total(slot));
  endtask

  // --------------------------------------------------------------------------
  // Case structure
  // --------------------------------------------------------------------------
  // Beats of slot 0 accepted when a reset falls right after the header of its
  // first configuration packet of three beats or more. The first edge of the
  // reset may still take beat 1, and the packet is cut either way.
  function automatic int config_break_point();
    int          start;
    logic [35:0] beat;
    start = 0;
    for (int i = 0; i < case_in_count; i++) begin
      beat = case_in[i];
      if (beat[32]) begin
        if (case_in[start][33] && i >= start + 2) begin
          return start + 1;
        end
        start = i + 1;
      end
    end
    return -1;
  endfunction

  // Beats of slot 0 accepted when a reset falls in the middle of the given
  // camera line, or of the last full line before it. The first edge of the
  // reset may take one beat more, which still leaves the line cut.
  function automatic int line_break_point(int line);
    int          start;
    int          lines;
    int          found;
    logic [35:0] beat;
    start = 0;
    lines = 0;
    found = -1;
    for (int i = 0; i < case_in_count; i++) begin
      beat = case_in[i];
      if (beat[32]) begin
        if (!case_in[start][33] && i - start + 1 == LINE_BEATS) begin
          found = start + LINE_BEATS / 2;
          if (lines == line) begin
            return found;
          end
          lines = lines + 1;
        end
        start = i + 1;
      end
    end
    return found;
  endfunction

  // First beat of the last packet of slot 0
  function automatic int last_packet_start();
    logic [35:0] beat;
    for (int i = case_in_count - 2; i >= 0; i--) begin
      beat = case_in[i];
      if (beat[32]) begin
        return i + 1;
      end
    end
    return 0;
  endfunction

  // Status bits raised by the rest of a packet that a reset cut at beat first
  // of a list. The design takes the rest as a packet of its own, which is
  // discarded unless it happens to be well formed with tuser low after its
  // first beat.
  function automatic logic [31:0] rest_status_bits(int slot, int first);
    logic [35:0] head;
    logic [35:0] payload;
    int          length;
    bit          late_user;
    bit          formed;

    head      = beat_at(slot, 1'b0, first);
    payload   = beat_at(slot, 1'b0, first + 1);
    length    = 1;
    late_user = 1'b0;
    for (int i = first; i < input_total(slot); i++) begin
      logic [35:0] beat;
      beat = beat_at(slot, 1'b0, i);
      late_user = late_user || (i > first && beat[33]);
      if (beat[32]) begin
        length = i - first + 1;
        break;
      end
    end

    if (!head[33]) begin
      return (length == LINE_BEATS && !late_user) ? '0 : LINE_DISCARD;
    end
    if (late_user) begin
      return CONFIG_DISCARD;
    end
    case (head[31:28])
      4'd1:    formed = length == 2;
      4'd2:    formed = length == 3;
      4'd3:    formed = length == 2 && payload[8:0] >= 9'd8 && payload[8:0] <= 9'(MAX_ROWS)
                     && payload[20:16] < 5'(LINE_BEATS);
      4'd4:    formed = length == 2 && payload[15:8] != 8'd0;
      default: formed = 1'b0;
    endcase
    return formed ? '0 : CONFIG_DISCARD;
  endfunction

  // --------------------------------------------------------------------------
  // Clock and cycle count
  // --------------------------------------------------------------------------
  initial begin
    real half_period;
    if (!$value$plusargs("period_ns=%f", half_period)) begin
      half_period = 12.0;
    end
    half_period = half_period / 2.0;
    clk = 1'b0;
    forever #(half_period) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------
  // scan_in carries noise from a generator of its own for each chain. Each
  // chain ends in a lockup latch that is open only while clk is low, so
  // scan_out must hold from a rising edge to the next falling edge.
  localparam int SCAN_DEPTH = 4096;
  localparam int SCAN_CHECK = 512;
  localparam int SCAN_SPAN  = SCAN_DEPTH + SCAN_CHECK;

  logic [31:0] scan_state [4] = '{32'h1234_5677, 32'h9E37_79B9, 32'h7F4A_7C15, 32'hC2B2_AE35};
  logic [3:0]  scan_held;
  bit          scan_driven [4][SCAN_SPAN];
  bit          scan_seen   [4][SCAN_SPAN];
  int          scan_cycle = -1;

  always @(posedge clk) begin
    bit recording;
    recording = scan_cycle >= 0 && scan_cycle < SCAN_SPAN;
    if (recording) begin
      for (int chain = 0; chain < 4; chain++) begin
        scan_seen[chain][scan_cycle] = scan_out[chain];
      end
    end
    #(period_ns / 16.0);
    scan_held = scan_out;
    for (int chain = 0; chain < 4; chain++) begin
      scan_state[chain] = scan_state[chain] ^ (scan_state[chain] << 13);
      scan_state[chain] = scan_state[chain] ^ (scan_state[chain] >> 17);
      scan_state[chain] = scan_state[chain] ^ (scan_state[chain] << 5);
      scan_in[chain] = scan_state[chain][0];
      if (recording) begin
        scan_driven[chain][scan_cycle] = scan_in[chain];
      end
    end
    if (recording) begin
      scan_cycle = scan_cycle + 1;
    end
    #(period_ns / 4.0);
    if (scan_out !== scan_held) begin
      report_error($sformatf("scan_out moved from %b to %b while clk was high", scan_held, scan_out));
    end
  end

  // Shift with scan_en high and find each chain's length: scan_out must
  // repeat scan_in after a fixed number of cycles, whatever the chain holds.
  // In a stitched netlist the shift passes through the output register, so
  // the streams are not judged from the first shift on.
  task automatic run_scan_flush();
    @(posedge clk);
    #(period_ns / 2.0);
    shifted    = 1'b1;
    scan_en    = 1'b1;
    scan_cycle = 0;
    wait (scan_cycle == SCAN_SPAN);
    for (int chain = 0; chain < 4; chain++) begin
      int length;
      length = 0;
      for (int delay = 1; delay <= SCAN_DEPTH && length == 0; delay++) begin
        bit same;
        same = 1'b1;
        for (int t = SCAN_DEPTH; t < SCAN_SPAN && same; t++) begin
          same = scan_seen[chain][t] == scan_driven[chain][t - delay];
        end
        if (same) begin
          length = delay;
        end
      end
      if (length == 0) begin
        report_error($sformatf("scan chain %0d: scan_out does not repeat scan_in within %0d cycles", chain, SCAN_DEPTH));
      end else begin
        $display("SCAN chain %0d: scan_out repeats scan_in after %0d cycles", chain, length);
      end
    end
    #(period_ns / 4.0);
    scan_en = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // rst_n falls and rises a quarter period after an edge, so it is low at
  // exactly reset_edges rising edges. The next beat is offered through the
  // reset and m_axis_tready is held high, so both ports see an access in the
  // first cycle after it.
  task automatic pulse_reset(input bit switch_lists);
    pulse_reset_at(switch_lists, period_ns / 4.0);
  endtask

  // fall_ns must lie inside the cycle, so that rst_n is still low at exactly
  // reset_edges rising edges. The input driver finds the cut.
  task automatic pulse_reset_at(input bit switch_lists, input real fall_ns);
    #(fall_ns);
    reset_cycle     = cycle;
    reset_in_packet = 1'b0;
    reset_in_row    = packet_beats > 0 && m_axis_tvalid === 1'b1;
    reset_row_held  = reset_in_row && m_axis_tready === 1'b0;
    rest_status     = '0;
    cut_pending     = 1'b1;
    cut_edges       = 0;
    fall_accepted   = in_accepted;
    $display("RESET cycle %0d: beats in %0d, beats out %0d, s_axis tvalid %b tready %b, m_axis tvalid %b tready %b",
             cycle, in_accepted, out_received, s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready);
    rst_n       = 1'b0;
    ready_hold  = 1'b0;
    ready_level = 1'b1;
    ready_left  = reset_edges + ACCESS_EDGE + 1;
    if (switch_lists) begin
      stop_request  = 1'b1;
      gap_left      = 0;
      expect_slot   = 1;
      expect_index  = 0;
      expect_count  = post_out_count;
      packet_beats  = 0;
      packet_number = 0;
      stall_left    = 0;
      stall_done    = 1'b0;
    end
    repeat (reset_edges) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    if (!driver_on && !edge_host) begin
      start_list(0);
      gap_left     = 0;
      driver_on    = 1'b1;
      streams_live = 1'b1;
    end
    repeat (SETTLE_EDGES) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Input driver
  // --------------------------------------------------------------------------
  function automatic int input_gap();
    if (!input_gaps || $urandom_range(99, 0) < 75) begin
      return 0;
    end
    if ($urandom_range(99, 0) < 8) begin
      return $urandom_range(40, 10);
    end
    return $urandom_range(4, 1);
  endfunction

  // Data and flags are scrambled while tvalid is low to show that the design
  // takes nothing from an idle bus.
  task automatic idle_input();
    s_axis_tvalid <= 1'b0;
    if (input_gaps) begin
      s_axis_tdata <= $urandom;
      s_axis_tlast <= 1'($urandom_range(1, 0));
      s_axis_tuser <= 1'($urandom_range(1, 0));
    end
  endtask

  task automatic offer_beat();
    logic [35:0] beat;
    beat = beat_at(plan_slot[list_number], 1'b0, drive_index);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= beat[31:0];
    s_axis_tlast  <= beat[32];
    s_axis_tuser  <= beat[33];
    beat_offered  = 1'b1;
  endtask

  task automatic start_list(input int list);
    list_number      = list;
    list_start_cycle = cycle;
    list_accepted    = 0;
    drive_index      = 0;
    packet_open      = 1'b0;
    list_over        = 1'b0;
    gap_left         = input_gap();
  endtask

  // The driver samples s_axis_tready in a clocked block like the design's own
  // registers, so both see the same edge. A stop request ends the list at the
  // end of the packet in progress, or at once when no beat of the packet has
  // gone. The next list then starts in the same edge and is offered through
  // the reset, so its first beat goes in the first cycle that s_axis_tready is
  // high. Beat hold_beat of list 0 waits until the list's output is all in, so
  // that a reset after it cuts no output.
  always @(posedge clk) begin
    logic [35:0] beat;

    // The first edge of a reset can still take a beat, so the cut is read at
    // the second, where s_axis_tready must be low. The rest of a cut packet
    // goes in after the reset as a packet of its own.
    if (cut_pending) begin
      cut_edges = cut_edges + 1;
      if (cut_edges == 2) begin
        cut_pending     = 1'b0;
        cut_list        = list_number;
        cut_index       = drive_index;
        cut_taken_cycle = last_input_cycle;
        reset_in_packet = packet_open && s_axis_tvalid === 1'b1;
        rest_status     = packet_open ? rest_status_bits(plan_slot[list_number], drive_index) : '0;
        if (driver_on) begin
          $display("RESET cycle %0d: input cut at beat %0d of list %0d%s, %0d taken after rst_n fell",
                   cycle, drive_index, list_number, choose(reset_in_packet, " inside a packet", ""),
                   in_accepted - fall_accepted);
        end
      end
    end

    if (driver_on && !input_done) begin
      if (beat_offered && s_axis_tready === 1'b1) begin
        beat             = beat_at(plan_slot[list_number], 1'b0, drive_index);
        beat_offered     = 1'b0;
        in_accepted      = in_accepted + 1;
        list_accepted    = list_accepted + 1;
        last_input_cycle = cycle;
        last_activity    = cycle;
        packet_open      = !beat[32];
        drive_index      = drive_index + 1;
        gap_left         = input_gap();
        if (drive_index >= input_total(plan_slot[list_number]) || (beat[32] && stop_request)) begin
          list_over = 1'b1;
        end
      end else if (stop_request && !packet_open) begin
        beat_offered = 1'b0;
        list_over    = 1'b1;
      end

      if (list_over) begin
        if (list_number + 1 >= plan_length) begin
          input_done = 1'b1;
        end else if (stop_request) begin
          stop_request = 1'b0;
          start_list(list_number + 1);
          gap_left = 0;
        end
      end

      if (input_done || (list_over && !beat_offered)) begin
        idle_input();
      end else if (!beat_offered) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
          idle_input();
        end else if (list_number == 0 && drive_index == hold_beat && expect_slot == 0
                     && expect_index < expect_count) begin
          idle_input();
        end else begin
          offer_beat();
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------
  task automatic take_output();
    logic [35:0] got;
    logic [35:0] expected;

    got = {2'b00, m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (expect_index >= expect_count) begin
      report_error($sformatf("extra output beat %0d: got %s", expect_index, show_beat(got)));
    end else begin
      expected = beat_at(expect_slot, 1'b1, expect_index);

      // Flag of a cut packet's rest, in the first status word after reset
      if (expected[33] && expected[32]) begin
        expected[31:0] = expected[31:0] | rest_status;
        rest_status    = '0;
      end
      if (got !== expected) begin
        report_error($sformatf("output beat %0d (packet %0d beat %0d): expected %s, got %s",
                               expect_index, packet_number, packet_beats,
                               show_beat(expected), show_beat(got)));
      end
    end

    if (first_output_cycle < 0) begin
      first_output_cycle = cycle;
      input_end_cycle    = last_input_cycle;
    end
    expect_index  = expect_index + 1;
    out_received  = out_received + 1;
    last_activity = cycle;

    if (got[32]) begin
      if (got[33]) begin
        count_number = count_number + 1;
      end else begin
        row_number = row_number + 1;
      end
      packet_number = packet_number + 1;
      packet_beats  = 0;
      stall_done    = 1'b0;
    end else begin
      packet_beats = packet_beats + 1;
    end
  endtask

  // Output of a reset_edge strip, judged as a whole once it is in
  task automatic capture_beat();
    if (captured_count < EDGE_OUTPUT) begin
      captured[captured_count] = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end
    captured_count = captured_count + 1;
    out_received   = out_received + 1;
    last_activity  = cycle;
  endtask

  // Stall n of the rows starts at beat n mod LINE_BEATS and is short or long
  // by turns of LINE_BEATS rows. A stall at beat 0 starts right after the
  // previous packet, so the first row of the run has none. Count packets take
  // a long stall at beat 0 or 1 by turns.
  task automatic plan_stall(input bit transferred);
    logic [35:0] next_beat;
    int          offset;
    bit          long_stall;

    if (stall_left != 0 || stall_done || expect_index >= expect_count) begin
      return;
    end
    next_beat = beat_at(expect_slot, 1'b1, expect_index);
    if (!next_beat[33]) begin
      offset     = row_number % LINE_BEATS;
      long_stall = ((row_number / LINE_BEATS) % 2) == 1;
    end else begin
      offset     = count_number % 2;
      long_stall = 1'b1;
    end
    if (packet_beats != offset || (offset == 0 && !transferred)) begin
      return;
    end

    stall_done = 1'b1;
    if (long_stall) begin
      stall_left = $urandom_range(600, 20);
    end else begin
      stall_left = $urandom_range(5, 1);
    end
    if (!next_beat[33]) begin
      if (long_stall) begin
        long_stall_seen[offset] = 1'b1;
      end else begin
        short_stall_seen[offset] = 1'b1;
      end
    end
  endtask

  // The first strip's rows go out one beat in TRICKLE cycles until the next
  // strip's load opens, and the output then stalls until that strip has
  // loaded whole. The FIFO is full of rows when the load opens, so the next
  // strip's discards are decided before the first status word has entered it.
  task automatic plan_load_hold();
    case (hold_phase)
      HOLD_TRICKLE: begin
        if (expect_index > 0 && s_axis_tready === 1'b1) begin
          hold_phase = HOLD_STALL;
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= expect_index == 0 || cycle % TRICKLE == 0;
        end
      end
      HOLD_STALL: begin
        m_axis_tready <= 1'b0;
        if (input_done && ready_low_edges >= HOLD_EDGES) begin
          if (count_number != 0) begin
            report_error("first count packet sent before the next strip had loaded");
          end
          hold_phase = HOLD_OVER;
        end
      end
      default: begin
        m_axis_tready <= 1'b1;
      end
    endcase
  endtask

  task automatic plan_ready(input bit transferred);
    case (ready_mode)
      READY_RANDOM: begin
        if (ready_left == 0) begin
          ready_level = $urandom_range(99, 0) < 70;
          if (ready_level) begin
            ready_left = $urandom_range(12, 1);
          end else if ($urandom_range(99, 0) < 4) begin
            ready_left = $urandom_range(80, 20);
          end else begin
            ready_left = $urandom_range(6, 1);
          end
        end
        ready_left = ready_left - 1;
        m_axis_tready <= ready_level;
      end
      READY_STALLS: begin
        plan_stall(transferred);
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= 1'b1;
        end
      end
      READY_LOAD_HOLD: begin
        plan_load_hold();
      end
      default: begin
        m_axis_tready <= 1'b1;
      end
    endcase
  endtask

  always @(posedge clk) begin
    bit transferred;
    transferred = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
    if (transferred && !shifted) begin
      if (capture_output) begin
        capture_beat();
      end else begin
        take_output();
      end
    end
    if (streams_live) begin
      plan_ready(transferred);
    end
    if (ready_hold) begin
      m_axis_tready <= 1'b0;
    end
    if (error_count >= ERROR_LIMIT) begin
      end_run();
    end
  end

  // --------------------------------------------------------------------------
  // Stream checks
  // --------------------------------------------------------------------------
  // Nothing moves from the first edge with rst_n low until the design leaves
  // reset, except s_axis_tready. Its register takes the reset at the first
  // edge, which can still transfer a beat, so the pin must be low from the
  // second and only known at the first. The first edge of the first reset is
  // not judged, because the state before it is unknown.
  task automatic check_quiet(input bit ready_judged);
    if (ready_judged ? s_axis_tready !== 1'b0 : $isunknown(s_axis_tready)) begin
      report_error($sformatf("s_axis_tready is %b %s", s_axis_tready,
                             choose(fall_edges > 0, $sformatf("at edge %0d after rst_n falls", fall_edges),
                                    "in reset")));
    end
    if (m_axis_tvalid !== 1'b0) begin
      report_error($sformatf("m_axis_tvalid is %b in reset", m_axis_tvalid));
    end
  endtask

  // The design leaves reset at the second edge after rst_n rises and its
  // ready is registered, so s_axis_tready rises after the third and the beat
  // offered through the reset is taken at the fourth. The edges up to
  // SETTLE_EDGES are judged by check_quiet.
  task automatic check_held_off();
    if (release_edges > SETTLE_EDGES && s_axis_tready !== 1'b0) begin
      report_error($sformatf("s_axis_tready is %b at edge %0d after rst_n rises, %s edge %0d",
                             s_axis_tready, release_edges,
                             (s_axis_tvalid === 1'b1) ? "beat taken before" : "not low until",
                             ACCESS_EDGE));
    end
  endtask

  task automatic check_first_access();
    if (s_axis_tready !== 1'b1) begin
      report_error($sformatf("s_axis_tready is %b at edge %0d after rst_n rises, beat not taken",
                             s_axis_tready, ACCESS_EDGE));
    end else if (s_axis_tvalid !== 1'b1) begin
      report_error($sformatf("no input beat offered at edge %0d after rst_n rises", ACCESS_EDGE));
    end
    if (m_axis_tready !== 1'b1) begin
      report_error("m_axis_tready low in the first cycle after reset");
    end
    if (m_axis_tvalid !== 1'b0) begin
      report_error($sformatf("m_axis_tvalid is %b in the first cycle after reset", m_axis_tvalid));
    end
  endtask

  task automatic check_output_protocol();
    logic [33:0] beat;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)) begin
      report_error($sformatf("unknown handshake: m_axis_tvalid %b, s_axis_tready %b",
                             m_axis_tvalid, s_axis_tready));
    end
    if (held_valid) begin
      if (m_axis_tvalid !== 1'b1) begin
        report_error($sformatf("m_axis_tvalid fell without a transfer at output beat %0d", expect_index));
      end else if (beat !== held_beat) begin
        report_error($sformatf("m_axis beat %0d changed while stalled: %s to %s", expect_index,
                               show_beat({2'b00, held_beat}), show_beat({2'b00, beat})));
      end
    end
    held_valid = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
    held_beat  = beat;
  endtask

  always @(posedge clk) begin
    fall_edges = (rst_n !== 1'b1) ? fall_edges + 1 : 0;
    if (rst_n !== 1'b1) begin
      if (quiet_armed) begin
        check_quiet(fall_edges > 1);
      end
      quiet_armed  = 1'b1;
      settle_edges = SETTLE_EDGES;
      held_valid   = 1'b0;
    end else if (settle_edges > 0) begin
      check_quiet(1'b1);
      settle_edges = settle_edges - 1;
      held_valid   = 1'b0;
    end else if (streams_live && !shifted) begin
      check_output_protocol();
    end

    // First access after reset
    if (rst_n !== 1'b1) begin
      release_edges = 0;
    end else if (release_edges < ACCESS_EDGE && (driver_on || edge_host) && !shifted) begin
      release_edges = release_edges + 1;
      if (release_edges < ACCESS_EDGE) begin
        check_held_off();
      end else begin
        check_first_access();
      end
    end

    if (s_axis_tready === 1'b0) begin
      ready_low_edges = ready_low_edges + 1;
    end else begin
      ready_low_edges = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (cycle - last_activity > idle_limit) begin
      report_error($sformatf("watchdog: no beat for %0d cycles, beats in %0d of %0d, beats out %0d of %0d",
                             idle_limit, list_accepted, input_total(plan_slot[list_number]),
                             expect_index, expect_count));
      end_run();
    end
    if (cycle > cycle_limit) begin
      report_error($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      end_run();
    end
  end

  // --------------------------------------------------------------------------
  // Reset runs
  // --------------------------------------------------------------------------
  task automatic check_reset_point(input bit hit, input string text);
    if (!hit) begin
      report_error($sformatf("reset point missed: %s", text));
    end
  endtask

  // The case runs whole once to time it, and a reset follows its last beat.
  // It then runs CUTS times up to a reset at a cycle drawn over that time,
  // and whole after the last reset.
  task automatic run_random_resets();
    longint span;
    longint reset_at;

    wait (list_number == 0 && list_over && expect_index >= expect_count);
    span = cycle - list_start_cycle;
    pulse_reset(1'b1);

    for (int cut = 1; cut <= CUTS; cut++) begin
      reset_at = longint'($urandom_range(int'(span) - 1, 0));
      $display("RESET point %0d: cycle %0d of %0d of the case", cut, reset_at, span);
      wait (list_number == cut && cycle >= list_start_cycle + reset_at);
      pulse_reset(1'b1);
    end
  endtask

  task automatic run_resets();
    int          break_point;
    logic [35:0] next_beat;

    case (reset_point)
      "stream_in": begin
        break_point = config_break_point();
        if (break_point < 0) begin
          report_error("reset case has no configuration packet to interrupt");
          end_run();
        end
        wait (list_number == 0 && list_accepted == break_point);
        pulse_reset(1'b1);
        check_reset_point(reset_in_packet, "no configuration beat offered at the reset");

        break_point = line_break_point(4);
        if (break_point < 0) begin
          report_error("reset case has no camera line to interrupt");
          end_run();
        end
        wait (list_number == 1 && list_accepted == break_point);
        pulse_reset(1'b1);
        check_reset_point(reset_in_packet, "no camera beat offered at the reset");
      end

      "pass": begin
        wait (list_accepted > 0 && ready_low_edges >= reset_delay);
        if (out_received != 0) begin
          report_error($sformatf("program over before the reset point, %0d cycles after the strip", reset_delay));
        end
        pulse_reset(1'b1);
      end

      "stream_out": begin
        wait (out_received == 2 * LINE_BEATS + LINE_BEATS / 2);
        next_beat = beat_at(0, 1'b1, expect_index);
        if (expect_index >= case_out_count || next_beat[33]) begin
          report_error("reset case has too few result rows to interrupt");
        end
        // Stall the output long enough to fill the FIFO
        ready_hold = 1'b1;
        repeat (HOLD_EDGES) @(posedge clk);
        pulse_reset(1'b1);
        check_reset_point(reset_row_held, "no result beat held valid at the reset");
      end

      default: begin
        report_error($sformatf("unknown reset point '%s'", reset_point));
        end_run();
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Discard runs
  // --------------------------------------------------------------------------
  task automatic start_case();
    driver_on     = 1'b0;
    input_done    = 1'b0;
    stop_request  = 1'b0;
    beat_offered  = 1'b0;
    expect_slot   = 0;
    expect_index  = 0;
    expect_count  = case_out_count;
    packet_beats  = 0;
    packet_number = 0;
    row_number    = 0;
    count_number  = 0;
    hold_beat     = -1;
  endtask

  // Checks that run once for each fall time
  function automatic bit reset_after_check(string name);
    return name == "reset_after_template" || name == "reset_after_loop";
  endfunction

  task automatic run_discard_check(input string name, input real fall_ns);
    int          errors_before;
    int          break_point;
    logic [35:0] last_taken;
    longint      taken_cycle;
    bit          output_in;
    bit          after_packet;
    string       label;

    errors_before = error_count;
    after_packet  = reset_after_check(name);
    label         = after_packet ? $sformatf("%s at %.1f ns", name, fall_ns) : name;
    load_case(name, 0);
    plan_slot   = '{0, 0, 0, 0};
    plan_length = 1;
    ready_mode  = READY_HIGH;
    if (name == "discard_reset" || name == "discard_loop_rest" || after_packet) begin
      load_case({name, "_post"}, 1);
      plan_slot   = '{0, 1, 0, 0};
      plan_length = 2;
    end
    if (name == "discard_stall") begin
      ready_mode = READY_LOAD_HOLD;
      hold_phase = HOLD_TRICKLE;
    end
    start_case();
    if (name == "discard_loop_rest" || after_packet) begin
      hold_beat = last_packet_start();
    end
    pulse_reset(1'b0);

    // Reset in a camera line of the second strip, once the first strip's
    // count packet is out
    if (name == "discard_reset") begin
      break_point = line_break_point(RESET_LINE);
      if (break_point < 0) begin
        report_error("discard_reset has too few camera lines");
        end_run();
      end
      wait (list_number == 0 && list_accepted == break_point);
      last_taken = (expect_index > 0) ? beat_at(0, 1'b1, expect_index - 1) : '0;
      check_reset_point(last_taken[33] && last_taken[32], "first count packet not taken before the reset");
      pulse_reset(1'b1);
      check_reset_point(reset_in_packet, "no camera beat offered at the reset");
    end

    // Reset in the cycle in which the last packet's header is offered. The
    // first edge of the reset takes the header, so beats 1 and 2 are the rest.
    if (name == "discard_loop_rest") begin
      wait (list_number == 0 && drive_index == hold_beat && beat_offered);
      last_taken = beat_at(0, 1'b0, hold_beat);
      output_in  = expect_index >= expect_count;
      pulse_reset_at(1'b1, fall_ns);
      check_reset_point(output_in, "case output not all in before the header");
      check_reset_point(cut_list == 0 && cut_index == hold_beat + 1 && cut_taken_cycle == reset_cycle
                        && last_taken[33] && !last_taken[32],
                        "header not taken at the first edge of the reset");
      check_reset_point(reset_in_packet, "no configuration beat offered at the reset");
    end

    // Reset in the cycle after the last packet's last beat
    if (after_packet) begin
      wait (list_number == 0 && list_over);
      taken_cycle = last_input_cycle;
      output_in   = expect_index >= expect_count;
      pulse_reset_at(1'b1, fall_ns);
      check_reset_point(output_in, "case output not all in before the last packet");
      check_reset_point(reset_cycle == taken_cycle + 1,
                        "rst_n did not fall in the cycle after the packet's last beat");
    end

    wait (input_done);
    wait (expect_index >= expect_count);
    #(period_ns / 4.0);
    ready_mode = READY_HIGH;
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (name == "discard_stall" && hold_phase != HOLD_OVER) begin
      report_error("output never held through the next strip's load");
    end

    if (error_count == errors_before) begin
      $display("CHECK %s: PASS", label);
    end else begin
      $display("CHECK %s: FAIL, %0d errors", label, error_count - errors_before);
    end
  endtask

  // +fall_ns picks one fall time for the reset_after checks
  task automatic run_discard_checks();
    bit  found;
    real fall_ns;
    real fall_times [$];

    found = 1'b0;
    if ($value$plusargs("fall_ns=%f", fall_ns)) begin
      fall_times = '{fall_ns};
    end else begin
      fall_times = '{EARLY_FALL_NS, period_ns / 2.0, period_ns - LATE_FALL_NS};
    end
    foreach (discard_checks[n]) begin
      if (check_name == "" || check_name == discard_checks[n]) begin
        found = 1'b1;
        if (reset_after_check(discard_checks[n])) begin
          foreach (fall_times[f]) begin
            run_discard_check(discard_checks[n], fall_times[f]);
          end
        end else begin
          run_discard_check(discard_checks[n], period_ns / 2.0);
        end
      end
    end
    if (!found) begin
      report_error($sformatf("unknown check '+check=%s'", check_name));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset edge run
  // --------------------------------------------------------------------------
  // The pin delays of a corner are on, and rst_n falls at each tenth of a ns
  // from one period before to one period after the edge at which the last
  // beat of a template or loop-entry packet is offered. The host sees only
  // the pins, and the packet must take effect exactly when all its beats were
  // transferred there. The entries are checked through the output stream: one
  // strip after each batch runs a pass for every entry of the batch, and each
  // pass either keeps or inverts the image.
  function automatic beat_list_t template_beats(int index, logic [8:0] hit, logic [8:0] miss);
    beat_list_t beats;
    beats.push_back({2'b10, KIND_TEMPLATE, 24'd0, 4'(index)});
    beats.push_back({2'b01, 7'd0, miss, 7'd0, hit});
    return beats;
  endfunction

  function automatic beat_list_t loop_beats(int index, logic [15:0] table_bits, int template_index);
    beat_list_t beats;
    beats.push_back({2'b10, KIND_LOOP, 24'd0, 4'(index)});
    beats.push_back({2'b00, 12'd0, 4'(template_index), table_bits});
    beats.push_back({2'b01, 32'd0});
    return beats;
  endfunction

  // Geometry, a program of one iteration over the given entries, and the lines
  function automatic beat_list_t strip_beats(int entries);
    beat_list_t beats;
    beats.push_back({2'b10, KIND_GEOMETRY, 28'd0});
    beats.push_back({2'b01, 32'(EDGE_ROWS)});
    beats.push_back({2'b10, KIND_PROGRAM, 28'd0});
    beats.push_back({2'b01, 16'd0, 8'd1, 4'd0, 4'(entries - 1)});
    foreach (edge_image[i]) begin
      beats.push_back({1'b0, i % LINE_BEATS == LINE_BEATS - 1, edge_image[i]});
    end
    return beats;
  endfunction

  function automatic string show_tenths(int tenths);
    int size;
    size = (tenths < 0) ? -tenths : tenths;
    return $sformatf("%s%0d.%0d", (tenths < 0) ? "-" : "+", size / 10, size % 10);
  endfunction

  // Offered back to back from the next edge, returning at the edge that takes
  // the last beat with s_axis_tvalid still high. The caller then drives the
  // next beat or idle. One of the simulators was seen to keep the first of two
  // nonblocking assignments to a pin in one time step, so the host makes only
  // one at each edge.
  task automatic send_beats(input beat_list_t beats);
    foreach (beats[i]) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= beats[i];
      do begin
        @(posedge clk);
      end while (s_axis_tready !== 1'b1);
      in_accepted   = in_accepted + 1;
      last_activity = cycle;
    end
  endtask

  // The old entry, then the new one with rst_n falling step tenths of a ns
  // after E0, the edge at which its last beat is offered. rst_n is low at
  // reset_edges edges, from the first at or after the fall.
  task automatic run_edge_case(input bit loop_kind, input int index, input int step, output bit whole);
    beat_list_t old_beats;
    beat_list_t new_beats;
    real        fall_ns;
    real        rise_ns;
    int         first_low;
    int         taken;

    if (loop_kind) begin
      old_beats = loop_beats(index, MATCH_TABLE, 0);
      new_beats = loop_beats(index, NOT_MATCH_TABLE, 0);
    end else begin
      old_beats = template_beats(index, CENTER_HIT, '0);
      new_beats = template_beats(index, '0, CENTER_HIT);
    end
    send_beats(old_beats);

    // rst_n, timed from this edge
    first_low = int'($ceil(step / (10.0 * period_ns)));
    fall_ns   = new_beats.size() * period_ns + step / 10.0;
    rise_ns   = (new_beats.size() + first_low + reset_edges - 1) * period_ns + period_ns / 4.0;
    fork
      automatic real fall_wait = fall_ns;
      automatic real low_time  = rise_ns - fall_ns;
      begin
        #(fall_wait);
        rst_n = 1'b0;
        #(low_time);
        rst_n = 1'b1;
      end
    join_none

    // A refused beat can only come from the reset, and the host drops the
    // packet there
    taken = 0;
    foreach (new_beats[i]) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= new_beats[i];
      @(posedge clk);
      if (s_axis_tready !== 1'b1) begin
        break;
      end
      taken         = taken + 1;
      in_accepted   = in_accepted + 1;
      last_activity = cycle;
    end
    s_axis_tvalid <= 1'b0;
    whole = taken == new_beats.size();

    // The next beat is offered through the reset once s_axis_tready is low
    wait (rst_n === 1'b0);
    do begin
      @(posedge clk);
    end while (s_axis_tready !== 1'b0);
  endtask

  task automatic note_edge_case(input string group, input int step, input bit whole, input bit took,
                                input bit readable);
    group_cases = group_cases + 1;
    if (whole) begin
      group_whole = group_whole + 1;
    end else begin
      group_refused = group_refused + 1;
    end
    if (took) begin
      group_took = group_took + 1;
    end
    if (!readable || took != whole) begin
      group_failures       = group_failures + 1;
      group_failed[step]   = 1'b1;
      $display("EDGE %s t %s ns: packet %s, entry %s", group, show_tenths(EDGE_FIRST + step),
               choose(whole, "transferred", "refused"), choose(readable, choose(took, "new", "old"), "unreadable"));
    end
  endtask

  // Cases first_step on, then the strip that shows their entries. Entry e
  // counts the pixels of the image or of its complement, so its total tells
  // whether its pass inverted the image.
  task automatic run_edge_batch(input string group, input bit loop_kind, input int first_step,
                                input int cases);
    bit          whole [EDGE_BATCH];
    bit          inverted;
    bit          readable;
    bit          took;
    int          total;
    int          rows_wrong;
    logic [33:0] word;
    logic [33:0] expected;

    for (int e = 0; e < cases; e++) begin
      run_edge_case(loop_kind, e, EDGE_FIRST + first_step + e, whole[e]);
    end

    captured_count = 0;
    send_beats(strip_beats(cases));
    s_axis_tvalid <= 1'b0;
    wait (captured_count >= EDGE_ROWS * LINE_BEATS + cases + 1);

    // entry totals
    inverted = 1'b0;
    for (int e = 0; e < cases; e++) begin
      word     = captured[EDGE_ROWS * LINE_BEATS + e];
      total    = int'(word[17:0]);
      readable = word[33:32] == 2'b10 && word[31:18] == {4'd0, 4'(e), 6'd0}
              && (total == image_ones || total == EDGE_PIXELS - image_ones);
      took     = readable && ((total != image_ones) != inverted);
      if (readable) begin
        inverted = total != image_ones;
      end
      note_edge_case(group, first_step + e, whole[e], took, readable);
    end

    // result rows and status word
    rows_wrong = 0;
    for (int i = 0; i < EDGE_ROWS * LINE_BEATS; i++) begin
      expected = {1'b0, i % LINE_BEATS == LINE_BEATS - 1, edge_image[i] ^ {32{inverted}}};
      if (captured[i] !== expected) begin
        rows_wrong = rows_wrong + 1;
      end
    end
    if (rows_wrong != 0) begin
      report_error($sformatf("%s: %0d result beats differ from the image %s", group, rows_wrong,
                             choose(inverted, "inverted", "kept")));
    end
    word = captured[EDGE_ROWS * LINE_BEATS + cases];
    if (word !== {2'b11, ONE_PASS_STATUS} || captured_count != EDGE_ROWS * LINE_BEATS + cases + 1) begin
      report_error($sformatf("%s: status word %s after %0d output beats", group,
                             show_beat({2'b00, word}), captured_count));
    end
  endtask

  // Every fall time for one corner and packet kind, with the entries that the
  // cases do not change written first
  task automatic run_edge_group(input bit fast, input bit loop_kind);
    string group;
    int    start;

    group          = {choose(fast, "ff", "ss"), " ", choose(loop_kind, "loop entry", "template")};
    group_cases    = 0;
    group_whole    = 0;
    group_took     = 0;
    group_refused  = 0;
    group_failures = 0;
    foreach (group_failed[i]) begin
      group_failed[i] = 1'b0;
    end

    if (loop_kind) begin
      send_beats(template_beats(0, CENTER_HIT, '0));
    end else begin
      for (int e = 0; e < EDGE_BATCH; e++) begin
        send_beats(loop_beats(e, MATCH_TABLE, e));
      end
    end
    for (int first = 0; first < EDGE_STEPS; first += EDGE_BATCH) begin
      run_edge_batch(group, loop_kind, first, (EDGE_STEPS - first < EDGE_BATCH) ? EDGE_STEPS - first : EDGE_BATCH);
    end

    $display("EDGE %s: %0d cases, %0d transferred, %0d took effect, %0d refused, %0d failures",
             group, group_cases, group_whole, group_took, group_refused, group_failures);
    start = 0;
    for (int i = 0; i < EDGE_STEPS; i++) begin
      if (group_failed[i] && (i == 0 || !group_failed[i - 1])) begin
        start = i;
      end
      if (group_failed[i] && (i == EDGE_STEPS - 1 || !group_failed[i + 1])) begin
        $display("EDGE %s: failures for t from %s to %s ns", group, show_tenths(EDGE_FIRST + start),
                 show_tenths(EDGE_FIRST + i));
      end
    end
    if (group_failures != 0) begin
      report_error($sformatf("%s: %0d of %0d entries disagree with the pins", group, group_failures,
                             group_cases));
    end
  endtask

  // The host runs in an always process and not in the initial block, so
  // that every simulator in use defers its nonblocking assignments to the
  // pins
  event edge_begin;

  always begin
    @(edge_begin);
    run_reset_edges();
    end_run();
  end

  task automatic start_reset_edges();
    edge_host      = 1'b1;
    streams_live   = 1'b1;
    capture_output = 1'b1;
    set_corner(1'b0);
    pulse_reset(1'b0);
    -> edge_begin;
    forever @(posedge clk);
  endtask

  task automatic run_reset_edges();
    // About a quarter of the pixels set, and never exactly half, so that the
    // two totals of a pass differ
    image_ones = 0;
    foreach (edge_image[i]) begin
      edge_image[i] = $urandom & $urandom;
      image_ones    = image_ones + $countones(edge_image[i]);
    end
    if (2 * image_ones == EDGE_PIXELS) begin
      edge_image[0][0] = !edge_image[0][0];
      image_ones       = image_ones + (edge_image[0][0] ? 1 : -1);
    end

    for (int corner = 0; corner < 2; corner++) begin
      if (corner == 1) begin
        set_corner(1'b1);
        pulse_reset(1'b0);
      end
      run_edge_group(corner == 1, 1'b0);
      run_edge_group(corner == 1, 1'b1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Closing checks
  // --------------------------------------------------------------------------
  task automatic check_figures();
    int span;
    int figure;

    if (test_name == "workload") begin
      if (first_output_cycle < 0 || passes <= 0) begin
        report_error("no pass figure: no output or no +passes");
      end else begin
        span   = int'(first_output_cycle - input_end_cycle);
        figure = (span + passes - 1) / passes;
        $display("FIGURE pass_cycles %0d", figure);
        if (figure > PASS_LIMIT) begin
          report_error($sformatf("%0d cycles a pass (%0d over %0d passes), limit %0d",
                                 figure, span, passes, PASS_LIMIT));
        end
      end
    end

    if (test_name == "stalls") begin
      for (int offset = 0; offset < LINE_BEATS; offset++) begin
        if (!short_stall_seen[offset] || !long_stall_seen[offset]) begin
          report_error($sformatf("no %s stall at row beat %0d, case too short",
                                 short_stall_seen[offset] ? "long" : "short", offset));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    // settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("at=%s", reset_point)) begin
      reset_point = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 0;
    end
    if (!$value$plusargs("after=%d", reset_delay)) begin
      reset_delay = 150;
    end
    if (!$value$plusargs("reset_edges=%d", reset_edges)) begin
      reset_edges = RESET_EDGES;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.0;
    end
    if (!$value$plusargs("idle_cycles=%d", idle_limit)) begin
      idle_limit = 60000;
    end
    if (!$value$plusargs("max_cycles=%d", cycle_limit)) begin
      cycle_limit = 2000000;
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = $sformatf("tests/cases/c%0d", COLUMNS);
    end
    run_name = test_name;
    void'($urandom(seed));

    // bench state
    rst_n              = 1'b1;
    s_axis_tdata       = '0;
    s_axis_tvalid      = 1'b0;
    s_axis_tlast       = 1'b0;
    s_axis_tuser       = 1'b0;
    m_axis_tready      = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    cycle              = 0;
    last_activity      = 0;
    last_input_cycle   = 0;
    first_output_cycle = -1;
    input_end_cycle    = 0;
    error_count        = 0;
    first_error        = "";
    run_ended          = 1'b0;
    streams_live       = 1'b0;
    shifted            = 1'b0;
    plan_length        = 1;
    plan_slot          = '{0, 0, 0, 0};
    list_number        = 0;
    list_start_cycle   = 0;
    list_accepted      = 0;
    in_accepted        = 0;
    stop_request       = 1'b0;
    input_done         = 1'b0;
    expect_slot        = 0;
    expect_index       = 0;
    expect_count       = 0;
    out_received       = 0;
    packet_beats       = 0;
    packet_number      = 0;
    row_number         = 0;
    count_number       = 0;
    ready_left         = 0;
    ready_level        = 1'b1;
    ready_hold         = 1'b0;
    stall_left         = 0;
    stall_done         = 1'b0;
    settle_edges       = 0;
    fall_edges         = 0;
    quiet_armed        = 1'b0;
    held_valid         = 1'b0;
    held_beat          = '0;
    ready_low_edges    = 0;
    release_edges      = 0;
    reset_in_packet    = 1'b0;
    reset_in_row       = 1'b0;
    reset_row_held     = 1'b0;
    rest_status        = '0;
    hold_phase         = HOLD_OVER;
    driver_on          = 1'b0;
    beat_offered       = 1'b0;
    packet_open        = 1'b0;
    list_over          = 1'b0;
    drive_index        = 0;
    gap_left           = 0;
    hold_beat          = -1;
    reset_cycle        = 0;
    edge_host          = 1'b0;
    capture_output     = 1'b0;
    captured_count     = 0;
    image_ones         = 0;
    cut_pending        = 1'b0;
    cut_edges          = 0;
    fall_accepted      = 0;
    cut_list           = 0;
    cut_index          = 0;
    cut_taken_cycle    = 0;
    ready_mode         = READY_HIGH;
    input_gaps         = 1'b0;
    for (int offset = 0; offset < LINE_BEATS; offset++) begin
      short_stall_seen[offset] = 1'b0;
      long_stall_seen[offset]  = 1'b0;
    end

    // run selection
    case (test_name)
      "directed", "edges", "malformed", "stop_rule", "workload": begin
        case_name = test_name;
      end
      "random": begin
        case_name  = $sformatf("random_%0d", seed);
        run_name   = $sformatf("random seed %0d", seed);
        ready_mode = READY_RANDOM;
        input_gaps = 1'b1;
      end
      "stalls": begin
        case_name  = "stalls";
        ready_mode = READY_STALLS;
      end
      "scan": begin
        run_name = "scan flush";
        pulse_reset(1'b0);
        run_scan_flush();
        end_run();
      end
      "reset": begin
        case_name = "reset_pre";
        run_name  = $sformatf("reset at %s", reset_point);
      end
      "reset_random": begin
        if (!$value$plusargs("case=%s", case_name)) begin
          case_name = $sformatf("random_%0d", seed);
        end
        run_name   = $sformatf("reset at random seed %0d", seed);
        ready_mode = READY_RANDOM;
        input_gaps = 1'b1;
      end
      "reset_edge": begin
        run_name = "reset edge";
        start_reset_edges();
      end
      "discard": begin
        if (!$value$plusargs("check=%s", check_name)) begin
          check_name = "";
        end
        run_name = (check_name == "") ? "discard" : $sformatf("discard check %s", check_name);
        run_discard_checks();

        // The whole discard run goes on with the sweep of reset_edge, so
        // that the sign-off's bench takes it within its twelve runs
        if (check_name == "") begin
          run_name = "discard and reset edge";
          start_reset_edges();
        end
        end_run();
      end
      default: begin
        report_error($sformatf("unknown run '+test=%s'", test_name));
        end_run();
      end
    endcase
    if (test_name == "workload" && passes <= 0) begin
      report_error("workload run needs +passes");
      end_run();
    end

    load_case(case_name, 0);
    expect_count = case_out_count;
    if (test_name == "reset") begin
      load_case("reset_post", 1);
      if (reset_point == "stream_in") begin
        plan_slot   = '{0, 0, 1, 0};
        plan_length = 3;
      end else begin
        plan_slot   = '{0, 1, 0, 0};
        plan_length = 2;
      end
    end
    if (test_name == "reset_random") begin
      load_case(case_name, 1);
      plan_slot   = '{0, 0, 0, 1};
      plan_length = CUTS + 2;
    end
    if (error_count != 0) begin
      end_run();
    end

    // first reset, then stimulus
    pulse_reset(1'b0);
    if (test_name == "reset") begin
      run_resets();
    end
    if (test_name == "reset_random") begin
      run_random_resets();
    end

    // drain
    wait (input_done);
    wait (expect_index >= expect_count);
    #(period_ns / 4.0);
    ready_mode = READY_HIGH;
    repeat (DRAIN_CYCLES) @(posedge clk);

    check_figures();
    end_run();
  end

endmodule
