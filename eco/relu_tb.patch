--- a/tb/dds_bench.sv
+++ b/tb/dds_bench.sv
@@ -249,7 +249,7 @@
         expect_register(ADDR_JOB_CYCLES, 32'h0, '1, {"JOB_CYCLES ", when});
         expect_register(ADDR_JOB_PIXELS, 32'h0, '1, {"JOB_PIXELS ", when});
       end
-      expect_register(ADDR_ID, {16'h0DD5, 8'h01, 8'(LANES)}, '1, {"ID ", when});
+      expect_register(ADDR_ID, ID_EXPECTED, '1, {"ID ", when});
     endtask
 
     // Poll STATUS until the bits of 'high' are set and those of 'low' clear, or a bit of 'stop' is set
@@ -264,9 +264,10 @@
     // Job flow
     function dds_job make_job(int width, int height, int stride, int group,
                                         offset_mode_t offsets = OFFSETS_MIXED, pixel_mode_t pixels = PIXELS_RANDOM,
-                                        param_mode_t params = PARAMS_TYPICAL);
+                                        param_mode_t params = PARAMS_TYPICAL, bit relu = 0);
       dds_job job;
       job = new(bus.next_job_id, width, height, stride, group);
+      job.relu = relu;
       bus.next_job_id++;
       job.generate_contents(test_rng, offsets, pixels, params);
       job.build_beats(test_rng);
@@ -771,7 +772,7 @@
       write_register(ADDR_ID, 32'hFFFF_FFFF);
       write_register(ADDR_JOB_CYCLES, 32'hFFFF_FFFF);
       write_register(ADDR_JOB_PIXELS, 32'hFFFF_FFFF);
-      expect_register(ADDR_ID, {16'h0DD5, 8'h01, 8'(LANES)}, '1, "ID after a write");
+      expect_register(ADDR_ID, ID_EXPECTED, '1, "ID after a write");
       expect_register(ADDR_JOB_CYCLES, 32'h0, '1, "JOB_CYCLES after a write");
       expect_register(ADDR_JOB_PIXELS, 32'h0, '1, "JOB_PIXELS after a write");
       write_register(ADDR_CTRL, 32'hFFFF_FFFE);
@@ -1192,7 +1193,7 @@
         end
         begin
           axi_read(ADDR_ID, data, resp);
-          if (resp !== RESP_OKAY || data !== {16'h0DD5, 8'h01, 8'(LANES)})
+          if (resp !== RESP_OKAY || data !== ID_EXPECTED)
             fail($sformatf("first read after the configuration reset gave %h, response %b", data, resp));
         end
       join
@@ -1315,7 +1316,7 @@
       both_resets();
       fork
         write_register(ADDR_CONFIG, job.config_word());
-        expect_register(ADDR_ID, {16'h0DD5, 8'h01, 8'(LANES)}, '1, "ID read in the first cycle after both resets");
+        expect_register(ADDR_ID, ID_EXPECTED, '1, "ID read in the first cycle after both resets");
       join
       expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after both resets");
       push_group(job.id, job.group, job.params);
@@ -1698,6 +1699,148 @@
       if (bus.spacing_pairs == pairs_before) fail("no result pair of the slots jobs was checked for spacing");
     endtask
 
+    // ReLU
+    // A job checks the ReLU only if some result of it is negative before the ReLU
+    function void check_relu_job(dds_job job);
+      if (job.below_zero == 0)
+        fail($sformatf("testbench: job %0d has no negative result, so RELU %0d cannot show", job.id, job.relu));
+    endfunction
+
+    task test_relu();
+      dds_job list[$];
+      dds_job job;
+      dds_job next;
+      bit pattern[10] = '{1, 1, 0, 1, 0, 0, 1, 1, 0, 1};
+      param_mode_t modes[3] = '{PARAMS_ROUNDING, PARAMS_EXTREME, PARAMS_TYPICAL};
+      int cleared = 0;
+      int rounded = 0;
+      int passed = 0;
+
+      note("CONFIG bit 9 written through byte 1 alone and kept by the other bytes");
+      write_register(ADDR_CONFIG, 32'h0000_0200, 4'h2);
+      expect_register(ADDR_CONFIG, config_value, '1, "CONFIG after setting RELU alone");
+      write_register(ADDR_CONFIG, 32'hFFFF_FDFF, 4'hD);
+      expect_register(ADDR_CONFIG, config_value, '1, "CONFIG after writing the bytes around RELU");
+      if (!config_value[CONFIG_RELU]) fail("testbench: RELU not kept by a write without byte 1");
+      write_register(ADDR_CONFIG, 32'hFFFF_FDFF, 4'h2);
+      expect_register(ADDR_CONFIG, config_value, '1, "CONFIG after clearing RELU alone");
+
+      note("RELU set, kept, cleared and changed between jobs");
+      for (int i = 0; i < 10; i++)
+        list.push_back(make_job(test_rng.range(3, 20), test_rng.range(2, 5), test_rng.range(1, 2), i, OFFSETS_MIXED,
+                                (i % 3 == 0) ? PIXELS_SMALL : PIXELS_RANDOM, modes[i % 3], pattern[i]));
+
+      // The last two jobs share their configuration, so the last one starts without a CONFIG write. It rewrites
+      // the same parameter words to its group.
+      list.push_back(make_job(list[9].width, list[9].height, list[9].stride, list[9].group, OFFSETS_MIXED,
+                              PIXELS_SMALL, PARAMS_ROUNDING, 1));
+      list[10].params = list[9].params;
+      bus.sink_mode = SINK_RANDOM;
+      bus.sink_percent = 70;
+      run_sequence(list);
+      bus.sink_mode = SINK_READY;
+      foreach (list[i]) begin
+        if (list[i].relu) begin
+          cleared += list[i].below_zero;
+          rounded += list[i].rounded_to_zero;
+        end else begin
+          passed += list[i].below_zero;
+        end
+      end
+      note($sformatf("%0d negative results cleared and %0d zeros from negative products with RELU set", cleared, rounded));
+      note($sformatf("%0d negative results kept with RELU clear", passed));
+      if (cleared == 0) fail("no negative result met RELU set");
+      if (rounded == 0) fail("no negative product rounded to zero with RELU set");
+      if (passed == 0) fail("no negative result met RELU clear");
+
+      // The running job keeps the copy that it took at its start
+      for (int set = 0; set < 2; set++) begin
+        note($sformatf("RELU written while BUSY, from %0d to %0d", set, 1 - set));
+        job = make_job(16, 6, 1, 2, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, set);
+        next = make_job(11, 5, 2, 3, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1 - set);
+        submit(job);
+        submit(next);
+        start_job(job);
+        while (job.received < 5) clk_step();
+        write_register(ADDR_CONFIG, next.config_word());
+        expect_register(ADDR_CONFIG, next.config_word(), '1, "CONFIG with RELU written while BUSY");
+        finish_job(job);
+        start_job(next, 0);
+        finish_job(next);
+        check_relu_job(job);
+        check_relu_job(next);
+      end
+    endtask
+
+    task test_relu_reset();
+      dds_job job;
+      dds_job next;
+      logic [31:0] status;
+
+      note("configuration reset with RELU set while idle");
+      job = make_job(12, 4, 1, 4, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
+      run_job(job);
+      check_relu_job(job);
+      expect_register(ADDR_CONFIG, job.config_word(), '1, "CONFIG with RELU set");
+      axi_step(1);
+      config_reset(8);
+      settle(40);
+      check_reset_values("after a configuration reset with RELU set", 0);
+
+      // The reset value of CONFIG is this job's configuration, so the job starts without a CONFIG write
+      note("job after the configuration reset runs without the ReLU");
+      job = make_job(64, 1, 1, 0);
+      if (job.config_word() != config_value) fail("testbench: job configuration is not the reset value");
+      run_job(job);
+      check_relu_job(job);
+
+      note("configuration reset during a job with RELU set");
+      job = make_job(32, 8, 1, 5, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
+      submit(job);
+      start_job(job);
+      while (job.received < 60) clk_step();
+      axi_step(1);
+      config_reset(8);
+      expect_register(ADDR_CONFIG, CONFIG_RESET, '1, "CONFIG after a configuration reset during a RELU job");
+      finish_job(job);
+      check_relu_job(job);
+
+      note("idle core reset with RELU set");
+      job = make_job(10, 4, 2, 6, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
+      next = make_job(10, 4, 2, 6, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
+      run_job(job);
+      submit(next);
+      wait_parameters(next);
+      core_reset(16, 0);
+      settle(60);
+      expect_register(ADDR_CONFIG, job.config_word(), '1, "CONFIG after an idle core reset");
+      start_job(next);
+      finish_job(next);
+      check_relu_job(job);
+      check_relu_job(next);
+
+      note("core reset during a job with RELU set");
+      job = make_job(20, 8, 1, 7, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
+      next = make_job(20, 8, 1, 7, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
+      submit(job);
+      start_job(job);
+      while (job.received < 10) clk_step();
+      core_reset(16);
+      settle(20);
+      poll_status(32'h4, 32'h1, 32'h0, 20, status);
+      if (status !== 32'h4) fail($sformatf("STATUS %h after a core reset during a RELU job", status));
+      write_register(ADDR_STATUS, 32'h4);
+      expect_register(ADDR_CONFIG, job.config_word(), '1, "CONFIG after a core reset during a job");
+      run_job(next);
+      check_relu_job(next);
+
+      note("both resets together with RELU set");
+      axi_step(1);
+      both_resets();
+      settle(40);
+      check_reset_values("after both resets with RELU set");
+    endtask
+
     // Run control
     task finish_run();
       settle(20);
@@ -1762,6 +1905,8 @@
           "workload": test_workload();
           "random": test_random();
           "slots": test_slots();
+          "relu": test_relu();
+          "relu_reset": test_relu_reset();
           default: fail($sformatf("unknown test %s", parts[i]));
         endcase
       end
--- a/tb/dds_tb_pkg.sv
+++ b/tb/dds_tb_pkg.sv
@@ -15,8 +15,10 @@
   localparam logic [11:0] ADDR_JOB_PIXELS = 12'h010;
   localparam logic [11:0] ADDR_ID = 12'h014;
 
-  localparam logic [31:0] CONFIG_MASK = 32'h03FF_F13F;
+  localparam logic [31:0] CONFIG_MASK = 32'h03FF_F33F;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_003F;
+  localparam int CONFIG_RELU = 9;
+  localparam logic [31:0] ID_EXPECTED = {16'h0DD5, 8'h02, 8'(LANES)};
 
   // STATUS bits
   localparam int BUSY = 0;
@@ -224,6 +226,7 @@
     int height;
     int stride;
     int group;
+    bit relu;
     int out_width;
     int out_height;
     byte pixels[];
@@ -233,6 +236,8 @@
     bit [127:0] act_beats[$];
     bit [127:0] offset_words[$];
     logic [63:0] expected[$];
+    int below_zero;
+    int rounded_to_zero;
 
     // Bookkeeping of the run
     longint params_end;
@@ -249,6 +254,7 @@
       this.height = height;
       this.stride = stride;
       this.group = group;
+      relu = 0;
       out_width = (width - 1) / stride + 1;
       out_height = (height - 1) / stride + 1;
       pixels = new[width * height * 8];
@@ -275,7 +281,7 @@
     endfunction
 
     function logic [31:0] config_word();
-      return {6'd0, 10'(height - 1), 4'(group), 3'd0, stride == 2, 2'd0, 6'(width - 1)};
+      return {6'd0, 10'(height - 1), 4'(group), 2'd0, relu, stride == 2, 2'd0, 6'(width - 1)};
     endfunction
 
     function int extreme_offset(random_source rng);
@@ -446,7 +452,10 @@
       int cy;
       int weight;
       logic [63:0] result;
+      logic [7:0] value;
       expected.delete();
+      below_zero = 0;
+      rounded_to_zero = 0;
       for (int yo = 0; yo < out_height; yo++) begin
         for (int xo = 0; xo < out_width; xo++) begin
           for (int c = 0; c < 8; c++) acc[c] = p.bias[c];
@@ -468,7 +477,13 @@
             end
             for (int c = 0; c < 8; c++) acc[c] += sample[c] * p.kernel[t][c];
           end
-          for (int c = 0; c < 8; c++) result[8*c +: 8] = requantize(acc[c], p.scale[c], p.shift[c]);
+          for (int c = 0; c < 8; c++) begin
+            value = requantize(acc[c], p.scale[c], p.shift[c]);
+            if (value[7]) below_zero++;
+            if (longint'(acc[c]) * longint'(p.scale[c]) < 0 && value == 8'h00) rounded_to_zero++;
+            if (relu && value[7]) value = 8'h00;
+            result[8*c +: 8] = value;
+          end
           expected.push_back(result);
         end
       end
