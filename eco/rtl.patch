--- a/rtl/albertite_trg.sv
+++ b/rtl/albertite_trg.sv
@@ -79,6 +79,7 @@
   logic [3:0]            qualified;
   logic [3:0]            end_half;
   logic                  armed;
+  logic                  triggered;
 
   // Records
   logic [3:0][23:0]      tile_threshold;
@@ -577,7 +578,8 @@
     .trig_mask       (trig_mask),
     .trig_frac       (trig_frac),
     .trig_frac_valid (trig_frac_valid),
-    .armed           (armed)
+    .armed           (armed),
+    .triggered       (triggered)
   );
 
   // Coefficient commit, core side
@@ -668,6 +670,7 @@
     .record_access  (record_access),
     .core_in_reset  (core_in_reset),
     .armed          (armed),
+    .triggered      (triggered),
     .commit_busy    (commit_busy),
     .record_pointer (record_pointer),
     .wrapped        (wrapped),
--- a/rtl/trg_register_file.sv
+++ b/rtl/trg_register_file.sv
@@ -17,6 +17,7 @@
   // Status
   input  logic                  core_in_reset,
   input  logic                  armed,
+  input  logic                  triggered,
   input  logic                  commit_busy,
   input  logic [3:0][7:0]       record_pointer,
   input  logic [3:0]            wrapped,
@@ -74,7 +75,9 @@
   localparam logic [3:0] OffRecPtr  = 4'h8;
   localparam logic [3:0] OffThresh  = 4'h9;
 
-  localparam logic [31:0] IdValue = 32'h5447_0000 + 32'(NCOEF);
+  // Metal revision in ID[7:4]
+  localparam logic [3:0]  Revision = 4'd1;
+  localparam logic [31:0] IdValue  = 32'h5447_0000 + {24'h0, Revision, 4'h0} + 32'(NCOEF);
 
   logic [31:0] strobe_mask;
   logic        coef_block;
@@ -263,7 +266,7 @@
     end else if (address == AddrCtrl) begin
       read_data = {28'h0, ch_en};
     end else if (address == AddrStatus) begin
-      read_data = {29'h0, commit_busy, armed && !core_in_reset, core_in_reset};
+      read_data = {28'h0, triggered && !core_in_reset, commit_busy, armed && !core_in_reset, core_in_reset};
     end else if (address == AddrMbistStatus) begin
       read_data = {24'h0, mbist_done ? mbist_fail : 4'h0, 2'h0, mbist_done, mbist_busy};
     end else if (result_block) begin
--- a/rtl/trg_trigger.sv
+++ b/rtl/trg_trigger.sv
@@ -28,7 +28,8 @@
   output logic [3:0]      trig_mask,
   output logic [5:0]      trig_frac,
   output logic            trig_frac_valid,
-  output logic            armed
+  output logic            armed,
+  output logic            triggered
 );
 
   typedef enum logic [1:0] {
@@ -44,6 +45,7 @@
   logic            arm_edge;
   logic            arm_pending_q;
   logic            advanced_q;
+  logic            triggered_q;
 
   logic [3:0][1:0] end_age_q;
   logic [3:0][5:0] end_frac_q;
@@ -161,6 +163,18 @@
     end
   end
 
-  assign armed = (state_q == Armed);
+  // Host flag: the strobe wins over an arm edge taken at the same edge
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      triggered_q <= 1'b0;
+    end else if (fire) begin
+      triggered_q <= 1'b1;
+    end else if (arm_edge) begin
+      triggered_q <= 1'b0;
+    end
+  end
+
+  assign armed     = (state_q == Armed);
+  assign triggered = triggered_q;
 
 endmodule
