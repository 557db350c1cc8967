--- a/rtl/dds.sv
+++ b/rtl/dds.sv
@@ -82,6 +82,7 @@
   logic [9:0]  snap_height_m1;
   logic        snap_stride2;
   logic        snap_relu;
+  logic        snap_symsat;
   logic [3:0]  snap_group;
   logic        taken_toggle;
   logic        done_toggle;
@@ -125,6 +126,7 @@
     .snap_height_m1 (snap_height_m1),
     .snap_stride2   (snap_stride2),
     .snap_relu      (snap_relu),
+    .snap_symsat    (snap_symsat),
     .snap_group     (snap_group)
   );
 
@@ -135,6 +137,7 @@
   logic [9:0]  cfg_height_m1;
   logic        cfg_stride2;
   logic        cfg_relu;
+  logic        cfg_symsat;
   logic [3:0]  cfg_group;
   logic        credit_return;
 
@@ -148,6 +151,7 @@
     .snap_height_m1 (snap_height_m1),
     .snap_stride2   (snap_stride2),
     .snap_relu      (snap_relu),
+    .snap_symsat    (snap_symsat),
     .snap_group     (snap_group),
     .taken_toggle   (taken_toggle),
     .done_toggle    (done_toggle),
@@ -161,6 +165,7 @@
     .cfg_height_m1  (cfg_height_m1),
     .cfg_stride2    (cfg_stride2),
     .cfg_relu       (cfg_relu),
+    .cfg_symsat     (cfg_symsat),
     .cfg_group      (cfg_group),
     .transferred    (credit_return)
   );
@@ -415,8 +420,10 @@
   // Requantizer
   logic                        result_valid;
   logic [CHANNELS-1:0][7:0]    result;
+  logic [CHANNELS-1:0][7:0]    symmetric;
   logic [CHANNELS-1:0][7:0]    rectified;
   logic                        relu_retimed;
+  logic                        symsat_retimed;
 
   dds_requant requant (
     .clk       (clk),
@@ -436,8 +443,18 @@
   always_ff @(posedge clk)
     relu_retimed <= cfg_relu;
 
+  // Symmetric saturation ahead of the ReLU, on a copy of the job's SYMSAT retimed in the same way.
+  // Only -128 changes, to -127, by setting its bit 0; its sign stays, so the ReLU then clears it.
+  always_ff @(posedge clk)
+    symsat_retimed <= cfg_symsat;
+
+  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_symsat
+    assign symmetric[channel] = {result[channel][7:1],
+                                 result[channel][0] | (symsat_retimed & (result[channel] == 8'h80))};
+  end
+
   for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_relu
-    assign rectified[channel] = (relu_retimed & result[channel][7]) ? 8'd0 : result[channel];
+    assign rectified[channel] = (relu_retimed & symmetric[channel][7]) ? 8'd0 : symmetric[channel];
   end
 
   // Output FIFO
--- a/rtl/dds_axil.sv
+++ b/rtl/dds_axil.sv
@@ -43,6 +43,7 @@
   output logic [9:0]    snap_height_m1,
   output logic          snap_stride2,
   output logic          snap_relu,
+  output logic          snap_symsat,
   output logic [3:0]    snap_group
 );
 
@@ -74,6 +75,7 @@
   logic [9:0]    height_m1;
   logic          stride2;
   logic          relu;
+  logic          symsat;
   logic [3:0]    group;
   logic          file_clk;
 
@@ -149,6 +151,7 @@
       width_m1 <= 6'h3f;
       stride2 <= 1'b0;
       relu <= 1'b0;
+      symsat <= 1'b0;
       group <= '0;
       height_m1 <= '0;
     end else if (write_word == CONFIG) begin
@@ -157,6 +160,7 @@
       if (write_strobe[1]) begin
         stride2 <= write_data[8];
         relu <= write_data[9];
+        symsat <= write_data[10];
         group <= write_data[15:12];
       end
       if (write_strobe[2])
@@ -173,6 +177,7 @@
       snap_height_m1 <= height_m1;
       snap_stride2 <= stride2;
       snap_relu <= relu;
+      snap_symsat <= symsat;
       snap_group <= group;
     end
   end
@@ -231,7 +236,7 @@
   always_comb begin
     case (read_word)
       STATUS:     read_value = status_value;
-      CONFIG:     read_value = {6'd0, height_m1, group, 2'd0, relu, stride2, 2'd0, width_m1};
+      CONFIG:     read_value = {6'd0, height_m1, group, 1'd0, symsat, relu, stride2, 2'd0, width_m1};
       JOB_CYCLES: read_value = job_cycles;
       JOB_PIXELS: read_value = {15'd0, job_pixels};
       ID:         read_value = {ID_VALUE[31:16], id_version, ID_VALUE[7:0]};
--- a/rtl/dds_job.sv
+++ b/rtl/dds_job.sv
@@ -12,6 +12,7 @@
   input  logic [9:0]    snap_height_m1,
   input  logic          snap_stride2,
   input  logic          snap_relu,
+  input  logic          snap_symsat,
   input  logic [3:0]    snap_group,
 
   // To the slave
@@ -29,6 +30,7 @@
   output logic [9:0]    cfg_height_m1,
   output logic          cfg_stride2,
   output logic          cfg_relu,
+  output logic          cfg_symsat,
   output logic [3:0]    cfg_group,
 
   // Transfer at the east port, registered
@@ -61,6 +63,7 @@
       cfg_height_m1 <= snap_height_m1;
       cfg_stride2 <= snap_stride2;
       cfg_relu <= snap_relu;
+      cfg_symsat <= snap_symsat;
       cfg_group <= snap_group;
       last_column <= snap_stride2 ? {1'b0, snap_width_m1[5:1]} : snap_width_m1;
       last_row <= snap_stride2 ? {1'b0, snap_height_m1[9:1]} : snap_height_m1;
--- a/rtl/dds_pkg.sv
+++ b/rtl/dds_pkg.sv
@@ -30,7 +30,7 @@
   parameter int TAP_W = 4;
 
   // Identification
-  parameter logic [31:0] ID_VALUE = {16'h0DD5, 8'h02, 8'(SAMPLE_LANES)};
+  parameter logic [31:0] ID_VALUE = {16'h0DD5, 8'h03, 8'(SAMPLE_LANES)};
 
   // Radix-4 Booth digit of a multiplier, from -2 to +2
   typedef struct packed {
