// ============================================================================
// cla_stream_in.sv
// Input register, packet parser and line packer
// ============================================================================

module cla_stream_in
  import cla_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Input stream
  input  logic [WORD_BITS-1:0]  s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tuser,
  output logic                  s_axis_tready,

  // Strip
  input  logic [ROW_BITS-1:0]   strip_height,
  input  logic                  strip_release,
  output logic                  strip_loaded,
  output logic                  geometry_latch,

  // Configuration writes
  output logic                  template_write,
  output logic [3:0]            template_index,
  output logic [17:0]           template_data,
  output logic                  loop_write,
  output logic [3:0]            loop_index,
  output logic [32:0]           loop_data,
  output logic                  geometry_write,
  output logic [ROW_BITS-1:0]   geometry_height,
  output logic                  geometry_border,
  output logic [BEAT_BITS-1:0]  geometry_offset,
  output logic                  program_write,
  output logic [3:0]            program_last_entry,
  output logic [7:0]            program_iterations,
  output logic                  program_until_stable,

  // Camera words
  output logic                  camera_write,
  output logic [2:0]            camera_bank,
  output logic [ADDR_BITS-1:0]  camera_address,
  output logic [WORD_BITS-1:0]  camera_word,

  // Discards of the strip in load
  output logic                  line_discarded,
  output logic                  config_discarded
);

  // --------------------------------------------------------------------------
  // Packet position at the port
  // --------------------------------------------------------------------------
  // tready and the packet state that places each beat take the reset at
  // clock edges, so the pins show a beat as taken exactly when these
  // registers take it with its place. tready samples the internal reset
  // itself, and the packet state a registered copy, so the state is never
  // cleared before tready has fallen. An asynchronous clear of either would
  // race the clock at the input registers.
  logic                 accept;
  logic [BEAT_BITS-1:0] beat_count;
  logic                 packet_config;
  logic                 beat_config;
  logic                 packet_late_user;
  logic                 late_user;
  logic                 last_line;
  logic                 line_filled;
  logic                 strip_held;
  logic                 strip_held_next;
  logic                 port_reset_n;

  assign accept      = s_axis_tvalid && s_axis_tready;
  assign beat_config = (beat_count == '0) ? s_axis_tuser : packet_config;

  // tuser high on any beat after the first discards the whole packet
  assign late_user = beat_count != '0 && (s_axis_tuser || packet_late_user);

  // The strip's last beat drops tready in the next cycle, before another
  // beat can be taken, so this decision uses the port inputs directly.
  assign line_filled = accept && !packet_config && s_axis_tlast && last_line
                    && beat_count == BEAT_BITS'(LINE_BEATS-1) && !late_user;

  always_comb begin
    if (strip_release) begin
      strip_held_next = 1'b0;
    end else begin
      strip_held_next = strip_held || line_filled;
    end
  end

  always_ff @(posedge clk) begin
    port_reset_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !strip_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      beat_count       <= '0;
      packet_config    <= 1'b0;
      packet_late_user <= 1'b0;
      strip_held       <= 1'b0;
    end else begin
      if (accept) begin
        packet_config    <= beat_config;
        packet_late_user <= late_user;
        if (s_axis_tlast) begin
          beat_count <= '0;
        end else if (beat_count != '1) begin
          beat_count <= beat_count + 1'b1;
        end
      end
      strip_held <= strip_held_next;
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                 beat_valid;
  logic [WORD_BITS-1:0] beat_data;
  logic                 beat_last;
  logic                 beat_is_config;
  logic                 beat_late_user;
  logic [BEAT_BITS-1:0] beat_index;

  // Not reset, because the table and loop-store write strobes must not
  // pass through state that the asynchronous reset clears. A reset just
  // after a packet's last beat then neither cancels the write nor moves a
  // clock gate's enable. The register holds 0 from the edge after tready
  // falls.
  always_ff @(posedge clk) begin
    beat_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data      <= s_axis_tdata;
      beat_last      <= s_axis_tlast;
      beat_is_config <= beat_config;
      beat_late_user <= late_user;
      beat_index     <= beat_count;
    end
  end

  // --------------------------------------------------------------------------
  // Camera lines
  // --------------------------------------------------------------------------
  logic                 camera_beat;
  logic                 camera_store;
  logic                 line_done;
  logic [ROW_BITS-1:0]  row_count;
  logic [ADDR_BITS-1:0] row_base;
  logic [2:0]           word;
  logic [1:0]           partition;
  logic [2:0]           next_word;
  logic [1:0]           next_partition;

  assign camera_beat    = beat_valid && !beat_is_config;
  assign camera_store   = camera_beat && beat_index < BEAT_BITS'(LINE_BEATS);
  assign line_done      = camera_beat && beat_last && beat_index == BEAT_BITS'(LINE_BEATS-1)
                       && !beat_late_user;
  assign geometry_latch = camera_beat && beat_index == '0 && row_count == '0;

  // Word and partition of the beat
  assign word      = (beat_index == '0) ? 3'd0 : next_word;
  assign partition = (beat_index == '0) ? 2'd0 : next_partition;

  always_ff @(posedge clk) begin
    if (camera_store) begin
      if (word == 3'(WORDS-1)) begin
        next_word      <= 3'd0;
        next_partition <= partition + 1'b1;
      end else begin
        next_word      <= word + 1'b1;
        next_partition <= partition;
      end
    end
  end

  // Rows of the strip
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_count    <= '0;
      row_base     <= '0;
      strip_loaded <= 1'b0;
      last_line    <= 1'b0;
    end else begin
      if (strip_release) begin
        row_count    <= '0;
        row_base     <= '0;
        strip_loaded <= 1'b0;
      end else if (line_done) begin
        row_count <= row_count + 1'b1;
        row_base  <= row_base + ADDR_BITS'(STEP_CYCLES);
        if (last_line) begin
          strip_loaded <= 1'b1;
        end
      end
      last_line <= row_count == strip_height - 1'b1;
    end
  end

  // Bank write of the beat
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      camera_write <= 1'b0;
    end else begin
      camera_write <= camera_store;
    end
  end

  always_ff @(posedge clk) begin
    if (camera_store) begin
      camera_bank    <= {partition, word[0]};
      camera_address <= row_base + ADDR_BITS'(word[2:1]);
    end
  end

  // --------------------------------------------------------------------------
  // Line packer register
  // --------------------------------------------------------------------------
  // Also holds beat 1 of a loop-entry packet until its beat 2 arrives
  logic config_beat;
  logic packer_load;
  logic packer_clk;

  assign config_beat = beat_valid && beat_is_config;
  assign packer_load = camera_store || (config_beat && beat_index == BEAT_BITS'(1));

  cla_clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (packer_load),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  always_ff @(posedge packer_clk) begin
    camera_word <= beat_data;
  end

  // --------------------------------------------------------------------------
  // Configuration packets
  // --------------------------------------------------------------------------
  logic [3:0] header_kind;
  logic [3:0] header_index;
  logic       packet_end;
  logic       packet_whole;
  logic       height_valid;
  logic       offset_valid;

  always_ff @(posedge clk) begin
    if (config_beat && beat_index == '0) begin
      header_kind  <= beat_data[31:28];
      header_index <= beat_data[3:0];
    end
  end

  assign packet_end   = config_beat && beat_last;
  assign packet_whole = packet_end && !beat_late_user;
  assign height_valid = beat_data[8:0] >= 9'd8 && beat_data[8:0] <= 9'(MAX_ROWS);
  assign offset_valid = beat_data[20:16] < BEAT_BITS'(LINE_BEATS);

  // Write strobes of well-formed packets
  assign template_write = packet_whole && header_kind == KIND_TEMPLATE && beat_index == BEAT_BITS'(1);
  assign loop_write     = packet_whole && header_kind == KIND_LOOP && beat_index == BEAT_BITS'(2);
  assign geometry_write = packet_whole && header_kind == KIND_GEOMETRY && beat_index == BEAT_BITS'(1)
                       && height_valid && offset_valid;
  assign program_write  = packet_whole && header_kind == KIND_PROGRAM && beat_index == BEAT_BITS'(1)
                       && beat_data[15:8] != 8'd0;

  // Payload fields
  assign template_index       = header_index;
  assign template_data        = {beat_data[24:16], beat_data[8:0]};
  assign loop_index           = header_index;
  assign loop_data            = {beat_data[3:0], camera_word[28:0]};
  assign geometry_height      = beat_data[8:0];
  assign geometry_border      = beat_data[12];
  assign geometry_offset      = beat_data[20:16];
  assign program_last_entry   = beat_data[3:0];
  assign program_iterations   = beat_data[15:8];
  assign program_until_stable = beat_data[16];

  // --------------------------------------------------------------------------
  // Discard flags
  // --------------------------------------------------------------------------
  // The configuration flag is kept inverted, so that it maps onto a set
  // flip-flop next to the line flag's reset flip-flop.
  logic line_discard;
  logic config_discard;
  logic config_clean;

  assign line_discard   = camera_store && (beat_last != (beat_index == BEAT_BITS'(LINE_BEATS-1)))
                       || camera_beat && beat_last && beat_late_user;
  assign config_discard = packet_end && !(template_write || loop_write || geometry_write || program_write);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_discarded <= 1'b0;
      config_clean   <= 1'b1;
    end else begin
      if (strip_release) begin
        line_discarded <= 1'b0;
        config_clean   <= 1'b1;
      end else begin
        if (line_discard) begin
          line_discarded <= 1'b1;
        end
        if (config_discard) begin
          config_clean <= 1'b0;
        end
      end
    end
  end

  assign config_discarded = !config_clean;

endmodule
