diff -u a/rtl/rxba.sv b/rtl/rxba.sv
--- a/rtl/rxba.sv
+++ b/rtl/rxba.sv
@@ -128,6 +128,7 @@
   logic        core_timeout_overflow;
   logic [8:0]  core_timeout_id;
   logic        core_timeout_pop_ack;
+  logic        core_lost_event;
 
   // Counters
   logic [15:0] cnt_mpdu_ok;
@@ -327,7 +328,8 @@
     .core_timeout_pop_ack  (core_timeout_pop_ack),
     .cnt_update_drops      (cnt_update_drops),
     .cnt_late_ppdus        (cnt_late_ppdus),
-    .cnt_stream_overflow   (cnt_stream_overflow)
+    .cnt_stream_overflow   (cnt_stream_overflow),
+    .core_lost_event       (core_lost_event)
   );
 
   // AXI4-Lite slave
@@ -403,7 +405,8 @@
     .cnt_delim_errors      (cnt_delim_errors),
     .cnt_update_drops      (cnt_update_drops),
     .cnt_late_ppdus        (cnt_late_ppdus),
-    .cnt_stream_overflow   (cnt_stream_overflow)
+    .cnt_stream_overflow   (cnt_stream_overflow),
+    .core_lost_event       (core_lost_event)
   );
 
 endmodule
diff -u a/rtl/rxba_aging.sv b/rtl/rxba_aging.sv
--- a/rtl/rxba_aging.sv
+++ b/rtl/rxba_aging.sv
@@ -40,7 +40,8 @@
   output logic                          core_timeout_valid,
   output logic                          core_timeout_overflow,
   output logic [8:0]                    core_timeout_id,
-  output logic                          core_timeout_pop_ack
+  output logic                          core_timeout_pop_ack,
+  output logic                          report_lost
 );
 
   typedef enum logic [2:0] {
@@ -271,6 +272,7 @@
   end
 
   assign core_timeout_id = queue_id[0];
+  assign report_lost     = push_lost;
 
   // protocol rules
 `ifndef __ICARUS__
diff -u a/rtl/rxba_bitmap_stream.sv b/rtl/rxba_bitmap_stream.sv
--- a/rtl/rxba_bitmap_stream.sv
+++ b/rtl/rxba_bitmap_stream.sv
@@ -47,7 +47,9 @@
   output logic [11:0]                   bmp_ssn,
 
   output logic [15:0]                   cnt_late_ppdus,
-  output logic [15:0]                   cnt_stream_overflow
+  output logic [15:0]                   cnt_stream_overflow,
+  output logic                          late_event,
+  output logic                          overflow_event
 );
 
   typedef enum logic [1:0] {
@@ -536,6 +538,10 @@
     end
   end
 
+  // Report each advance of the two counters
+  assign late_event     = late_start || resolve_late;
+  assign overflow_event = commit_overflow;
+
   // protocol rules
 `ifndef __ICARUS__
   read_select_registered : assert property (@(posedge clk) disable iff (!rst_async_n)
diff -u a/rtl/rxba_regs.sv b/rtl/rxba_regs.sv
--- a/rtl/rxba_regs.sv
+++ b/rtl/rxba_regs.sv
@@ -43,7 +43,8 @@
   input  logic [15:0] cnt_delim_errors,
   input  logic [15:0] cnt_update_drops,
   input  logic [15:0] cnt_late_ppdus,
-  input  logic [15:0] cnt_stream_overflow
+  input  logic [15:0] cnt_stream_overflow,
+  input  logic        core_lost_event
 );
 
   // Word addresses
@@ -86,8 +87,9 @@
   logic        write_command;
   logic        write_pop;
 
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_enable;
   logic        irq_command_done;
+  logic        irq_lost;
   logic [31:0] command_ta_low;
   logic [19:0] command_ta_high;
   logic [11:0] command_ssn;
@@ -156,14 +158,14 @@
   // Write the read-write registers
   always_ff @(posedge clk_axi or negedge rst_async_n) begin
     if (!rst_async_n) begin
-      irq_enable      <= 2'd0;
+      irq_enable      <= 3'd0;
       command_ta_low  <= 32'd0;
       command_ta_high <= 20'd0;
       command_ssn     <= 12'd0;
       command_size_m1 <= 8'd0;
     end else begin
       if (write_irq_enable)
-        irq_enable <= (irq_enable & ~byte_mask[1:0]) | (write_data[1:0] & byte_mask[1:0]);
+        irq_enable <= (irq_enable & ~byte_mask[2:0]) | (write_data[2:0] & byte_mask[2:0]);
       if (write_ta_low)
         command_ta_low <= (command_ta_low & ~byte_mask) | (write_data & byte_mask);
       if (write_ta_high)
@@ -313,11 +315,22 @@
       irq_command_done <= 1'b0;
   end
 
+  // Set and clear the lost-event interrupt
+  // The core holds each event for two clk cycles, so this edge sees it once. An event in the cycle of a clear wins.
+  always_ff @(posedge clk_axi or negedge rst_async_n) begin
+    if (!rst_async_n)
+      irq_lost <= 1'b0;
+    else if (core_lost_event)
+      irq_lost <= 1'b1;
+    else if (write_irq_status && write_strobe[0] && write_data[2])
+      irq_lost <= 1'b0;
+  end
+
   always_ff @(posedge clk_axi or negedge rst_async_n) begin
     if (!rst_async_n)
       irq <= 1'b0;
     else
-      irq <= |({core_timeout_valid, irq_command_done} & irq_enable);
+      irq <= |({irq_lost, core_timeout_valid, irq_command_done} & irq_enable);
   end
 
   // Select the read data
@@ -333,9 +346,9 @@
       WORD_STATUS:
         read_data[2:0] = {core_timeout_valid, command_busy, core_init_done};
       WORD_IRQ_STATUS:
-        read_data[1:0] = {core_timeout_valid, irq_command_done};
+        read_data[2:0] = {irq_lost, core_timeout_valid, irq_command_done};
       WORD_IRQ_ENABLE:
-        read_data[1:0] = irq_enable;
+        read_data[2:0] = irq_enable;
       WORD_AGE_TICK:
         read_data[19:0] = cfg_age_tick;
       WORD_AGE_LIMIT:
diff -u a/rtl/rxba_scoreboard.sv b/rtl/rxba_scoreboard.sv
--- a/rtl/rxba_scoreboard.sv
+++ b/rtl/rxba_scoreboard.sv
@@ -51,7 +51,8 @@
   output logic        core_timeout_pop_ack,
   output logic [15:0] cnt_update_drops,
   output logic [15:0] cnt_late_ppdus,
-  output logic [15:0] cnt_stream_overflow
+  output logic [15:0] cnt_stream_overflow,
+  output logic        core_lost_event
 );
 
   localparam int RANK_BITS = CACHE_ENTRIES > 1 ? $clog2(CACHE_ENTRIES) : 1;
@@ -128,6 +129,11 @@
   logic                            enqueue;
   logic                            queue_space;
   logic                            lookup_drop;
+  logic                            late_event;
+  logic                            overflow_event;
+  logic                            report_lost;
+  logic                            lost_event;
+  logic                            lost_event_held;
 
   // update pipeline
   logic                            read_valid;
@@ -442,6 +448,17 @@
                       && !(fe_hdr_valid && !header_ignore_early);
   assign lookups_begin = header_arrives && !lookups_started;
 
+  // Hold each lost event for two cycles for the register side
+  // clk_axi rises on every other clk edge, so exactly one clk_axi edge sees the held event. The two flip-flops have no
+  // reset, so an event in the last cycles before rst_n still reaches the register side, and the gate on rst_sync_n
+  // keeps a counter clear from counting as an event.
+  always_ff @(posedge clk) begin
+    lost_event      <= rst_sync_n && (lookup_drop || late_event || overflow_event || report_lost);
+    lost_event_held <= lost_event;
+  end
+
+  assign core_lost_event = lost_event || lost_event_held;
+
   // carry the lookup through the read
   always_ff @(posedge clk or negedge rst_async_n) begin
     if (!rst_async_n) begin
@@ -1143,7 +1160,9 @@
     .bmp_agreement       (bmp_agreement),
     .bmp_ssn             (bmp_ssn),
     .cnt_late_ppdus      (cnt_late_ppdus),
-    .cnt_stream_overflow (cnt_stream_overflow)
+    .cnt_stream_overflow (cnt_stream_overflow),
+    .late_event          (late_event),
+    .overflow_event      (overflow_event)
   );
 
   // aging and timeouts
@@ -1182,7 +1201,8 @@
     .core_timeout_valid    (core_timeout_valid),
     .core_timeout_overflow (core_timeout_overflow),
     .core_timeout_id       (core_timeout_id),
-    .core_timeout_pop_ack  (core_timeout_pop_ack)
+    .core_timeout_pop_ack  (core_timeout_pop_ack),
+    .report_lost           (report_lost)
   );
 
   // the quiet window, with no lookup in flight
