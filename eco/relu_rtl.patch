--- a/rtl/dds.sv
+++ b/rtl/dds.sv
@@ -81,6 +81,7 @@
   logic [5:0]  snap_width_m1;
   logic [9:0]  snap_height_m1;
   logic        snap_stride2;
+  logic        snap_relu;
   logic [3:0]  snap_group;
   logic        taken_toggle;
   logic        done_toggle;
@@ -123,6 +124,7 @@
     .snap_width_m1  (snap_width_m1),
     .snap_height_m1 (snap_height_m1),
     .snap_stride2   (snap_stride2),
+    .snap_relu      (snap_relu),
     .snap_group     (snap_group)
   );
 
@@ -132,6 +134,7 @@
   logic [5:0]  cfg_width_m1;
   logic [9:0]  cfg_height_m1;
   logic        cfg_stride2;
+  logic        cfg_relu;
   logic [3:0]  cfg_group;
   logic        credit_return;
 
@@ -144,6 +147,7 @@
     .snap_width_m1  (snap_width_m1),
     .snap_height_m1 (snap_height_m1),
     .snap_stride2   (snap_stride2),
+    .snap_relu      (snap_relu),
     .snap_group     (snap_group),
     .taken_toggle   (taken_toggle),
     .done_toggle    (done_toggle),
@@ -156,6 +160,7 @@
     .cfg_width_m1   (cfg_width_m1),
     .cfg_height_m1  (cfg_height_m1),
     .cfg_stride2    (cfg_stride2),
+    .cfg_relu       (cfg_relu),
     .cfg_group      (cfg_group),
     .transferred    (credit_return)
   );
@@ -410,6 +415,8 @@
   // Requantizer
   logic                        result_valid;
   logic [CHANNELS-1:0][7:0]    result;
+  logic [CHANNELS-1:0][7:0]    rectified;
+  logic                        relu_retimed;
 
   dds_requant requant (
     .clk       (clk),
@@ -422,6 +429,17 @@
     .out_pixel (result)
   );
 
+  // ReLU on a copy of the job's RELU beside the result register.
+  // The job's copy sits with the job control, too far from the FIFO for one clk period through the
+  // FIFO's head path, so a copy retimed by one edge drives the sign gates. A job's first result reaches
+  // the FIFO at least 11 edges after its start, and the previous job's last result has left it by then.
+  always_ff @(posedge clk)
+    relu_retimed <= cfg_relu;
+
+  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_relu
+    assign rectified[channel] = (relu_retimed & result[channel][7]) ? 8'd0 : result[channel];
+  end
+
   // Output FIFO
   dds_out_fifo out_fifo (
     .clk           (clk),
@@ -429,7 +447,7 @@
     .port_rst_n    (core_port_rst_n),
     .scan_en       (scan_en),
     .in_valid      (result_valid),
-    .in_data       (result),
+    .in_data       (rectified),
     .out_valid     (out_valid),
     .out_ready     (out_ready),
     .out_data      (out_data),
--- a/rtl/dds_axil.sv
+++ b/rtl/dds_axil.sv
@@ -42,6 +42,7 @@
   output logic [5:0]    snap_width_m1,
   output logic [9:0]    snap_height_m1,
   output logic          snap_stride2,
+  output logic          snap_relu,
   output logic [3:0]    snap_group
 );
 
@@ -72,6 +73,7 @@
   logic [5:0]    width_m1;
   logic [9:0]    height_m1;
   logic          stride2;
+  logic          relu;
   logic [3:0]    group;
   logic          file_clk;
 
@@ -145,6 +147,7 @@
     if (!rst_n) begin
       width_m1 <= 6'h3f;
       stride2 <= 1'b0;
+      relu <= 1'b0;
       group <= '0;
       height_m1 <= '0;
     end else if (write_word == CONFIG) begin
@@ -152,6 +155,7 @@
         width_m1 <= write_data[5:0];
       if (write_strobe[1]) begin
         stride2 <= write_data[8];
+        relu <= write_data[9];
         group <= write_data[15:12];
       end
       if (write_strobe[2])
@@ -167,6 +171,7 @@
       snap_width_m1 <= width_m1;
       snap_height_m1 <= height_m1;
       snap_stride2 <= stride2;
+      snap_relu <= relu;
       snap_group <= group;
     end
   end
@@ -222,7 +227,7 @@
   always_comb begin
     case (read_word)
       STATUS:     read_value = status_value;
-      CONFIG:     read_value = {6'd0, height_m1, group, 3'd0, stride2, 2'd0, width_m1};
+      CONFIG:     read_value = {6'd0, height_m1, group, 2'd0, relu, stride2, 2'd0, width_m1};
       JOB_CYCLES: read_value = job_cycles;
       JOB_PIXELS: read_value = {15'd0, job_pixels};
       ID:         read_value = ID_VALUE;
--- a/rtl/dds_job.sv
+++ b/rtl/dds_job.sv
@@ -11,6 +11,7 @@
   input  logic [5:0]    snap_width_m1,
   input  logic [9:0]    snap_height_m1,
   input  logic          snap_stride2,
+  input  logic          snap_relu,
   input  logic [3:0]    snap_group,
 
   // To the slave
@@ -27,6 +28,7 @@
   output logic [5:0]    cfg_width_m1,
   output logic [9:0]    cfg_height_m1,
   output logic          cfg_stride2,
+  output logic          cfg_relu,
   output logic [3:0]    cfg_group,
 
   // Transfer at the east port, registered
@@ -58,6 +60,7 @@
       cfg_width_m1 <= snap_width_m1;
       cfg_height_m1 <= snap_height_m1;
       cfg_stride2 <= snap_stride2;
+      cfg_relu <= snap_relu;
       cfg_group <= snap_group;
       last_column <= snap_stride2 ? {1'b0, snap_width_m1[5:1]} : snap_width_m1;
       last_row <= snap_stride2 ? {1'b0, snap_height_m1[9:1]} : snap_height_m1;
--- a/rtl/dds_pkg.sv
+++ b/rtl/dds_pkg.sv
@@ -30,7 +30,7 @@
   parameter int TAP_W = 4;
 
   // Identification
-  parameter logic [31:0] ID_VALUE = {16'h0DD5, 8'h01, 8'(SAMPLE_LANES)};
+  parameter logic [31:0] ID_VALUE = {16'h0DD5, 8'h02, 8'(SAMPLE_LANES)};
 
   // Radix-4 Booth digit of a multiplier, from -2 to +2
   typedef struct packed {
