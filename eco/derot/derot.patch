Revision B of the RTL, made by make derot-patch (diff -ruN of rtl/ and the edited copy)
diff -ruN a/rtl/ketch_apb_regs.sv b/rtl/ketch_apb_regs.sv
--- a/rtl/ketch_apb_regs.sv
+++ b/rtl/ketch_apb_regs.sv
@@ -12,7 +12,7 @@
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
-  output logic [69:0] settings,             // threshold, shift, period, active, enable
+  output logic [453:0] settings,            // frequency words, threshold, shift, period, active, enable
   output logic        settings_update,
   input  logic        settings_pending,
   input  logic        busy,
@@ -31,7 +31,7 @@
   input  logic [64:0] response              // refused, data
 );
 
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
   // Word addresses
   localparam logic [9:0] ID            = 10'h000;
@@ -51,6 +51,7 @@
   localparam logic [9:0] REPLICA_DATA1 = 10'h012;
   localparam logic [9:0] ACC_ADDR      = 10'h014;
   localparam logic [9:0] ACC_DATA      = 10'h015;
+  localparam logic [5:0] FREQ_BLOCK    = 6'h02;     // FREQ0 to FREQ15 at words 0x020 to 0x02F
 
   // Request kinds
   localparam logic [1:0] KIND_REPLICA     = 2'b00;
@@ -75,6 +76,7 @@
   logic [15:0] period_length;
   logic [4:0]  power_shift;
   logic [31:0] threshold;
+  logic [15:0][23:0] freq;
   logic [2:0]  events;
   logic [8:0]  replica_addr;
   logic [31:0] replica_low;                 // REPLICA_DATA0 written, low half of the next word
@@ -178,8 +180,8 @@
         request_kind = KIND_ACCUMULATOR;
       end
       default: begin
-        // FREQ0 to FREQ15 are reserved in revision A: they read 0 and ignore writes without an error.
-        local_error = (word_q[9:4] != 6'h02);
+        local_error = (word_q[9:4] != FREQ_BLOCK);
+        local_data  = {8'd0, freq[word_q[3:0]]};
       end
     endcase
   end
@@ -269,6 +271,7 @@
       period_length <= 16'd1;
       power_shift   <= '0;
       threshold     <= '0;
+      freq          <= '0;
     end else if (local_commit & pwrite_q) begin
       case (word_q)
         CTRL:      ctrl_enable   <= pwdata_q[0];
@@ -276,13 +279,18 @@
         PERIOD:    period_length <= pwdata_q[15:0];
         SHIFT:     power_shift   <= pwdata_q[4:0];
         THRESHOLD: threshold     <= pwdata_q;
-        default:   ;
+        default: begin
+          if (word_q[9:4] == FREQ_BLOCK) begin
+            freq[word_q[3:0]] <= pwdata_q[23:0];
+          end
+        end
       endcase
     end
   end
 
-  assign settings        = {threshold, power_shift, period_length, active_set, ctrl_enable};
-  assign settings_update = local_commit & pwrite_q & (word_q >= CTRL) & (word_q <= THRESHOLD);
+  assign settings        = {freq, threshold, power_shift, period_length, active_set, ctrl_enable};
+  assign settings_update = local_commit & pwrite_q & (((word_q >= CTRL) & (word_q <= THRESHOLD)) |
+                                                      (word_q[9:4] == FREQ_BLOCK));
 
   // MEMORY ADDRESSES AND DATA
   always_ff @(posedge pclk or negedge presetn) begin
diff -ruN a/rtl/ketch_cancel.sv b/rtl/ketch_cancel.sv
--- a/rtl/ketch_cancel.sv
+++ b/rtl/ketch_cancel.sv
@@ -25,12 +25,14 @@
   output logic [9:0]        cancel_write_addr,
   output logic [63:0]       cancel_write_data,
   output logic [31:0]       cancel_rebuilt,
+  output logic              cancel_first,
   input  logic [31:0]       cancel_rotated
 );
 
   // Stage k handles a sample k cycles after its chips are selected. The rebuilt value leaves
   // from stage 2 through the rotation slot, and the subtraction meets the window word there.
-  localparam int SUBTRACT_STAGE = 3 + ROTATE_LATENCY;
+  localparam int REBUILD_STAGE  = 3;
+  localparam int SUBTRACT_STAGE = REBUILD_STAGE + ROTATE_LATENCY;
   localparam int READ_STAGE     = SUBTRACT_STAGE - CANCEL_READ_LATENCY;
   localparam logic [10:0] LAST_SAMPLE = 11'(WINDOW_SAMPLES - 1);
   localparam logic [10:0] LAST_REFILL = 11'(WINDOW_SAMPLES - WORD_CHIPS - 1);
@@ -254,6 +256,7 @@
   logic                    cancel_write_q;
   logic [9:0]              write_word_q;
   logic                    cancel_done_q;
+  logic                    rebuilt_first_q;   // cancel_rebuilt holds sample 0
   logic [31:0]             window_sample;
   logic [15:0]             result_i;
   logic [15:0]             result_q;
@@ -269,11 +272,13 @@
       cancel_read_q  <= 1'b0;
       cancel_write_q <= 1'b0;
       cancel_done_q  <= 1'b0;
+      rebuilt_first_q <= 1'b0;
     end else begin
       stage_valid_q  <= stage_valid[SUBTRACT_STAGE-1:0];
       cancel_read_q  <= stage_valid[READ_STAGE-1] & ~stage_odd[READ_STAGE-1];
       cancel_write_q <= stage_valid[SUBTRACT_STAGE] & stage_odd[SUBTRACT_STAGE];
       cancel_done_q  <= cancel_write_q & (&write_word_q);
+      rebuilt_first_q <= stage_valid[REBUILD_STAGE-1] & ~stage_valid[REBUILD_STAGE];
     end
   end
 
@@ -307,5 +312,6 @@
   assign cancel_write_addr = write_word_q;
   assign cancel_write_data = write_data_q;
   assign cancel_done       = cancel_done_q;
+  assign cancel_first      = rebuilt_first_q;
 
 endmodule
diff -ruN a/rtl/ketch_capture.sv b/rtl/ketch_capture.sv
--- a/rtl/ketch_capture.sv
+++ b/rtl/ketch_capture.sv
@@ -32,7 +32,10 @@
   input  logic [9:0]  cancel_write_addr,
   input  logic [63:0] cancel_write_data,
   input  logic [31:0] cancel_rebuilt,
-  output logic [31:0] cancel_rotated
+  input  logic        cancel_first,
+  output logic [31:0] cancel_rotated,
+
+  input  logic [23:0] rotate_freq
 );
 
   localparam logic [10:0] RESTART_INDEX = 11'(WINDOW_SAMPLES - (LAG_ENGINES - 1));
@@ -347,8 +350,12 @@
 
   logic [SAMPLE_LATENCY-1:0] stream_valid_q;
   logic [2:0]                stream_odd_q;
+  logic [2:0]                stream_zero_q;      // window index 0
+  logic [2:0]                stream_restart_q;   // priming start index
   logic [31:0]               rotate_in_q;
   logic [31:0]               rotate_out_q;
+  logic                      rotate_zero;
+  logic [31:0]               rotated;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
@@ -359,14 +366,31 @@
 
   // Outside a pass the slot carries the rebuilt contribution of the cancellation.
   always_ff @(posedge clk) begin
-    stream_odd_q <= {stream_odd_q[1:0], request_index[0]};
+    stream_odd_q     <= {stream_odd_q[1:0], request_index[0]};
+    stream_zero_q    <= {stream_zero_q[1:0], request_index == '0};
+    stream_restart_q <= {stream_restart_q[1:0], request_index == RESTART_INDEX};
     if (stream_valid_q[2])
       rotate_in_q <= stream_odd_q[2] ? read_word[63:32] : read_word[31:0];
     else
       rotate_in_q <= cancel_rebuilt;
-    rotate_out_q <= rotate_in_q;
+    rotate_out_q <= rotated;
   end
 
+  // The stream is turned back by its phase and the rebuilt contribution forward by the same phase.
+  assign rotate_zero = stream_valid_q[2] ? stream_zero_q[2] : cancel_first;
+
+  ketch_derot #(
+    .LAG_ENGINES (LAG_ENGINES)
+  ) u_derot (
+    .clk           (clk),
+    .freq          (rotate_freq),
+    .phase_zero    (rotate_zero),
+    .phase_restart (stream_valid_q[2] & stream_restart_q[2]),
+    .inverse       (~stream_valid_q[2]),
+    .sample_in     (rotate_in_q),
+    .sample_out    (rotated)
+  );
+
   assign sample_valid   = stream_valid_q[SAMPLE_LATENCY-1];
   assign sample         = rotate_out_q;
   assign cancel_rotated = rotate_out_q;
diff -ruN a/rtl/ketch_corr.sv b/rtl/ketch_corr.sv
--- a/rtl/ketch_corr.sv
+++ b/rtl/ketch_corr.sv
@@ -15,6 +15,7 @@
 
   // SAMPLE STREAM
   output logic             stream_restart,
+  output logic [3:0]       stream_tx,
   output logic             sample_req,
   input  logic             sample_valid,
   input  logic [31:0]      sample,
@@ -53,7 +54,9 @@
   // The first chunk is therefore loaded LAG_ENGINES + SAMPLE_LATENCY + 1 cycles after stage_start.
   localparam int LEAD_START = LAG_ENGINES + ketch_pkg::SAMPLE_LATENCY;
 
-  // The last request goes out SAMPLE_LATENCY cycles before the last chip of the stage leaves the chip shift register.
+  // The last request goes out SAMPLE_LATENCY cycles before the last chip of a pass leaves the chip shift register.
+  // The next pass restarts the stream in the following cycle, so its first chunk is loaded LAG_ENGINES cycles
+  // after the last chunk of this pass ends.
   localparam int STOP_PHASE = 63 - ketch_pkg::SAMPLE_LATENCY;
 
   // STAGE SEQUENCE
@@ -65,7 +68,8 @@
   logic                     flush;
   logic                     have_group;
   logic                     reload;
-  logic                     stage_done;
+  logic                     pass_done;
+  logic                     next_pass;         // prime again for the next pass of the stage
 
   // SERIALIZER
   logic                     chip;
@@ -75,6 +79,7 @@
   logic [3:0]               chunk_tx;
   logic                     chunk_pass_last;
   logic                     chunk_stage_last;
+  logic [3:0]               next_tx;
   logic                     pass_read;
   logic [8:0]               pass_addr;
   logic                     pass_valid;
@@ -135,7 +140,8 @@
 
   // STAGE CONTROL
   assign reload      = (lead == LEAD_BITS'(1)) | (running & (phase == 6'd63) & ~final_chunk);
-  assign stage_done  = running & (phase == 6'd63) & final_chunk;
+  assign pass_done   = running & (phase == 6'd63) & final_chunk;
+  assign next_pass   = running & final_chunk & ~accumulate_stage_last & (phase == 6'(STOP_PHASE));
   assign first_root  = running & (phase == 6'd0) & group_start;
   assign load_root   = (first_root & have_group) | flush;
   assign run_root    = ((lead != '0) & (lead <= LEAD_BITS'(LAG_ENGINES))) | running;
@@ -145,6 +151,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stream_restart <= 1'b0;
+      stream_tx      <= 4'd0;
       sample_req     <= 1'b0;
       lead           <= '0;
       running        <= 1'b0;
@@ -154,7 +161,11 @@
       flush          <= 1'b0;
       have_group     <= 1'b0;
     end else begin
-      stream_restart <= stage_start;
+      stream_restart <= stage_start | next_pass;
+
+      if (stream_restart) begin
+        stream_tx <= next_tx;
+      end
 
       if (stream_restart) begin
         sample_req <= 1'b1;
@@ -162,7 +173,7 @@
         sample_req <= 1'b0;
       end
 
-      if (stage_start) begin
+      if (stage_start | next_pass) begin
         lead <= LEAD_BITS'(LEAD_START);
       end else if (lead != '0) begin
         lead <= lead - 1'b1;
@@ -175,14 +186,14 @@
         final_chunk <= chunk_final;
       end else if (running) begin
         phase <= phase + 6'd1;
-        if (stage_done) begin
+        if (pass_done) begin
           running <= 1'b0;
         end
       end
 
-      flush <= stage_done;
+      flush <= pass_done;
 
-      if (stage_start) begin
+      if (pass_done) begin
         have_group <= 1'b0;
       end else if (first_root) begin
         have_group <= 1'b1;
@@ -208,7 +219,7 @@
       pass_end_root         <= 1'b0;
       stage_end_root        <= 1'b0;
     end else begin
-      if ((reload & chunk_start) | stage_done) begin
+      if ((reload & chunk_start) | pass_done) begin
         drain_group      <= accumulate_group;
         drain_tx_root    <= accumulate_tx;
         drain_pass_last  <= accumulate_pass_last;
@@ -257,7 +268,8 @@
     .chunk_group      (chunk_group),
     .chunk_tx         (chunk_tx),
     .chunk_pass_last  (chunk_pass_last),
-    .chunk_stage_last (chunk_stage_last)
+    .chunk_stage_last (chunk_stage_last),
+    .next_tx          (next_tx)
   );
 
   // BROADCAST TREE
diff -ruN a/rtl/ketch_corr_serializer.sv b/rtl/ketch_corr_serializer.sv
--- a/rtl/ketch_corr_serializer.sv
+++ b/rtl/ketch_corr_serializer.sv
@@ -22,11 +22,12 @@
   input  logic                  reload,             // waiting chunk into the shift register
   output logic                  chip,
   output logic                  chunk_start,        // chunk opens a group
-  output logic                  chunk_final,        // last chunk of the stage
+  output logic                  chunk_final,        // last chunk of a pass
   output logic [GROUP_BITS-1:0] chunk_group,
   output logic [3:0]            chunk_tx,
   output logic                  chunk_pass_last,    // group closes its pass
-  output logic                  chunk_stage_last    // group closes the stage
+  output logic                  chunk_stage_last,   // group closes the stage
+  output logic [3:0]            next_tx             // transmitter of the chunk being fetched
 );
 
   typedef enum logic [2:0] {
@@ -88,7 +89,7 @@
       chunk_stage_last <= 1'b0;
     end else begin
       case (fetch_state)
-        // fetch_group and fetch_index wrap to zero with the last chunk of every stage
+        // fetch_group and fetch_index wrap to zero with the last chunk of every pass
         FETCH_IDLE: begin
           if (stage_start) begin
             fetch_state <= FETCH_LOW;
@@ -110,7 +111,7 @@
           if (high_landed) begin
             fetch_state      <= FETCH_FULL;
             chunk_start      <= fetch_index == 5'd0;
-            chunk_final      <= group_last & (pending == 16'd0) & (fetch_index == 5'd31);
+            chunk_final      <= group_last & (fetch_index == 5'd31);
             chunk_group      <= fetch_group;
             chunk_tx         <= fetch_tx;
             chunk_pass_last  <= group_last;
@@ -127,7 +128,7 @@
         end
         FETCH_FULL: begin
           if (reload) begin
-            if (chunk_final) begin
+            if (chunk_final & chunk_stage_last) begin
               fetch_state <= FETCH_IDLE;
             end else if (fetch_index == 5'd0) begin
               fetch_state <= FETCH_LOW;
@@ -173,6 +174,7 @@
     end
   end
 
-  assign chip = chip_shift[0];
+  assign chip    = chip_shift[0];
+  assign next_tx = fetch_tx;
 
 endmodule
diff -ruN a/rtl/ketch_ctrl.sv b/rtl/ketch_ctrl.sv
--- a/rtl/ketch_ctrl.sv
+++ b/rtl/ketch_ctrl.sv
@@ -32,6 +32,8 @@
   // CORRELATOR
   output logic                  stage_start,
   output logic [15:0]           stage_set,
+  input  logic [3:0]            stream_tx,
+  output logic [23:0]           rotate_freq,
   output logic                  replica_req,
   output logic                  replica_write,
   output logic [8:0]            replica_addr,
@@ -58,8 +60,8 @@
   input  logic                  cancel_done
 );
 
-  logic [69:0] settings_apb;
-  logic [69:0] settings_core;
+  logic [453:0] settings_apb;
+  logic [453:0] settings_core;
   logic        settings_update;
   logic        settings_pending;
   logic        busy_core;
@@ -124,7 +126,7 @@
 
   // SETTINGS CROSSING
   ketch_cdc_bundle #(
-    .WIDTH (70)
+    .WIDTH (454)
   ) u_settings_cdc (
     .source_clk        (pclk),
     .source_rst_n      (presetn),
@@ -266,6 +268,7 @@
     .period                (settings_core[32:17]),
     .shift                 (settings_core[37:33]),
     .threshold             (settings_core[69:38]),
+    .freq                  (settings_core[453:70]),
     .replica_write_pending (replica_write_pending),
     .window_ready          (window_ready),
     .window_take           (window_take),
@@ -273,6 +276,8 @@
     .active_number         (active_number),
     .stage_start           (stage_start),
     .stage_set             (stage_set),
+    .stream_tx             (stream_tx),
+    .rotate_freq           (rotate_freq),
     .accumulate            (accumulate),
     .period_first          (period_first),
     .power_shift           (power_shift),
diff -ruN a/rtl/ketch_ctrl_sequencer.sv b/rtl/ketch_ctrl_sequencer.sv
--- a/rtl/ketch_ctrl_sequencer.sv
+++ b/rtl/ketch_ctrl_sequencer.sv
@@ -8,6 +8,7 @@
   input  logic [15:0]           period,
   input  logic [4:0]            shift,
   input  logic [31:0]           threshold,
+  input  logic [15:0][23:0]     freq,
   input  logic                  replica_write_pending,
   input  logic                  window_ready,
   output logic                  window_take,
@@ -15,6 +16,8 @@
   input  logic [11:0]           active_number,
   output logic                  stage_start,
   output logic [15:0]           stage_set,
+  input  logic [3:0]            stream_tx,              // transmitter of the pass being streamed
+  output logic [23:0]           rotate_freq,
   output logic                  accumulate,
   output logic                  period_first,
   output logic [4:0]            power_shift,
@@ -54,6 +57,8 @@
   logic [15:0] window_in_period_next;
   logic [15:0] working_period;
   logic [31:0] working_threshold;
+  logic [15:0][23:0] working_freq;
+  logic [3:0]  rotate_tx;
   logic [15:0] remaining;
   logic [3:0]  stage;
   logic [2:0]  rank;
@@ -84,13 +89,24 @@
       working_period    <= '0;
       power_shift       <= '0;
       working_threshold <= '0;
+      working_freq      <= '0;
     end else begin
       working_period    <= period;
       power_shift       <= shift;
       working_threshold <= threshold;
+      working_freq      <= freq;
     end
   end
 
+  // ROTATION FREQUENCY
+  // Passes run while a stage waits for its result, so the word follows the streamed pass there and the pick
+  // everywhere else, which covers the cancellation.
+  assign rotate_tx = (state == RESULT) ? stream_tx : picked_tx;
+
+  always_ff @(posedge clk) begin
+    rotate_freq <= working_freq[rotate_tx];
+  end
+
   // PERIOD ACCOUNTING
   // A period length of 0 counts as 1, which the comparison gives without a special case.
   assign window_in_period_next = window_in_period + 16'd1;
diff -ruN a/rtl/ketch_derot.sv b/rtl/ketch_derot.sv
--- a/rtl/ketch_derot.sv
+++ b/rtl/ketch_derot.sv
@@ -0,0 +1,122 @@
+// Carrier-offset derotator in the rotation slot of the capture read path.
+module ketch_derot #(
+  parameter int LAG_ENGINES = 128
+) (
+  input  logic        clk,
+  input  logic [23:0] freq,            // frequency word of the pass or the cancellation
+  input  logic        phase_zero,      // entering sample has window index 0
+  input  logic        phase_restart,   // entering sample has the priming start index
+  input  logic        inverse,         // rotate by +phase
+  input  logic [31:0] sample_in,       // entering sample, one cycle after the controls
+  output logic [31:0] sample_out       // rotated sample, a cycle after sample_in
+);
+
+  localparam logic [23:0] RESTART_INDEX = 24'(ketch_pkg::WINDOW_SAMPLES - (LAG_ENGINES - 1));
+
+  // QUARTER_WAVE[i] = round(32767 sin(2 pi (i + 0.5) / 256))
+  localparam logic [14:0] QUARTER_WAVE [64] = '{
+    15'd402,   15'd1206,  15'd2009,  15'd2811,  15'd3612,  15'd4410,  15'd5205,  15'd5998,
+    15'd6786,  15'd7571,  15'd8351,  15'd9126,  15'd9896,  15'd10659, 15'd11417, 15'd12167,
+    15'd12910, 15'd13645, 15'd14372, 15'd15090, 15'd15800, 15'd16499, 15'd17189, 15'd17869,
+    15'd18537, 15'd19195, 15'd19841, 15'd20475, 15'd21096, 15'd21705, 15'd22301, 15'd22884,
+    15'd23452, 15'd24007, 15'd24547, 15'd25072, 15'd25582, 15'd26077, 15'd26556, 15'd27019,
+    15'd27466, 15'd27896, 15'd28310, 15'd28706, 15'd29085, 15'd29447, 15'd29791, 15'd30117,
+    15'd30424, 15'd30714, 15'd30985, 15'd31237, 15'd31470, 15'd31685, 15'd31880, 15'd32057,
+    15'd32213, 15'd32351, 15'd32469, 15'd32567, 15'd32646, 15'd32705, 15'd32745, 15'd32765
+  };
+
+  // PHASE ACCUMULATOR
+  // The phase is anchored at index 0 and at the priming start, so it always equals the window index times
+  // the word, also where the stream wraps from 2047 to 0.
+  logic [23:0] step_q;     // word taken in at the slot, since it comes from the control unit
+  logic [23:0] start_q;    // phase of the priming start index
+  logic [23:0] phase_q;    // phase of the next sample when it is not anchored
+  logic [23:0] phase;
+
+  always_comb begin
+    if (phase_zero)
+      phase = '0;
+    else if (phase_restart)
+      phase = start_q;
+    else
+      phase = phase_q;
+  end
+
+  always_ff @(posedge clk) begin
+    step_q  <= freq;
+    start_q <= RESTART_INDEX * step_q;
+    phase_q <= phase + step_q;
+  end
+
+  // SINE AND COSINE
+  logic [7:0]         angle;
+  logic [5:0]         sine_index;
+  logic [5:0]         cosine_index;
+  logic [15:0]        sine_magnitude;
+  logic [15:0]        cosine_magnitude;
+  logic signed [15:0] sine_q;
+  logic signed [15:0] cosine_q;
+
+  assign angle            = phase[23:16];
+  assign sine_index       = angle[6] ? ~angle[5:0] : angle[5:0];
+  assign cosine_index     = angle[6] ? angle[5:0] : ~angle[5:0];
+  assign sine_magnitude   = {1'b0, QUARTER_WAVE[sine_index]};
+  assign cosine_magnitude = {1'b0, QUARTER_WAVE[cosine_index]};
+
+  // The inverse rotation only turns the sign of the sine.
+  always_ff @(posedge clk) begin
+    sine_q   <= (angle[7] ^ inverse) ? -sine_magnitude : sine_magnitude;
+    cosine_q <= (angle[7] ^ angle[6]) ? -cosine_magnitude : cosine_magnitude;
+  end
+
+  // PARTIAL PRODUCTS
+  // Each sample part is split into a signed high byte and an unsigned low byte, so that a cycle holds an
+  // 8 x 16 multiply instead of a full 16 x 16 one. Each partial product fits 24 bits.
+  logic signed [7:0]  real_high;
+  logic signed [8:0]  real_low;
+  logic signed [7:0]  imag_high;
+  logic signed [8:0]  imag_low;
+  logic signed [23:0] real_high_cosine_q;
+  logic signed [23:0] real_low_cosine_q;
+  logic signed [23:0] imag_high_sine_q;
+  logic signed [23:0] imag_low_sine_q;
+  logic signed [23:0] imag_high_cosine_q;
+  logic signed [23:0] imag_low_cosine_q;
+  logic signed [23:0] real_high_sine_q;
+  logic signed [23:0] real_low_sine_q;
+
+  assign real_high = sample_in[15:8];
+  assign real_low  = {1'b0, sample_in[7:0]};
+  assign imag_high = sample_in[31:24];
+  assign imag_low  = {1'b0, sample_in[23:16]};
+
+  always_ff @(posedge clk) begin
+    real_high_cosine_q <= 24'(real_high * cosine_q);
+    real_low_cosine_q  <= 24'(real_low * cosine_q);
+    imag_high_sine_q   <= 24'(imag_high * sine_q);
+    imag_low_sine_q    <= 24'(imag_low * sine_q);
+    imag_high_cosine_q <= 24'(imag_high * cosine_q);
+    imag_low_cosine_q  <= 24'(imag_low * cosine_q);
+    real_high_sine_q   <= 24'(real_high * sine_q);
+    real_low_sine_q    <= 24'(real_low * sine_q);
+  end
+
+  // SUMS, ROUNDING AND SATURATION
+  // The table stays below 2^15, so each sum fits 32 bits.
+  logic [16:0] real_rounded;
+  logic [16:0] imag_rounded;
+
+  function automatic logic [15:0] saturate(input logic [16:0] value);
+    if (value[16] == value[15])
+      return value[15:0];
+    return {value[16], {15{~value[16]}}};
+  endfunction
+
+  assign real_rounded = 17'(((32'(real_high_cosine_q) <<< 8) + 32'(real_low_cosine_q)
+                             + (32'(imag_high_sine_q) <<< 8) + 32'(imag_low_sine_q) + 32'sd16384) >>> 15);
+  assign imag_rounded = 17'(((32'(imag_high_cosine_q) <<< 8) + 32'(imag_low_cosine_q)
+                             - (32'(real_high_sine_q) <<< 8) - 32'(real_low_sine_q) + 32'sd16384) >>> 15);
+
+  assign sample_out = {saturate(imag_rounded), saturate(real_rounded)};
+
+endmodule
diff -ruN a/rtl/ketch_pkg.sv b/rtl/ketch_pkg.sv
--- a/rtl/ketch_pkg.sv
+++ b/rtl/ketch_pkg.sv
@@ -11,7 +11,7 @@
   // SAMPLE STREAM
   // sample_req in cycle t gives sample_valid and sample in cycle t + SAMPLE_LATENCY.
   // A sample_req in the cycle of stream_restart already asks for index 2048 - (LAG_ENGINES - 1).
-  localparam int SAMPLE_LATENCY = 5;
+  localparam int SAMPLE_LATENCY = 6;
 
   // REPLICA CHIP PORT
   // chip_read in cycle t gives chip_data in cycle t + CHIP_LATENCY (at least 2).
@@ -24,7 +24,8 @@
   // bit 9, because each macro of the half takes one access a cycle.
   localparam int CANCEL_READ_LATENCY = 3;
 
-  // cancel_rebuilt in cycle t comes back on cancel_rotated in cycle t + ROTATE_LATENCY.
-  localparam int ROTATE_LATENCY = 2;
+  // cancel_rebuilt in cycle t comes back on cancel_rotated in cycle t + ROTATE_LATENCY. The derotator
+  // adds its product register between rotate_in_q and rotate_out_q.
+  localparam int ROTATE_LATENCY = 3;
 
 endpackage
diff -ruN a/rtl/ketch_tsd.sv b/rtl/ketch_tsd.sv
--- a/rtl/ketch_tsd.sv
+++ b/rtl/ketch_tsd.sv
@@ -92,6 +92,7 @@
   logic                 window_dropped;
   logic [11:0]          active_number;
   logic                 stream_restart;
+  logic [3:0]           stream_tx;
   logic                 sample_req;
   logic                 sample_valid;
   logic [31:0]          sample;
@@ -145,7 +146,9 @@
   logic [9:0]           cancel_write_addr;
   logic [63:0]          cancel_write_data;
   logic [31:0]          cancel_rebuilt;
+  logic                 cancel_first;
   logic [31:0]          cancel_rotated;
+  logic [23:0]          rotate_freq;
 
   // CAPTURE
   ketch_capture #(
@@ -175,7 +178,9 @@
     .cancel_write_addr (cancel_write_addr),
     .cancel_write_data (cancel_write_data),
     .cancel_rebuilt    (cancel_rebuilt),
-    .cancel_rotated    (cancel_rotated)
+    .cancel_first      (cancel_first),
+    .cancel_rotated    (cancel_rotated),
+    .rotate_freq       (rotate_freq)
   );
 
   // CORRELATOR ARRAY
@@ -186,6 +191,7 @@
     .rst_n           (core_rst_n),
     .test_enable     (test_enable),
     .stream_restart  (stream_restart),
+    .stream_tx       (stream_tx),
     .sample_req      (sample_req),
     .sample_valid    (sample_valid),
     .sample          (sample),
@@ -280,6 +286,7 @@
     .cancel_write_addr (cancel_write_addr),
     .cancel_write_data (cancel_write_data),
     .cancel_rebuilt    (cancel_rebuilt),
+    .cancel_first      (cancel_first),
     .cancel_rotated    (cancel_rotated),
     .chip_read         (chip_read),
     .chip_addr         (chip_addr),
@@ -316,6 +323,8 @@
     .active_number     (active_number),
     .stage_start       (stage_start),
     .stage_set         (stage_set),
+    .stream_tx         (stream_tx),
+    .rotate_freq       (rotate_freq),
     .replica_req       (replica_req),
     .replica_write     (replica_write),
     .replica_addr      (replica_addr),
