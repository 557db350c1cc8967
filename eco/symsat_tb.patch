--- a/tb/dds_bench.sv
+++ b/tb/dds_bench.sv
@@ -264,10 +264,11 @@
     // Job flow
     function dds_job make_job(int width, int height, int stride, int group,
                                         offset_mode_t offsets = OFFSETS_MIXED, pixel_mode_t pixels = PIXELS_RANDOM,
-                                        param_mode_t params = PARAMS_TYPICAL, bit relu = 0);
+                                        param_mode_t params = PARAMS_TYPICAL, bit relu = 0, bit symsat = 0);
       dds_job job;
       job = new(bus.next_job_id, width, height, stride, group);
       job.relu = relu;
+      job.symsat = symsat;
       bus.next_job_id++;
       job.generate_contents(test_rng, offsets, pixels, params);
       job.build_beats(test_rng);
@@ -1772,6 +1773,72 @@
       end
     endtask
 
+    // Symmetric saturation
+    // A job checks SYMSAT only if some result of it is -128 before the saturation
+    function void check_symsat_job(dds_job job);
+      if (job.at_minimum == 0)
+        fail($sformatf("testbench: job %0d has no result of -128, so SYMSAT %0d cannot show", job.id, job.symsat));
+    endfunction
+
+    task test_symsat();
+      dds_job list[$];
+      dds_job job;
+      dds_job next;
+      bit symsat_pattern[8] = '{1, 0, 1, 1, 0, 1, 0, 1};
+      bit relu_pattern[8] = '{0, 0, 1, 0, 1, 1, 0, 0};
+      int raised = 0;
+      int rectified = 0;
+      int kept = 0;
+
+      note("CONFIG bit 10 written through byte 1 alone and kept by the other bytes");
+      write_register(ADDR_CONFIG, 32'h0000_0400, 4'h2);
+      expect_register(ADDR_CONFIG, config_value, '1, "CONFIG after setting SYMSAT alone");
+      if (!config_value[CONFIG_SYMSAT]) fail("testbench: SYMSAT not set by a write of byte 1");
+      write_register(ADDR_CONFIG, 32'hFFFF_FBFF, 4'hD);
+      expect_register(ADDR_CONFIG, config_value, '1, "CONFIG after writing the bytes around SYMSAT");
+      if (!config_value[CONFIG_SYMSAT]) fail("testbench: SYMSAT not kept by a write without byte 1");
+      write_register(ADDR_CONFIG, 32'hFFFF_FBFF, 4'h2);
+      expect_register(ADDR_CONFIG, config_value, '1, "CONFIG after clearing SYMSAT alone");
+
+      note("SYMSAT set, kept, cleared and changed between jobs, with and without RELU");
+      for (int i = 0; i < 8; i++)
+        list.push_back(make_job(test_rng.range(3, 20), test_rng.range(2, 5), test_rng.range(1, 2), i, OFFSETS_MIXED,
+                                (i % 2) ? PIXELS_EXTREME : PIXELS_RANDOM, PARAMS_EXTREME, relu_pattern[i],
+                                symsat_pattern[i]));
+      bus.sink_mode = SINK_RANDOM;
+      bus.sink_percent = 70;
+      run_sequence(list);
+      bus.sink_mode = SINK_READY;
+      foreach (list[i]) begin
+        if (list[i].symsat && list[i].relu) rectified += list[i].at_minimum;
+        else if (list[i].symsat) raised += list[i].at_minimum;
+        else kept += list[i].at_minimum;
+      end
+      note($sformatf("%0d results of -128 raised to -127, %0d then cleared by RELU, %0d kept with SYMSAT clear",
+                     raised, rectified, kept));
+      if (raised == 0) fail("no result of -128 met SYMSAT set");
+      if (rectified == 0) fail("no result of -128 met SYMSAT and RELU set");
+      if (kept == 0) fail("no result of -128 met SYMSAT clear");
+
+      // The running job keeps the copy that it took at its start
+      for (int set = 0; set < 2; set++) begin
+        note($sformatf("SYMSAT written while BUSY, from %0d to %0d", set, 1 - set));
+        job = make_job(16, 6, 1, 2, OFFSETS_MIXED, PIXELS_EXTREME, PARAMS_EXTREME, 0, set);
+        next = make_job(11, 5, 2, 3, OFFSETS_MIXED, PIXELS_EXTREME, PARAMS_EXTREME, 0, 1 - set);
+        submit(job);
+        submit(next);
+        start_job(job);
+        while (job.received < 5) clk_step();
+        write_register(ADDR_CONFIG, next.config_word());
+        expect_register(ADDR_CONFIG, next.config_word(), '1, "CONFIG with SYMSAT written while BUSY");
+        finish_job(job);
+        start_job(next, 0);
+        finish_job(next);
+        check_symsat_job(job);
+        check_symsat_job(next);
+      end
+    endtask
+
     task test_relu_reset();
       dds_job job;
       dds_job next;
@@ -1907,6 +1974,7 @@
           "slots": test_slots();
           "relu": test_relu();
           "relu_reset": test_relu_reset();
+          "symsat": test_symsat();
           default: fail($sformatf("unknown test %s", parts[i]));
         endcase
       end
--- a/tb/dds_tb_pkg.sv
+++ b/tb/dds_tb_pkg.sv
@@ -15,10 +15,11 @@
   localparam logic [11:0] ADDR_JOB_PIXELS = 12'h010;
   localparam logic [11:0] ADDR_ID = 12'h014;
 
-  localparam logic [31:0] CONFIG_MASK = 32'h03FF_F33F;
+  localparam logic [31:0] CONFIG_MASK = 32'h03FF_F73F;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_003F;
   localparam int CONFIG_RELU = 9;
-  localparam logic [31:0] ID_EXPECTED = {16'h0DD5, 8'h02, 8'(LANES)};
+  localparam int CONFIG_SYMSAT = 10;
+  localparam logic [31:0] ID_EXPECTED = {16'h0DD5, 8'h03, 8'(LANES)};
 
   // STATUS bits
   localparam int BUSY = 0;
@@ -227,6 +228,7 @@
     int stride;
     int group;
     bit relu;
+    bit symsat;
     int out_width;
     int out_height;
     byte pixels[];
@@ -238,6 +240,7 @@
     logic [63:0] expected[$];
     int below_zero;
     int rounded_to_zero;
+    int at_minimum;
 
     // Bookkeeping of the run
     longint params_end;
@@ -255,6 +258,7 @@
       this.stride = stride;
       this.group = group;
       relu = 0;
+      symsat = 0;
       out_width = (width - 1) / stride + 1;
       out_height = (height - 1) / stride + 1;
       pixels = new[width * height * 8];
@@ -281,7 +285,7 @@
     endfunction
 
     function logic [31:0] config_word();
-      return {6'd0, 10'(height - 1), 4'(group), 2'd0, relu, stride == 2, 2'd0, 6'(width - 1)};
+      return {6'd0, 10'(height - 1), 4'(group), 1'd0, symsat, relu, stride == 2, 2'd0, 6'(width - 1)};
     endfunction
 
     function int extreme_offset(random_source rng);
@@ -456,6 +460,7 @@
       expected.delete();
       below_zero = 0;
       rounded_to_zero = 0;
+      at_minimum = 0;
       for (int yo = 0; yo < out_height; yo++) begin
         for (int xo = 0; xo < out_width; xo++) begin
           for (int c = 0; c < 8; c++) acc[c] = p.bias[c];
@@ -481,6 +486,8 @@
             value = requantize(acc[c], p.scale[c], p.shift[c]);
             if (value[7]) below_zero++;
             if (longint'(acc[c]) * longint'(p.scale[c]) < 0 && value == 8'h00) rounded_to_zero++;
+            if (value == 8'h80) at_minimum++;
+            if (symsat && value == 8'h80) value = 8'h81;
             if (relu && value[7]) value = 8'h00;
             result[8*c +: 8] = value;
           end
