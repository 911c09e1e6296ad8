// ============================================================================
// cla_top.sv
// Top level of the Ribes-CLA array
// ============================================================================

module cla_top
  import cla_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [WORD_BITS-1:0]  s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tuser,
  output logic                  s_axis_tready,

  output logic [WORD_BITS-1:0]  m_axis_tdata,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tuser,
  input  logic                  m_axis_tready,

  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic                  reset_n;
  logic [PARTITIONS-1:0] partition_reset_n;

  cla_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .reset_n (reset_n)
  );

  // One copy for each partition
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partition_reset_n <= '0;
    end else begin
      partition_reset_n <= '1;
    end
  end

  // --------------------------------------------------------------------------
  // Input stream and configuration
  // --------------------------------------------------------------------------
  logic                 strip_loaded;
  logic                 strip_release;
  logic                 program_start;
  logic                 line_discarded;
  logic                 config_discarded;
  logic                 geometry_latch;
  logic                 template_write;
  logic [3:0]           template_index;
  logic [17:0]          template_data;
  logic                 loop_write;
  logic [3:0]           loop_index;
  logic [32:0]          loop_data;
  logic                 geometry_write;
  logic [ROW_BITS-1:0]  geometry_height;
  logic                 geometry_border;
  logic [BEAT_BITS-1:0] geometry_offset;
  logic                 program_write;
  logic [3:0]           program_last_entry;
  logic [7:0]           program_iterations;
  logic                 program_until_stable;
  logic                 camera_write;
  logic [2:0]           camera_bank;
  logic [ADDR_BITS-1:0] camera_address;
  logic [WORD_BITS-1:0] camera_word;

  logic [3:0]           template_select;
  logic [17:0]          template_entry;
  logic [3:0]           last_entry;
  logic [7:0]           iterations;
  logic                 until_stable;
  logic [ROW_BITS-1:0]  strip_height;
  logic                 strip_border;
  logic [1:0]           strip_offset_partition;
  logic [2:0]           strip_offset_word;

  cla_stream_in u_stream_in (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tready        (s_axis_tready),
    .strip_height         (strip_height),
    .strip_release        (strip_release),
    .strip_loaded         (strip_loaded),
    .geometry_latch       (geometry_latch),
    .template_write       (template_write),
    .template_index       (template_index),
    .template_data        (template_data),
    .loop_write           (loop_write),
    .loop_index           (loop_index),
    .loop_data            (loop_data),
    .geometry_write       (geometry_write),
    .geometry_height      (geometry_height),
    .geometry_border      (geometry_border),
    .geometry_offset      (geometry_offset),
    .program_write        (program_write),
    .program_last_entry   (program_last_entry),
    .program_iterations   (program_iterations),
    .program_until_stable (program_until_stable),
    .camera_write         (camera_write),
    .camera_bank          (camera_bank),
    .camera_address       (camera_address),
    .camera_word          (camera_word),
    .line_discarded       (line_discarded),
    .config_discarded     (config_discarded)
  );

  cla_config u_config (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .template_write         (template_write),
    .template_index         (template_index),
    .template_data          (template_data),
    .geometry_write         (geometry_write),
    .geometry_height        (geometry_height),
    .geometry_border        (geometry_border),
    .geometry_offset        (geometry_offset),
    .program_write          (program_write),
    .program_last_entry     (program_last_entry),
    .program_iterations     (program_iterations),
    .program_until_stable   (program_until_stable),
    .template_select        (template_select),
    .template_entry         (template_entry),
    .last_entry             (last_entry),
    .iterations             (iterations),
    .until_stable           (until_stable),
    .geometry_latch         (geometry_latch),
    .strip_height           (strip_height),
    .strip_border           (strip_border),
    .strip_offset_partition (strip_offset_partition),
    .strip_offset_word      (strip_offset_word)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]      bank_read_enable;
  logic [ADDR_BITS-1:0]  bank_read_address;
  logic [BANKS-1:0]      bank_write_enable;
  logic [ADDR_BITS-1:0]  bank_write_address;
  logic                  program_active;
  logic [BANKS-1:0][2:0] read_select;
  logic [BANKS-1:0][2:0] write_select;
  logic [OP_BITS-1:0]    op_word;
  logic                  op_load;
  logic [HALF_BITS-1:0]  op_load_half;
  logic                  op_south_border;
  logic                  op_pass_start;
  logic                  op_evaluate;
  logic                  op_first_row;
  logic                  op_row_parity;
  logic                  op_out_valid;
  logic [HALF_BITS-1:0]  op_out_half;
  logic                  row_first;
  logic                  row_last;
  logic [3:0]            row_entry;
  logic                  row_entry_last;
  logic                  iteration_done;
  logic                  iteration_changed;
  logic                  fifo_write;
  logic                  fifo_last;
  logic                  fifo_user;
  logic [3:0]            word_index;
  logic                  word_status;
  logic [7:0]            iterations_ran;
  logic                  stopped;
  logic                  word_popped;

  cla_sequencer u_sequencer (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .strip_loaded           (strip_loaded),
    .strip_height           (strip_height),
    .strip_offset_partition (strip_offset_partition),
    .strip_offset_word      (strip_offset_word),
    .strip_release          (strip_release),
    .program_start          (program_start),
    .last_entry             (last_entry),
    .iterations             (iterations),
    .until_stable           (until_stable),
    .loop_write             (loop_write),
    .loop_index             (loop_index),
    .loop_data              (loop_data),
    .template_select        (template_select),
    .template_entry         (template_entry),
    .camera_write           (camera_write),
    .camera_bank            (camera_bank),
    .camera_address         (camera_address),
    .bank_read_enable       (bank_read_enable),
    .bank_read_address      (bank_read_address),
    .bank_write_enable      (bank_write_enable),
    .bank_write_address     (bank_write_address),
    .program_active         (program_active),
    .read_select            (read_select),
    .write_select           (write_select),
    .op_word                (op_word),
    .op_load                (op_load),
    .op_load_half           (op_load_half),
    .op_south_border        (op_south_border),
    .op_pass_start          (op_pass_start),
    .op_evaluate            (op_evaluate),
    .op_first_row           (op_first_row),
    .op_row_parity          (op_row_parity),
    .op_out_valid           (op_out_valid),
    .op_out_half            (op_out_half),
    .row_first              (row_first),
    .row_last               (row_last),
    .row_entry              (row_entry),
    .row_entry_last         (row_entry_last),
    .iteration_done         (iteration_done),
    .iteration_changed      (iteration_changed),
    .fifo_write             (fifo_write),
    .fifo_last              (fifo_last),
    .fifo_user              (fifo_user),
    .word_index             (word_index),
    .word_status            (word_status),
    .iterations_ran         (iterations_ran),
    .stopped                (stopped),
    .word_popped            (word_popped)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][WORD_BITS-1:0] bank_read_data;
  logic [BANKS-1:0][WORD_BITS-1:0] write_crossbar_data;

  cla_bank u_bank_0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    (write_crossbar_data[0])
  );

  cla_bank u_bank_1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    (write_crossbar_data[1])
  );

  cla_bank u_bank_2 (
    .clk           (clk),
    .reset_n       (reset_n),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address),
    .write_data    (write_crossbar_data[2])
  );

  cla_bank u_bank_3 (
    .clk           (clk),
    .reset_n       (reset_n),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address),
    .write_data    (write_crossbar_data[3])
  );

  cla_bank u_bank_4 (
    .clk           (clk),
    .reset_n       (reset_n),
    .read_enable   (bank_read_enable[4]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[4]),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address),
    .write_data    (write_crossbar_data[4])
  );

  cla_bank u_bank_5 (
    .clk           (clk),
    .reset_n       (reset_n),
    .read_enable   (bank_read_enable[5]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[5]),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address),
    .write_data    (write_crossbar_data[5])
  );

  cla_bank u_bank_6 (
    .clk           (clk),
    .reset_n       (reset_n),
    .read_enable   (bank_read_enable[6]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[6]),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address),
    .write_data    (write_crossbar_data[6])
  );

  cla_bank u_bank_7 (
    .clk           (clk),
    .reset_n       (reset_n),
    .read_enable   (bank_read_enable[7]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[7]),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address),
    .write_data    (write_crossbar_data[7])
  );
  // --------------------------------------------------------------------------
  // Crossbars
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0][2*WORD_BITS-1:0] partition_data;
  logic [BANKS-1:0][WORD_BITS-1:0]        read_crossbar_data;
  logic [BANKS-1:0][WORD_BITS-1:0]        write_inputs;

  // Camera words take input 0 outside the program
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      write_inputs[2*p]   = partition_data[p][WORD_BITS-1:0];
      write_inputs[2*p+1] = partition_data[p][2*WORD_BITS-1:WORD_BITS];
    end
    if (!program_active) begin
      write_inputs[0] = camera_word;
    end
  end

  cla_crossbar u_read_crossbar (
    .clk      (clk),
    .in_data  (bank_read_data),
    .select   (read_select),
    .out_data (read_crossbar_data)
  );

  cla_crossbar u_write_crossbar (
    .clk      (clk),
    .in_data  (write_inputs),
    .select   (write_select),
    .out_data (write_crossbar_data)
  );

  // --------------------------------------------------------------------------
  // Partitions, west to east
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0][COUNT_BITS-1:0] count_value;
  logic [PARTITIONS-1:0]                 count_changed;
  logic [PARTITIONS-1:0]                 count_valid;
  logic [PARTITIONS-1:1][2:0]            west_out;
  logic [PARTITIONS-2:0][2:0]            east_out;
  logic [2:0]                            unused_west_edge;
  logic [2:0]                            unused_east_edge;
  logic [PARTITIONS-1:0][3:0]            scan_chain;

  cla_partition u_partition_0 (
    .clk             (clk),
    .rst_n           (partition_reset_n[0]),
    .xbar_rd_data    ({read_crossbar_data[1], read_crossbar_data[0]}),
    .op_word         (op_word),
    .op_load         (op_load),
    .op_load_half    (op_load_half),
    .op_south_border (op_south_border),
    .op_pass_start   (op_pass_start),
    .op_evaluate     (op_evaluate),
    .op_first_row    (op_first_row),
    .op_row_parity   (op_row_parity),
    .op_border       (strip_border),
    .op_out_valid    (op_out_valid),
    .op_out_half     (op_out_half),
    .xbar_wr_data    (partition_data[0]),
    .count_value     (count_value[0]),
    .count_changed   (count_changed[0]),
    .count_valid     (count_valid[0]),
    .west_in         ({3{strip_border}}),
    .east_in         (west_out[1]),
    .west_out        (unused_west_edge),
    .east_out        (east_out[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_chain[0])
  );

  cla_partition u_partition_1 (
    .clk             (clk),
    .rst_n           (partition_reset_n[1]),
    .xbar_rd_data    ({read_crossbar_data[3], read_crossbar_data[2]}),
    .op_word         (op_word),
    .op_load         (op_load),
    .op_load_half    (op_load_half),
    .op_south_border (op_south_border),
    .op_pass_start   (op_pass_start),
    .op_evaluate     (op_evaluate),
    .op_first_row    (op_first_row),
    .op_row_parity   (op_row_parity),
    .op_border       (strip_border),
    .op_out_valid    (op_out_valid),
    .op_out_half     (op_out_half),
    .xbar_wr_data    (partition_data[1]),
    .count_value     (count_value[1]),
    .count_changed   (count_changed[1]),
    .count_valid     (count_valid[1]),
    .west_in         (east_out[0]),
    .east_in         (west_out[2]),
    .west_out        (west_out[1]),
    .east_out        (east_out[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1])
  );

  cla_partition u_partition_2 (
    .clk             (clk),
    .rst_n           (partition_reset_n[2]),
    .xbar_rd_data    ({read_crossbar_data[5], read_crossbar_data[4]}),
    .op_word         (op_word),
    .op_load         (op_load),
    .op_load_half    (op_load_half),
    .op_south_border (op_south_border),
    .op_pass_start   (op_pass_start),
    .op_evaluate     (op_evaluate),
    .op_first_row    (op_first_row),
    .op_row_parity   (op_row_parity),
    .op_border       (strip_border),
    .op_out_valid    (op_out_valid),
    .op_out_half     (op_out_half),
    .xbar_wr_data    (partition_data[2]),
    .count_value     (count_value[2]),
    .count_changed   (count_changed[2]),
    .count_valid     (count_valid[2]),
    .west_in         (east_out[1]),
    .east_in         (west_out[3]),
    .west_out        (west_out[2]),
    .east_out        (east_out[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2])
  );

  cla_partition u_partition_3 (
    .clk             (clk),
    .rst_n           (partition_reset_n[3]),
    .xbar_rd_data    ({read_crossbar_data[7], read_crossbar_data[6]}),
    .op_word         (op_word),
    .op_load         (op_load),
    .op_load_half    (op_load_half),
    .op_south_border (op_south_border),
    .op_pass_start   (op_pass_start),
    .op_evaluate     (op_evaluate),
    .op_first_row    (op_first_row),
    .op_row_parity   (op_row_parity),
    .op_border       (strip_border),
    .op_out_valid    (op_out_valid),
    .op_out_half     (op_out_half),
    .xbar_wr_data    (partition_data[3]),
    .count_value     (count_value[3]),
    .count_changed   (count_changed[3]),
    .count_valid     (count_valid[3]),
    .west_in         (east_out[2]),
    .east_in         ({3{strip_border}}),
    .west_out        (west_out[3]),
    .east_out        (unused_east_edge),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3])
  );
  assign scan_out = scan_chain[PARTITIONS-1];

  // --------------------------------------------------------------------------
  // Counts and output stream
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] count_word;

  cla_count_sum u_count_sum (
    .clk               (clk),
    .reset_n           (reset_n),
    .count_value       (count_value),
    .count_changed     (count_changed),
    .count_valid       (count_valid),
    .row_first         (row_first),
    .row_last          (row_last),
    .row_entry         (row_entry),
    .row_entry_last    (row_entry_last),
    .iteration_done    (iteration_done),
    .iteration_changed (iteration_changed),
    .word_index        (word_index),
    .word_status       (word_status),
    .iterations_ran    (iterations_ran),
    .stopped           (stopped),
    .count_word        (count_word)
  );

  cla_stream_out u_stream_out (
    .clk              (clk),
    .reset_n          (reset_n),
    .write_valid      (fifo_write),
    .write_last       (fifo_last),
    .write_user       (fifo_user),
    .read_data        (read_crossbar_data[0]),
    .count_word       (count_word),
    .word_popped      (word_popped),
    .program_start    (program_start),
    .line_discarded   (line_discarded),
    .config_discarded (config_discarded),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (m_axis_tready)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A pass read sent to a bank address register is loaded as the south row
  // five edges later, so its load is at the partition pins four cycles later.
  for (genvar b = 0; b < BANKS; b++) begin : g_read_latency
    localparam bit IDLE_LAST_HALF = (b % 2 == 1) && (WORDS % 2 == 1);

    assert property (@(posedge clk) disable iff (!reset_n)
      $past(program_active && bank_read_enable[b], 4)
        == (op_load && !op_south_border
            && !(IDLE_LAST_HALF && op_load_half == HALF_BITS'(STEP_CYCLES-1))));
  end

  assert property (@(posedge clk) disable iff (!reset_n)
    op_load && !op_south_border
      |-> $past(bank_read_address, 4) % ADDR_BITS'(STEP_CYCLES) == ADDR_BITS'(op_load_half));

  // The four partitions count every row together. Shifting loads arbitrary
  // states into a stitched partition, so this holds only while scan_en is low.
  assert property (@(posedge clk) disable iff (!reset_n || scan_en)
    count_valid == '0 || count_valid == '1);

endmodule
