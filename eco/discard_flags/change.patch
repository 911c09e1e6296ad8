diff --git a/rtl/cla_sequencer.sv b/rtl/cla_sequencer.sv
index 17d2762..a7f4875 100644
--- a/rtl/cla_sequencer.sv
+++ b/rtl/cla_sequencer.sv
@@ -16,6 +16,7 @@ module cla_sequencer
   input  logic [1:0]                     strip_offset_partition,
   input  logic [2:0]                     strip_offset_word,
   output logic                           strip_release,
+  output logic                           program_start,
 
   // Program registers
   input  logic [3:0]                     last_entry,
@@ -195,7 +196,6 @@ module cla_sequencer
   logic beat_last;
   logic row_end;
   logic readout_end;
-  logic program_start;
   control_t pipe [PIN_STAGES];
   control_t pins;
 
diff --git a/rtl/cla_stream_in.sv b/rtl/cla_stream_in.sv
index 5ab348a..b5f86c0 100644
--- a/rtl/cla_stream_in.sv
+++ b/rtl/cla_stream_in.sv
@@ -43,7 +43,11 @@ module cla_stream_in
   output logic                  camera_write,
   output logic [2:0]            camera_bank,
   output logic [ADDR_BITS-1:0]  camera_address,
-  output logic [WORD_BITS-1:0]  camera_word
+  output logic [WORD_BITS-1:0]  camera_word,
+
+  // Discards of the strip in load
+  output logic                  line_discarded,
+  output logic                  config_discarded
 );
 
   // --------------------------------------------------------------------------
@@ -255,4 +259,37 @@ module cla_stream_in
   assign program_iterations   = beat_data[15:8];
   assign program_until_stable = beat_data[16];
 
+  // --------------------------------------------------------------------------
+  // Discard flags
+  // --------------------------------------------------------------------------
+  // The configuration flag is kept inverted, so that it maps onto a set
+  // flip-flop next to the line flag's reset flip-flop.
+  logic line_discard;
+  logic config_discard;
+  logic config_clean;
+
+  assign line_discard   = camera_store && (beat_last != (beat_index == BEAT_BITS'(LINE_BEATS-1)));
+  assign config_discard = packet_end && !(template_write || loop_write || geometry_write || program_write);
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      line_discarded <= 1'b0;
+      config_clean   <= 1'b1;
+    end else begin
+      if (strip_release) begin
+        line_discarded <= 1'b0;
+        config_clean   <= 1'b1;
+      end else begin
+        if (line_discard) begin
+          line_discarded <= 1'b1;
+        end
+        if (config_discard) begin
+          config_clean <= 1'b0;
+        end
+      end
+    end
+  end
+
+  assign config_discarded = !config_clean;
+
 endmodule
diff --git a/rtl/cla_stream_out.sv b/rtl/cla_stream_out.sv
index 9eb645a..70f8552 100644
--- a/rtl/cla_stream_out.sv
+++ b/rtl/cla_stream_out.sv
@@ -17,6 +17,11 @@ module cla_stream_out
   input  logic [WORD_BITS-1:0]  count_word,
   output logic                  word_popped,
 
+  // Discard flags
+  input  logic                  program_start,
+  input  logic                  line_discarded,
+  input  logic                  config_discarded,
+
   // Output stream
   output logic [WORD_BITS-1:0]  m_axis_tdata,
   output logic                  m_axis_tvalid,
@@ -38,10 +43,34 @@ module cla_stream_out
   logic [POINTER_BITS:0]   occupancy;
   logic                    pop;
 
-  // Count words are the user beats
+  // --------------------------------------------------------------------------
+  // Discard flags of the strip in its program
+  // --------------------------------------------------------------------------
+  // Loaded when the program starts, since the next strip's load can begin
+  // before this strip's status word enters the FIFO. No reset is needed,
+  // because every status word follows a program start.
+  logic line_flag;
+  logic config_flag;
+
+  always_ff @(posedge clk) begin
+    if (program_start) begin
+      line_flag   <= line_discarded;
+      config_flag <= config_discarded;
+    end
+  end
+
+  // Count words are the user beats, and the status word is the last one.
+  // The word of release 1.2 is kept as a net, so that the flags join it in
+  // a metal-only change.
+  (* keep *) logic [WORD_BITS-1:0] write_word;
+  logic      [WORD_BITS-1:0] status_flags;
+
+  assign write_word   = write_user ? count_word : read_data;
+  assign status_flags = (write_user && write_last) ? WORD_BITS'({config_flag, line_flag}) << 9 : '0;
+
   always_ff @(posedge clk) begin
     if (write_valid) begin
-      storage[write_pointer] <= {write_user, write_last, write_user ? count_word : read_data};
+      storage[write_pointer] <= {write_user, write_last, write_word | status_flags};
     end
   end
 
diff --git a/rtl/cla_top.sv b/rtl/cla_top.sv
index f634116..288afaf 100644
--- a/rtl/cla_top.sv
+++ b/rtl/cla_top.sv
@@ -53,6 +53,9 @@ module cla_top
   // --------------------------------------------------------------------------
   logic                 strip_loaded;
   logic                 strip_release;
+  logic                 program_start;
+  logic                 line_discarded;
+  logic                 config_discarded;
   logic                 geometry_latch;
   logic                 template_write;
   logic [3:0]           template_index;
@@ -113,7 +116,9 @@ module cla_top
     .camera_write         (camera_write),
     .camera_bank          (camera_bank),
     .camera_address       (camera_address),
-    .camera_word          (camera_word)
+    .camera_word          (camera_word),
+    .line_discarded       (line_discarded),
+    .config_discarded     (config_discarded)
   );
 
   cla_config u_config (
@@ -187,6 +192,7 @@ module cla_top
     .strip_offset_partition (strip_offset_partition),
     .strip_offset_word      (strip_offset_word),
     .strip_release          (strip_release),
+    .program_start          (program_start),
     .last_entry             (last_entry),
     .iterations             (iterations),
     .until_stable           (until_stable),
@@ -506,19 +512,22 @@ module cla_top
   );
 
   cla_stream_out u_stream_out (
-    .clk           (clk),
-    .reset_n       (reset_n),
-    .write_valid   (fifo_write),
-    .write_last    (fifo_last),
-    .write_user    (fifo_user),
-    .read_data     (read_crossbar_data[0]),
-    .count_word    (count_word),
-    .word_popped   (word_popped),
-    .m_axis_tdata  (m_axis_tdata),
-    .m_axis_tvalid (m_axis_tvalid),
-    .m_axis_tlast  (m_axis_tlast),
-    .m_axis_tuser  (m_axis_tuser),
-    .m_axis_tready (m_axis_tready)
+    .clk              (clk),
+    .reset_n          (reset_n),
+    .write_valid      (fifo_write),
+    .write_last       (fifo_last),
+    .write_user       (fifo_user),
+    .read_data        (read_crossbar_data[0]),
+    .count_word       (count_word),
+    .word_popped      (word_popped),
+    .program_start    (program_start),
+    .line_discarded   (line_discarded),
+    .config_discarded (config_discarded),
+    .m_axis_tdata     (m_axis_tdata),
+    .m_axis_tvalid    (m_axis_tvalid),
+    .m_axis_tlast     (m_axis_tlast),
+    .m_axis_tuser     (m_axis_tuser),
+    .m_axis_tready    (m_axis_tready)
   );
 
   // --------------------------------------------------------------------------
