--- a/rtl/gunnison_psb.sv
+++ b/rtl/gunnison_psb.sv
@@ -147,6 +147,7 @@
   logic [TSF_W-1:0]    sreq_wake;
   logic                sreq_done;
   logic                calendar_busy;
+  logic                arm_late;
   logic                cfg_cal_en;
   logic [4:0]          cfg_slot_shift;
   logic [15:0]         cfg_txop_limit;
@@ -271,7 +272,8 @@
     .sreq_sta           (sreq_sta),
     .sreq_wake          (sreq_wake),
     .sreq_done          (sreq_done),
-    .busy               (calendar_busy)
+    .busy               (calendar_busy),
+    .arm_late           (arm_late)
   );
 
   // AHB side and core-side registers, joined by a request/acknowledge crossing
@@ -345,7 +347,8 @@
     .cfg_slot_shift (cfg_slot_shift),
     .cfg_txop_limit (cfg_txop_limit),
     .active_open    (active_open),
-    .sp_dropped     (sp_dropped)
+    .sp_dropped     (sp_dropped),
+    .arm_late       (arm_late)
   );
 
   // scan chains are stitched after placement
--- a/rtl/psb_calendar_engine.sv
+++ b/rtl/psb_calendar_engine.sv
@@ -45,7 +45,8 @@
   input  logic [STA_W-1:0]    sreq_sta,
   input  logic [TSF_W-1:0]    sreq_wake,
   output logic                sreq_done,
-  output logic                busy
+  output logic                busy,
+  output logic                arm_late
 );
 
   // parameter word fields
@@ -698,6 +699,10 @@
     endcase
   end
 
+  // A walk reaches S_PLACE one edge after its arm was taken, and only then
+  // with arming set. diff still holds the start against the visit's TSF.
+  assign arm_late = (state == S_PLACE) & arming & diff[WAKE_W-1];
+
   // event acceptance, one event held at a time
   logic evt_pending_next;
 
--- a/rtl/psb_core_regs.sv
+++ b/rtl/psb_core_regs.sv
@@ -44,7 +44,8 @@
   output logic [4:0]              cfg_slot_shift,
   output logic [15:0]             cfg_txop_limit,
   input  logic [ACTIVE_DEPTH-1:0] active_open,
-  input  logic [15:0]             sp_dropped
+  input  logic [15:0]             sp_dropped,
+  input  logic                    arm_late
 );
 
   // global register word addresses
@@ -140,6 +141,8 @@
                       | (write_shift > SLOT_SHIFT_MAX)
                       | (cfg_cal_en & (write_shift != cfg_slot_shift));
 
+  logic late_arm;
+
   // Outcome of the access in EXEC: answered here, handed to a unit, or refused.
   logic        local_done;
   logic        local_error;
@@ -181,8 +184,7 @@
           local_rdata = {16'd0, cfg_txop_limit};
         end
         ADDR_STATUS: begin
-          local_rdata = {6'd0, free_count, 14'd0, calendar_busy, init_done};
-          local_error = write;
+          local_rdata = {6'd0, free_count, 13'd0, late_arm, calendar_busy, init_done};
         end
         ADDR_FLUSH: begin
           use_hop = write;
@@ -332,6 +334,27 @@
     end
   end
 
+  // late arm flag, write one to clear
+  logic status_access;
+  logic late_arm_clear;
+
+  assign status_access = (state == EXEC) & ~station_space & (word == ADDR_STATUS);
+  assign late_arm_clear = status_access & write & wdata[2];
+
+  // A set and a clear on one edge leave the flag set. That case has a branch
+  // of its own so that coverage shows the bench reaching it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      late_arm <= 1'b0;
+    end else if (arm_late && late_arm_clear) begin
+      late_arm <= 1'b1;
+    end else if (arm_late) begin
+      late_arm <= 1'b1;
+    end else if (late_arm_clear) begin
+      late_arm <= 1'b0;
+    end
+  end
+
   // configuration and wake staging
   logic global_write;
   logic ctrl_load;
