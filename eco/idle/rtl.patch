diff -ruN a/rtl/rbin_ctu_counter.sv b/rtl/rbin_ctu_counter.sv
--- a/rtl/rbin_ctu_counter.sv
+++ b/rtl/rbin_ctu_counter.sv
@@ -15,7 +15,8 @@
   output logic        snap_send,
   output logic [47:0] snap_data,
   input  logic        snap_idle,
-  input  logic        snap_in_reset
+  input  logic        snap_in_reset,
+  output logic        snap_pending
 );
 
   logic        trail_ctu_end;
@@ -30,7 +31,7 @@
   logic [15:0] bypass_next;
 
   logic [15:0] ctu_number;
-  logic        snap_pending;
+  logic        hold_seen;
 
   assign trail_ctu_end      = trail_record[27];
   assign trail_context_bins = trail_record[26:16];
@@ -72,13 +73,19 @@
     end
   end
 
-  // status snapshot, latest closed CTU
+  // Status snapshot, latest closed CTU. A reset of the crossing drops the snapshot
+  // owed in the first cycle of its hold only, so that a CTU closing later in the
+  // hold is sent once the hold ends.
   always_ff @(posedge clk) begin
-    if (!rst_n || snap_in_reset) begin
+    hold_seen <= snap_in_reset;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       snap_pending <= 1'b0;
     end else if (trail_valid && trail_ctu_end) begin
       snap_pending <= 1'b1;
-    end else if (snap_idle) begin
+    end else if (snap_idle || (snap_in_reset && !hold_seen)) begin
       snap_pending <= 1'b0;
     end
   end
diff -ruN a/rtl/rbin_engine_pass2.sv b/rtl/rbin_engine_pass2.sv
--- a/rtl/rbin_engine_pass2.sv
+++ b/rtl/rbin_engine_pass2.sv
@@ -199,9 +199,11 @@
   assign codeword = ~(32'hFFFF_FFFF >> cw.ones) | ({17'd0, cw.field} << (6'd32 - cw.length));
   assign two_parts = cw.length > 6'd23;
 
+  // Nothing is presented while the engine is in reset, so that the packer takes no record at
+  // the first edge of a reset and even a one-cycle reset writes NULL into every slot.
   always_comb begin
-    out_valid = o2_valid;
-    out_trail = o2_valid && o2_kind == ISSUE_TRAIL;
+    out_valid = o2_valid && rst_n;
+    out_trail = out_valid && o2_kind == ISSUE_TRAIL;
     out_ctu_end = o2_ctu_end;
     out_rec0 = o2_rec0;
     out_rec1 = o2_rec1;
@@ -215,7 +217,7 @@
         out_count = o2_attach ? 2'd2 : 2'd1;
       end
     end
-    if (!o2_valid)
+    if (!out_valid)
       out_count = 2'd0;
   end
 
diff -ruN a/rtl/rbin_idle_count.sv b/rtl/rbin_idle_count.sv
--- a/rtl/rbin_idle_count.sv
+++ b/rtl/rbin_idle_count.sv
@@ -0,0 +1,40 @@
+module rbin_idle_count #(
+  parameter int COUNT_W = 7
+) (
+  input  logic clk,
+  input  logic rst_n,
+
+  input  logic tu_started,
+  input  logic tu_finished,
+
+  input  logic snap_pending,
+  input  logic snap_idle,
+  input  logic snap_in_reset,
+
+  output logic core_idle
+);
+
+  logic [COUNT_W-1:0] in_flight;
+
+  // tus whose first beat was taken and whose last word was not
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      in_flight <= '0;
+    end else if (tu_started && !tu_finished) begin
+      in_flight <= in_flight + 1'b1;
+    end else if (tu_finished && !tu_started) begin
+      in_flight <= in_flight - 1'b1;
+    end
+  end
+
+  // The snapshot crossing owes nothing once the last closed CTU has been sent
+  // and acknowledged, nor while it holds for a reset with no CTU pending.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      core_idle <= 1'b1;
+    end else begin
+      core_idle <= (in_flight == '0) && !snap_pending && (snap_idle || snap_in_reset);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rbin_merger.sv b/rtl/rbin_merger.sv
--- a/rtl/rbin_merger.sv
+++ b/rtl/rbin_merger.sv
@@ -31,7 +31,9 @@
   input  logic                              ac_ready,
 
   output logic                              trail_valid,
-  output logic [31:0]                       trail_record
+  output logic [31:0]                       trail_record,
+
+  output logic                              tu_finished
 );
 
   localparam int WEST_COUNT  = NUM_ENGINES < 3 ? NUM_ENGINES : 3;
@@ -82,6 +84,9 @@
   logic                  out_take;
   logic                  out_gclk;
 
+  logic                  last_word_shown;
+  logic                  ready_seen;
+
   // tu order
   rbin_order_fifo #(
     .DEPTH (ORDER_DEPTH),
@@ -315,4 +320,21 @@
   assign trail_valid  = word_taken && ac_tu_last;
   assign trail_record = ac_data[255:224];
 
+  // Last word taken, for the idle count. ac_ready is sampled by a flop of its
+  // own so that the output stage's load enable gains no gate; the event is
+  // formed one cycle later from the two registers.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_word_shown <= 1'b0;
+    end else begin
+      last_word_shown <= ac_valid_q && ac_tu_last;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    ready_seen <= ac_ready;
+  end
+
+  assign tu_finished = last_word_shown && ready_seen;
+
 endmodule
diff -ruN a/rtl/rbin_regs.sv b/rtl/rbin_regs.sv
--- a/rtl/rbin_regs.sv
+++ b/rtl/rbin_regs.sv
@@ -23,11 +23,12 @@
   input  logic        cfg_in_reset,
 
   input  logic        core_in_reset,
+  input  logic        core_idle,
   input  logic        snap_valid,
   input  logic [47:0] snap_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5242_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5242_0101;
 
   localparam logic [9:0] ADDR_ID         = 10'h000;
   localparam logic [9:0] ADDR_CONFIG     = 10'h001;
@@ -131,7 +132,7 @@
   end
 
   // read mux
-  assign status = {29'd0, ctu_seen, config_busy, core_in_reset};
+  assign status = {28'd0, core_idle, ctu_seen, config_busy, core_in_reset};
 
   always_comb begin
     case (data_addr)
diff -ruN a/rtl/rbin_tu_distributor.sv b/rtl/rbin_tu_distributor.sv
--- a/rtl/rbin_tu_distributor.sv
+++ b/rtl/rbin_tu_distributor.sv
@@ -39,7 +39,9 @@
 
   output logic                          order_push,
   output logic [2:0]                    order_engine,
-  input  logic                          order_full
+  input  logic                          order_full,
+
+  output logic                          tu_started
 );
 
   typedef struct packed {
@@ -181,6 +183,15 @@
 
   assign in_beat_valid = in_valid && in_taken;
 
+  // first beat of a tu taken, for the idle count
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tu_started <= 1'b0;
+    end else begin
+      tu_started <= in_valid && in_taken && in_first;
+    end
+  end
+
   // last beat position of the coded region, decoded before the skid
   always_comb begin
     in_beat.first = in_first;
diff -ruN a/rtl/whitefish_rbin.sv b/rtl/whitefish_rbin.sv
--- a/rtl/whitefish_rbin.sv
+++ b/rtl/whitefish_rbin.sv
@@ -113,6 +113,12 @@
   logic                          core_running;
   logic                          core_in_reset;
 
+  logic                          tu_started;
+  logic                          tu_finished;
+  logic                          snap_pending;
+  logic                          core_idle;
+  logic                          idle_seen;
+
   always_ff @(posedge core_clk) begin
     dist_rst_n    <= core_rst_n;
     engine_rst_n  <= {NUM_ENGINES{core_rst_n}};
@@ -164,7 +170,8 @@
     .cb_work         (cb_work),
     .order_push      (order_push),
     .order_engine    (order_engine),
-    .order_full      (order_full)
+    .order_full      (order_full),
+    .tu_started      (tu_started)
   );
 
   // engines with their buffers
@@ -267,7 +274,8 @@
     .ac_tu_last   (ac_tu_last),
     .ac_ready     (ac_ready),
     .trail_valid  (trail_valid),
-    .trail_record (trail_record)
+    .trail_record (trail_record),
+    .tu_finished  (tu_finished)
   );
 
   // ctu counts
@@ -282,7 +290,8 @@
     .snap_send     (snap_send),
     .snap_data     (snap_data),
     .snap_idle     (snap_idle),
-    .snap_in_reset (snap_in_reset)
+    .snap_in_reset (snap_in_reset),
+    .snap_pending  (snap_pending)
   );
 
   // control port
@@ -305,6 +314,7 @@
     .cfg_busy      (cfg_busy),
     .cfg_in_reset  (cfg_in_reset),
     .core_in_reset (core_in_reset),
+    .core_idle     (idle_seen),
     .snap_valid    (snap_valid),
     .snap_data     (snap_value)
   );
@@ -354,6 +364,29 @@
 
   assign core_in_reset = !core_running;
 
+  // tus in flight and the idle bit, beside the crossings
+  rbin_idle_count u_idle (
+    .clk           (core_clk),
+    .rst_n         (cross_rst_n),
+    .tu_started    (tu_started),
+    .tu_finished   (tu_finished),
+    .snap_pending  (snap_pending),
+    .snap_idle     (snap_idle),
+    .snap_in_reset (snap_in_reset),
+    .core_idle     (core_idle)
+  );
+
+  // reads 0 after a fabric reset until the core's value has arrived
+  rbin_cdc_sync #(
+    .WIDTH       (1),
+    .RESET_VALUE (1'b0)
+  ) u_idle_sync (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (core_idle),
+    .q     (idle_seen)
+  );
+
   // configuration held in the core
   always_ff @(posedge core_clk) begin
     if (!cross_rst_n) begin
