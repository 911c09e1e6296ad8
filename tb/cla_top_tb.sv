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

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_STALLS
  } ready_mode_t;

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

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string       test_name;
  string       reset_point;
  string       cases_dir;
  string       case_name;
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

  // stream checks
  int          settle_edges;
  bit          quiet_armed;
  bit          held_valid;
  logic [33:0] held_beat;
  int          ready_low_edges;
  int          release_edges;
  bit          access_taken;
  bit          reset_in_packet;
  bit          reset_in_row;
  bit          reset_row_held;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic string show_beat(logic [35:0] beat);
    return $sformatf("tuser %b tlast %b tdata %08h", beat[33], beat[32], beat[31:0]);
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
  // Beats of slot 0 accepted when a reset falls inside its first configuration
  // packet, right after the header.
  function automatic int config_break_point();
    int          start;
    logic [35:0] beat;
    start = 0;
    for (int i = 0; i < case_in_count; i++) begin
      beat = case_in[i];
      if (beat[32]) begin
        if (case_in[start][33] && i > start) begin
          return start + 1;
        end
        start = i + 1;
      end
    end
    return -1;
  endfunction

  // Beats of slot 0 accepted when a reset falls in the middle of the given
  // camera line, or of the last full line before it.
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
    #(period_ns / 4.0);
    reset_in_packet = packet_open && s_axis_tvalid === 1'b1;
    reset_in_row    = packet_beats > 0 && m_axis_tvalid === 1'b1;
    reset_row_held  = reset_in_row && m_axis_tready === 1'b0;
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
    if (!driver_on) begin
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
  // high.
  always @(posedge clk) begin
    logic [35:0] beat;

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
      default: begin
        m_axis_tready <= 1'b1;
      end
    endcase
  endtask

  always @(posedge clk) begin
    bit transferred;
    transferred = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
    if (transferred && !shifted) begin
      take_output();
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
  // reset. The first edge of the first reset is not judged, because the state
  // before it is unknown.
  task automatic check_quiet();
    if (s_axis_tready !== 1'b0) begin
      report_error($sformatf("s_axis_tready is %b in reset", s_axis_tready));
    end
    if (m_axis_tvalid !== 1'b0) begin
      report_error($sformatf("m_axis_tvalid is %b in reset", m_axis_tvalid));
    end
  endtask

  // The design leaves reset at the second edge after rst_n rises and its
  // ready is registered, so the beat offered through the reset must be taken
  // by the fourth.
  task automatic check_first_access();
    if (!access_taken) begin
      if (s_axis_tvalid !== 1'b1) begin
        report_error("no input beat offered in the first cycle after reset");
      end else begin
        report_error($sformatf("s_axis_tready is %b in the first cycle after reset", s_axis_tready));
      end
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
    if (rst_n !== 1'b1) begin
      if (quiet_armed) begin
        check_quiet();
      end
      quiet_armed  = 1'b1;
      settle_edges = SETTLE_EDGES;
      held_valid   = 1'b0;
    end else if (settle_edges > 0) begin
      check_quiet();
      settle_edges = settle_edges - 1;
      held_valid   = 1'b0;
    end else if (streams_live && !shifted) begin
      check_output_protocol();
    end

    // First access after reset
    if (rst_n !== 1'b1) begin
      release_edges = 0;
      access_taken  = 1'b0;
    end else if (release_edges < ACCESS_EDGE && driver_on && !shifted) begin
      release_edges = release_edges + 1;
      access_taken  = access_taken || (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1);
      if (release_edges == ACCESS_EDGE) begin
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
    quiet_armed        = 1'b0;
    held_valid         = 1'b0;
    held_beat          = '0;
    ready_low_edges    = 0;
    release_edges      = 0;
    access_taken       = 1'b0;
    reset_in_packet    = 1'b0;
    reset_in_row       = 1'b0;
    reset_row_held     = 1'b0;
    driver_on          = 1'b0;
    beat_offered       = 1'b0;
    packet_open        = 1'b0;
    list_over          = 1'b0;
    drive_index        = 0;
    gap_left           = 0;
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
