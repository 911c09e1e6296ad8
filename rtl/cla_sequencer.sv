// ============================================================================
// cla_sequencer.sv
// Strip phases, passes, read-out and loop store
// ============================================================================

module cla_sequencer
  import cla_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // Strip
  input  logic                           strip_loaded,
  input  logic [ROW_BITS-1:0]            strip_height,
  input  logic [1:0]                     strip_offset_partition,
  input  logic [2:0]                     strip_offset_word,
  output logic                           strip_release,
  output logic                           program_start,

  // Program registers
  input  logic [3:0]                     last_entry,
  input  logic [7:0]                     iterations,
  input  logic                           until_stable,

  // Loop store writes
  input  logic                           loop_write,
  input  logic [3:0]                     loop_index,
  input  logic [32:0]                    loop_data,

  // Template lookup
  output logic [3:0]                     template_select,
  input  logic [17:0]                    template_entry,

  // Camera writes
  input  logic                           camera_write,
  input  logic [2:0]                     camera_bank,
  input  logic [ADDR_BITS-1:0]           camera_address,

  // Bank ports
  output logic [BANKS-1:0]               bank_read_enable,
  output logic [ADDR_BITS-1:0]           bank_read_address,
  output logic [BANKS-1:0]               bank_write_enable,
  output logic [ADDR_BITS-1:0]           bank_write_address,

  // Crossbars
  output logic                           program_active,
  output logic [BANKS-1:0][2:0]          read_select,
  output logic [BANKS-1:0][2:0]          write_select,

  // Partition controls
  output logic [OP_BITS-1:0]             op_word,
  output logic                           op_load,
  output logic [HALF_BITS-1:0]           op_load_half,
  output logic                           op_south_border,
  output logic                           op_pass_start,
  output logic                           op_evaluate,
  output logic                           op_first_row,
  output logic                           op_row_parity,
  output logic                           op_out_valid,
  output logic [HALF_BITS-1:0]           op_out_half,

  // Row counts
  output logic                           row_first,
  output logic                           row_last,
  output logic [3:0]                     row_entry,
  output logic                           row_entry_last,
  input  logic                           iteration_done,
  input  logic                           iteration_changed,

  // Output FIFO
  output logic                           fifo_write,
  output logic                           fifo_last,
  output logic                           fifo_user,
  output logic [3:0]                     word_index,
  output logic                           word_status,
  output logic [7:0]                     iterations_ran,
  output logic                           stopped,
  input  logic                           word_popped
);

  localparam int ENTRIES       = 16;
  localparam int FIFO_DEPTH    = 8;

  // Stage 0 is captured one edge ahead of the bank address register (edge 0)
  localparam int PIN_STAGES    = READ_LATENCY;
  localparam int SELECT_STAGES = READ_LATENCY - 1;
  localparam int WRITE_STAGES  = OUT_LATENCY;
  localparam int COUNT_STAGES  = COUNT_LATENCY;

  // Idle cycles after the last step, so that the read-out's first read
  // reaches a bank after the program's last write-back
  localparam int DRAIN_CYCLES  = STEP_CYCLES + 9;

  localparam logic [BANKS-1:0] ALL_BANKS  = '1;
  localparam logic [BANKS-1:0] EVEN_BANKS = 8'b0101_0101;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PASS,
    PHASE_WAIT,
    PHASE_DRAIN,
    PHASE_READ,
    PHASE_COUNT,
    PHASE_STATUS
  } phase_t;

  // Control pipeline stage
  typedef struct packed {
    logic                 load;
    logic [HALF_BITS-1:0] load_half;
    logic                 south_border;
    logic                 pass_start;
    logic                 evaluate;
    logic                 first_row;
    logic                 row_parity;
    logic                 row_last;
    logic [3:0]           entry;
    logic                 entry_last;
    logic                 out_valid;
    logic [HALF_BITS-1:0] out_half;
    logic                 out_first;
    logic                 fifo_valid;
    logic                 fifo_last;
    logic                 fifo_user;
    logic [3:0]           word_index;
  } control_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic odd_idle;
  } write_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [3:0] entry;
    logic       entry_last;
  } marker_t;

  // --------------------------------------------------------------------------
  // Loop store
  // --------------------------------------------------------------------------
  logic [32:0]        loop_store [ENTRIES];
  logic [ENTRIES-1:0] loop_clk;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    cla_clock_gate u_gate (
      .clk         (clk),
      .enable      (loop_write && loop_index == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (loop_clk[i])
    );

    logic [32:0] contents;

    always_ff @(posedge loop_clk[i]) begin
      contents <= loop_data;
    end

    assign loop_store[i] = contents;
  end

  // --------------------------------------------------------------------------
  // Phase and counters
  // --------------------------------------------------------------------------
  phase_t               phase;
  logic [3:0]           program_last;
  logic [7:0]           program_iterations;
  logic                 program_until;
  logic                 counts_queued;
  logic [ROW_BITS-1:0]  step;
  logic [HALF_BITS-1:0] cycle;
  logic [3:0]           entry;
  logic [7:0]           iteration;
  logic [ADDR_BITS-1:0] pass_address;
  logic [3:0]           drain_count;
  logic [ROW_BITS-1:0]  row;
  logic [ADDR_BITS-1:0] row_base;
  logic [BEAT_BITS-1:0] beat;
  logic [1:0]           read_partition;
  logic [2:0]           read_word;
  logic [3:0]           outstanding;

  logic in_pass;
  logic step_border;
  logic cycle_last;
  logic entry_last;
  logic iterations_left;
  logic pass_end;
  logic odd_idle;
  logic credit;
  logic readout_advance;
  logic count_advance;
  logic beat_last;
  logic row_end;
  logic readout_end;
  control_t pipe [PIN_STAGES];
  control_t pins;

  assign in_pass         = phase == PHASE_PASS;
  assign step_border     = step == strip_height;
  assign cycle_last      = cycle == HALF_BITS'(STEP_CYCLES-1);
  assign entry_last      = entry == program_last;
  assign iterations_left = iteration != program_iterations;
  assign pass_end        = in_pass && step_border && cycle_last;
  assign odd_idle        = (WORDS % 2 == 1) && cycle_last;

  // A FIFO entry is kept free for every word in flight
  assign credit          = outstanding < 4'(FIFO_DEPTH);
  assign readout_advance = phase == PHASE_READ && credit;
  assign count_advance   = (phase == PHASE_COUNT || phase == PHASE_STATUS) && credit;
  assign beat_last       = beat == BEAT_BITS'(LINE_BEATS-1);
  assign row_end         = row == strip_height - 1'b1;
  assign readout_end     = readout_advance && beat_last && row_end;
  assign program_start   = phase == PHASE_IDLE && strip_loaded && counts_queued;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase              <= PHASE_IDLE;
      program_last       <= '0;
      program_iterations <= 8'd1;
      program_until      <= 1'b0;
      counts_queued      <= 1'b1;
      step               <= '0;
      cycle              <= '0;
      entry              <= '0;
      iteration          <= 8'd1;
      pass_address       <= '0;
      drain_count        <= '0;
      row                <= '0;
      row_base           <= '0;
      beat               <= '0;
      read_partition     <= '0;
      read_word          <= '0;
      stopped            <= 1'b0;
      strip_release      <= 1'b0;
    end else begin
      strip_release <= readout_end;

      if (pins.fifo_valid && pins.fifo_user && pins.fifo_last) begin
        counts_queued <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (program_start) begin
            phase              <= PHASE_PASS;
            program_last       <= last_entry;
            program_iterations <= iterations;
            program_until      <= until_stable;
            counts_queued      <= 1'b0;
            step               <= '0;
            cycle              <= '0;
            entry              <= '0;
            iteration          <= 8'd1;
            pass_address       <= '0;
            stopped            <= 1'b0;
          end
        end

        PHASE_PASS: begin
          if (cycle_last) begin
            cycle <= '0;
            if (step_border) begin
              step <= '0;
            end else begin
              step <= step + 1'b1;
            end
          end else begin
            cycle <= cycle + 1'b1;
          end

          if (pass_end) begin
            pass_address <= '0;
          end else begin
            pass_address <= pass_address + 1'b1;
          end

          // Next pass, next iteration or end of the program
          if (pass_end) begin
            if (!entry_last) begin
              entry <= entry + 1'b1;
            end else if (program_until) begin
              phase <= PHASE_WAIT;
            end else if (iterations_left) begin
              entry     <= '0;
              iteration <= iteration + 1'b1;
            end else begin
              phase       <= PHASE_DRAIN;
              drain_count <= 4'(DRAIN_CYCLES-1);
            end
          end
        end

        // Until-no-change decision
        PHASE_WAIT: begin
          if (iteration_done) begin
            if (!iteration_changed) begin
              stopped     <= 1'b1;
              phase       <= PHASE_DRAIN;
              drain_count <= 4'(DRAIN_CYCLES-1);
            end else if (iterations_left) begin
              phase     <= PHASE_PASS;
              entry     <= '0;
              iteration <= iteration + 1'b1;
            end else begin
              phase       <= PHASE_DRAIN;
              drain_count <= 4'(DRAIN_CYCLES-1);
            end
          end
        end

        PHASE_DRAIN: begin
          if (drain_count == '0) begin
            phase          <= PHASE_READ;
            row            <= '0;
            row_base       <= '0;
            beat           <= '0;
            read_partition <= strip_offset_partition;
            read_word      <= strip_offset_word;
          end else begin
            drain_count <= drain_count - 1'b1;
          end
        end

        // Read-out words, rotated by the offset
        PHASE_READ: begin
          if (readout_advance) begin
            if (beat_last) begin
              beat           <= '0;
              row            <= row + 1'b1;
              row_base       <= row_base + ADDR_BITS'(STEP_CYCLES);
              read_partition <= strip_offset_partition;
              read_word      <= strip_offset_word;
            end else begin
              beat <= beat + 1'b1;
              if (read_word == 3'(WORDS-1)) begin
                read_word      <= '0;
                read_partition <= read_partition + 1'b1;
              end else begin
                read_word <= read_word + 1'b1;
              end
            end
            if (row_end && beat_last) begin
              phase <= PHASE_COUNT;
              entry <= '0;
            end
          end
        end

        PHASE_COUNT: begin
          if (count_advance) begin
            if (entry_last) begin
              phase <= PHASE_STATUS;
            end else begin
              entry <= entry + 1'b1;
            end
          end
        end

        PHASE_STATUS: begin
          if (count_advance) begin
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign iterations_ran = iteration;

  // Words sent and not yet taken from the FIFO
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(readout_advance || count_advance) - 4'(word_popped);
    end
  end

  // --------------------------------------------------------------------------
  // Evaluation and write-back requests
  // --------------------------------------------------------------------------
  // A row is evaluated in the cycle after its step's last load
  logic                 evaluate_pending;
  logic                 evaluate_first;
  logic                 evaluate_parity;
  logic                 evaluate_row_last;
  logic [3:0]           evaluate_entry;
  logic                 evaluate_entry_last;
  logic                 out_active;
  logic [HALF_BITS-1:0] out_half;
  logic                 out_first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      evaluate_pending <= 1'b0;
      out_active       <= 1'b0;
      out_half         <= '0;
      out_first        <= 1'b0;
    end else begin
      evaluate_pending <= in_pass && cycle_last && step != '0;
      if (evaluate_pending) begin
        out_active <= 1'b1;
        out_half   <= '0;
        out_first  <= evaluate_first;
      end else if (out_active && out_half == HALF_BITS'(STEP_CYCLES-1)) begin
        out_active <= 1'b0;
        out_first  <= 1'b0;
      end else if (out_active) begin
        out_half  <= out_half + 1'b1;
        out_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    evaluate_first      <= step == ROW_BITS'(1);
    evaluate_parity     <= !step[0];
    evaluate_row_last   <= step_border;
    evaluate_entry      <= entry;
    evaluate_entry_last <= entry_last;
  end

  // --------------------------------------------------------------------------
  // Control pipeline to the partition pins and the FIFO
  // --------------------------------------------------------------------------
  control_t request;

  always_comb begin
    request              = '0;
    request.load         = in_pass;
    request.load_half    = cycle;
    request.south_border = in_pass && step_border;
    request.pass_start   = in_pass && step == '0 && cycle == '0;
    request.evaluate     = evaluate_pending;
    request.first_row    = evaluate_first;
    request.row_parity   = evaluate_parity;
    request.row_last     = evaluate_row_last;
    request.entry        = evaluate_entry;
    request.entry_last   = evaluate_entry_last;
    request.out_valid    = out_active;
    request.out_half     = out_half;
    request.out_first    = out_first;
    request.fifo_valid   = readout_advance || count_advance;
    request.fifo_last    = readout_advance ? beat_last : phase == PHASE_STATUS;
    request.fifo_user    = count_advance;
    request.word_index   = entry;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < PIN_STAGES; i++) begin
        pipe[i] <= '0;
      end
    end else begin
      pipe[0] <= request;
      for (int i = 1; i < PIN_STAGES; i++) begin
        pipe[i] <= pipe[i-1];
      end
    end
  end

  assign pins = pipe[PIN_STAGES-1];

  assign op_load         = pins.load;
  assign op_load_half    = pins.load_half;
  assign op_south_border = pins.south_border;
  assign op_pass_start   = pins.pass_start;
  assign op_evaluate     = pins.evaluate;
  assign op_first_row    = pins.first_row;
  assign op_row_parity   = pins.row_parity;
  assign op_out_valid    = pins.out_valid;
  assign op_out_half     = pins.out_half;
  assign fifo_write      = pins.fifo_valid;
  assign fifo_last       = pins.fifo_last;
  assign fifo_user       = pins.fifo_user;
  assign word_index      = pins.word_index;
  assign word_status     = pins.fifo_user && pins.fifo_last;

  // --------------------------------------------------------------------------
  // Operation word
  // --------------------------------------------------------------------------
  // Built from the entry at pass start, and moved to the pins in the cycle
  // after op_pass_start, because the previous pass's last evaluation is at
  // the pins together with op_pass_start.
  logic [32:0]        entry_word;
  logic [OP_BITS-1:0] pass_word;

  always_ff @(posedge clk) begin
    if (request.pass_start) begin
      entry_word <= loop_store[entry];
    end
  end

  assign template_select = entry_word[19:16];

  always_ff @(posedge clk) begin
    if (pipe[0].pass_start) begin
      pass_word[OP_HIT +: 9]      <= template_entry[8:0];
      pass_word[OP_MISS +: 9]     <= template_entry[17:9];
      pass_word[OP_TABLE +: 16]   <= entry_word[15:0];
      pass_word[OP_RF_A +: 2]     <= entry_word[21:20];
      pass_word[OP_RF_B +: 2]     <= entry_word[23:22];
      pass_word[OP_RF_DEST +: 2]  <= entry_word[25:24];
      pass_word[OP_RF_WRITE]      <= entry_word[26];
      pass_word[OP_IMAGE_KEEP]    <= entry_word[27];
      pass_word[OP_COUNT_CHANGED] <= entry_word[28];
      pass_word[OP_ROW_ENABLE]    <= entry_word[29];
      pass_word[OP_ROW_PARITY]    <= entry_word[30];
      pass_word[OP_COL_ENABLE]    <= entry_word[31];
      pass_word[OP_COL_PARITY]    <= entry_word[32];
    end
  end

  always_ff @(posedge clk) begin
    if (op_pass_start) begin
      op_word <= pass_word;
    end
  end

  // --------------------------------------------------------------------------
  // Bank read ports
  // --------------------------------------------------------------------------
  logic [2:0] readout_bank;

  assign readout_bank = {read_partition, read_word[0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_read_enable <= '0;
    end else if (in_pass && !step_border) begin
      bank_read_enable <= odd_idle ? EVEN_BANKS : ALL_BANKS;
    end else if (readout_advance) begin
      bank_read_enable <= BANKS'(1) << readout_bank;
    end else begin
      bank_read_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pass) begin
      bank_read_address <= pass_address;
    end else if (readout_advance) begin
      bank_read_address <= row_base + ADDR_BITS'(read_word[2:1]);
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar selects
  // --------------------------------------------------------------------------
  // Identity but for read output 0 in the read-out
  logic [2:0] select_pipe [SELECT_STAGES];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < SELECT_STAGES; i++) begin
        select_pipe[i] <= '0;
      end
    end else begin
      select_pipe[0] <= readout_advance ? readout_bank : 3'd0;
      for (int i = 1; i < SELECT_STAGES; i++) begin
        select_pipe[i] <= select_pipe[i-1];
      end
    end
  end

  assign program_active = phase == PHASE_PASS || phase == PHASE_WAIT || phase == PHASE_DRAIN;

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      read_select[i]  = 3'(i);
      write_select[i] = program_active ? 3'(i) : 3'd0;
    end
    read_select[0] = select_pipe[SELECT_STAGES-1];
  end

  // --------------------------------------------------------------------------
  // Bank write ports
  // --------------------------------------------------------------------------
  // A result pair reaches the bank write register three edges after its
  // op_out_valid cycle. The results of a pass fill addresses 0 to
  // STEP_CYCLES*H-1 in order, so a counter gives the address.
  write_t write_pipe [WRITE_STAGES];
  write_t result;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < WRITE_STAGES; i++) begin
        write_pipe[i] <= '0;
      end
    end else begin
      write_pipe[0].valid    <= op_out_valid;
      write_pipe[0].first    <= pins.out_first;
      write_pipe[0].odd_idle <= (WORDS % 2 == 1) && op_out_half == HALF_BITS'(STEP_CYCLES-1);
      for (int i = 1; i < WRITE_STAGES; i++) begin
        write_pipe[i] <= write_pipe[i-1];
      end
    end
  end

  assign result = write_pipe[WRITE_STAGES-1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_write_enable <= '0;
    end else if (camera_write) begin
      bank_write_enable <= BANKS'(1) << camera_bank;
    end else if (result.valid) begin
      bank_write_enable <= result.odd_idle ? EVEN_BANKS : ALL_BANKS;
    end else begin
      bank_write_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (camera_write) begin
      bank_write_address <= camera_address;
    end else if (result.valid) begin
      if (result.first) begin
        bank_write_address <= '0;
      end else begin
        bank_write_address <= bank_write_address + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass boundaries for the row counts
  // --------------------------------------------------------------------------
  marker_t marker_pipe [COUNT_STAGES];

  always_ff @(posedge clk) begin
    marker_pipe[0].first      <= pins.first_row;
    marker_pipe[0].last       <= pins.row_last;
    marker_pipe[0].entry      <= pins.entry;
    marker_pipe[0].entry_last <= pins.entry_last;
    for (int i = 1; i < COUNT_STAGES; i++) begin
      marker_pipe[i] <= marker_pipe[i-1];
    end
  end

  assign row_first      = marker_pipe[COUNT_STAGES-1].first;
  assign row_last       = marker_pipe[COUNT_STAGES-1].last;
  assign row_entry      = marker_pipe[COUNT_STAGES-1].entry;
  assign row_entry_last = marker_pipe[COUNT_STAGES-1].entry_last;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!reset_n)
    !(camera_write && result.valid));

  assert property (@(posedge clk) disable iff (!reset_n)
    outstanding <= 4'(FIFO_DEPTH));

endmodule
