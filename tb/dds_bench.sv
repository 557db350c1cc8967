`timescale 1ns/1ps
// Daydream-DDS testbench sequences

package dds_bench_pkg;

  import dds_tb_pkg::*;

  class dds_bench;

    virtual dds_tb_if bus;
    int seed = 1;
    random_source test_rng;
    string outcomes;

    function new(virtual dds_tb_if bus);
      this.bus = bus;
      test_rng = new(1);
    endfunction

    function void fail(string message);
      bus.errors++;
      if (bus.errors <= 40) $display("BENCH FAIL [%0.3f ns, clk edge %0d] %s", $realtime, bus.clk_edge, message);
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s: %s", $realtime, bus.test_name, message);
    endfunction

    task clk_step(int count = 1);
      repeat (count) begin
        @(posedge bus.clk);
        #(bus.step_ns);
      end
    endtask

    task axi_step(int count = 1);
      repeat (count) begin
        @(posedge bus.axi_clk);
        #(bus.step_ns);
      end
    endtask

    // Return just after a given edge
    task clk_after(longint target);
      if (bus.clk_edge > target + 1) fail($sformatf("testbench: clk edge %0d has already passed", target));
      while (bus.clk_edge <= target) clk_step();
    endtask

    task axi_after(longint target);
      if (bus.axi_edge > target + 1) fail($sformatf("testbench: axi_clk edge %0d has already passed", target));
      while (bus.axi_edge <= target) axi_step();
    endtask

    function void push_activation(int job_id, logic [127:0] data);
      beat_t beat;
      beat.job = 32'(job_id);
      beat.tag = TAG_OFFSET;
      beat.data = data;
      bus.act_queue.push_back(beat);
      bus.act_pushed++;
    endfunction

    function void push_parameter(int job_id, logic [1:0] tag, logic [127:0] data);
      beat_t beat;
      beat.job = 32'(job_id);
      beat.tag = tag;
      beat.data = data;
      bus.prm_queue.push_back(beat);
      bus.prm_pushed++;
    endfunction

    // AXI4-Lite master, one task per channel
    int axi_ready_delay = 0;
    longint last_write_effect = -1;
    longint last_read_edge = -1;

    task send_write_address(logic [11:0] address, output bit accepted);
      int waited = 0;
      accepted = 0;
      bus.axil_awaddr = address;
      bus.axil_awvalid = 1'b1;
      while (!bus.axi_abort && waited < 4000) begin
        axi_step();
        waited++;
        if (bus.aw_fire) begin
          accepted = 1;
          break;
        end
      end
      bus.axil_awvalid = 1'b0;
      bus.axil_awaddr = 12'(test_rng.word());
      if (!accepted && !bus.axi_abort) fail($sformatf("write address 0x%03h never accepted", address));
    endtask

    task send_write_data(logic [31:0] data, logic [3:0] strobe, output bit accepted);
      int waited = 0;
      accepted = 0;
      bus.axil_wdata = data;
      bus.axil_wstrb = strobe;
      bus.axil_wvalid = 1'b1;
      while (!bus.axi_abort && waited < 4000) begin
        axi_step();
        waited++;
        if (bus.w_fire) begin
          accepted = 1;
          break;
        end
      end
      bus.axil_wvalid = 1'b0;
      bus.axil_wdata = test_rng.word();
      bus.axil_wstrb = 4'(test_rng.word());
      if (!accepted && !bus.axi_abort) fail("write data never accepted");
    endtask

    task receive_write_response(output logic [1:0] resp, output longint effect);
      int waited = 0;
      resp = 2'bxx;
      effect = -1;
      if (axi_ready_delay > 0) axi_step(test_rng.range(0, axi_ready_delay));
      bus.axil_bready = 1'b1;
      while (!bus.axi_abort && waited < 4000) begin
        axi_step();
        waited++;
        if (bus.b_fire) begin
          resp = bus.b_resp_seen;
          effect = bus.b_rise_edge;
          break;
        end
      end
      bus.axil_bready = 1'b0;
      if (effect < 0 && !bus.axi_abort) fail("write response never arrived");
    endtask

    task send_read_address(logic [11:0] address, output bit accepted);
      int waited = 0;
      accepted = 0;
      bus.axil_araddr = address;
      bus.axil_arvalid = 1'b1;
      while (!bus.axi_abort && waited < 4000) begin
        axi_step();
        waited++;
        if (bus.ar_fire) begin
          accepted = 1;
          break;
        end
      end
      bus.axil_arvalid = 1'b0;
      bus.axil_araddr = 12'(test_rng.word());
      if (!accepted && !bus.axi_abort) fail($sformatf("read address 0x%03h never accepted", address));
    endtask

    task receive_read_data(output logic [31:0] data, output logic [1:0] resp);
      int waited = 0;
      bit received = 0;
      data = 'x;
      resp = 2'bxx;
      if (axi_ready_delay > 0) axi_step(test_rng.range(0, axi_ready_delay));
      bus.axil_rready = 1'b1;
      while (!bus.axi_abort && waited < 4000) begin
        axi_step();
        waited++;
        if (bus.r_fire) begin
          data = bus.r_data_seen;
          resp = bus.r_resp_seen;
          received = 1;
          break;
        end
      end
      bus.axil_rready = 1'b0;
      if (!received && !bus.axi_abort) fail("read data never arrived");
    endtask

    task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                   output logic [1:0] resp, input write_order_t order = ORDER_TOGETHER,
                   input int gap = 0);
      bit address_accepted;
      bit data_accepted;
      longint effect;
      bus.write_address_done = 0;
      bus.write_data_done = 0;
      last_write_effect = -1;
      fork
        begin
          if (order == ORDER_DATA_FIRST) begin
            wait (bus.write_data_done || bus.axi_abort);
            if (gap > 0) axi_step(gap);
          end
          send_write_address(address, address_accepted);
          bus.write_address_done = 1;
        end
        begin
          if (order == ORDER_ADDRESS_FIRST) begin
            wait (bus.write_address_done || bus.axi_abort);
            if (gap > 0) axi_step(gap);
          end
          send_write_data(data, strobe, data_accepted);
          bus.write_data_done = 1;
        end
      join
      resp = 2'bxx;
      if (!(address_accepted && data_accepted)) return;
      receive_write_response(resp, effect);
      last_write_effect = effect;
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
      bit accepted;
      data = 'x;
      resp = 2'bxx;
      send_read_address(address, accepted);
      last_read_edge = bus.ar_accept_edge;
      if (!accepted) return;
      receive_read_data(data, resp);
    endtask

    // Register access
    logic [31:0] config_value = CONFIG_RESET;

    task write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      logic [1:0] resp;
      axi_write(address, data, strobe, resp);
      if (resp !== RESP_OKAY) fail($sformatf("write to 0x%03h answered %b, expected OKAY", address, resp));
      if (address[11:2] == ADDR_CONFIG[11:2])
        for (int b = 0; b < 4; b++) if (strobe[b]) config_value[8*b +: 8] = data[8*b +: 8] & CONFIG_MASK[8*b +: 8];
    endtask

    task read_register(logic [11:0] address, output logic [31:0] data);
      logic [1:0] resp;
      axi_read(address, data, resp);
      if (resp !== RESP_OKAY) fail($sformatf("read of 0x%03h answered %b, expected OKAY", address, resp));
    endtask

    task expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
      logic [31:0] data;
      read_register(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, data, value, mask));
    endtask

    task read_status(output logic [31:0] status);
      read_register(ADDR_STATUS, status);
    endtask

    task check_reset_values(string when, bit counters = 1);
      expect_register(ADDR_CTRL, 32'h0, '1, {"CTRL ", when});
      expect_register(ADDR_STATUS, 32'h0, '1, {"STATUS ", when});
      expect_register(ADDR_CONFIG, CONFIG_RESET, '1, {"CONFIG ", when});
      if (counters) begin
        expect_register(ADDR_JOB_CYCLES, 32'h0, '1, {"JOB_CYCLES ", when});
        expect_register(ADDR_JOB_PIXELS, 32'h0, '1, {"JOB_PIXELS ", when});
      end
      expect_register(ADDR_ID, ID_EXPECTED, '1, {"ID ", when});
    endtask

    // Poll STATUS until the bits of 'high' are set and those of 'low' clear, or a bit of 'stop' is set
    task poll_status(logic [31:0] high, logic [31:0] low, logic [31:0] stop, int polls, output logic [31:0] status);
      int count = 0;
      do begin
        read_status(status);
        count++;
      end while (!((status & high) == high && (status & low) == 0) && (status & stop) == 0 && count < polls);
    endtask

    // Job flow
    function dds_job make_job(int width, int height, int stride, int group,
                                        offset_mode_t offsets = OFFSETS_MIXED, pixel_mode_t pixels = PIXELS_RANDOM,
                                        param_mode_t params = PARAMS_TYPICAL, bit relu = 0);
      dds_job job;
      job = new(bus.next_job_id, width, height, stride, group);
      job.relu = relu;
      bus.next_job_id++;
      job.generate_contents(test_rng, offsets, pixels, params);
      job.build_beats(test_rng);
      bus.jobs[job.id] = job;
      return job;
    endfunction

    function void push_group(int job_id, int group, param_group params);
      logic [127:0] address;
      address = test_rng.wide();
      address[5:0] = 6'(4 * group);
      push_parameter(job_id, TAG_PARAM_ADDRESS, address);
      for (int w = 0; w < 4; w++) begin
        push_parameter(job_id, TAG_PARAM_LOW, params.words[w][127:0]);
        push_parameter(job_id, TAG_PARAM_HIGH, params.words[w][255:128]);
      end
    endfunction

    function void submit(dds_job job, bit with_params = 1);
      if (with_params) push_group(job.id, job.group, job.params);
      job.params_end = bus.prm_pushed;
      foreach (job.offset_words[i]) push_parameter(job.id, TAG_OFFSET, job.offset_words[i]);
      foreach (job.act_beats[i]) push_activation(job.id, job.act_beats[i]);
    endfunction

    function void expect_results(dds_job job, bit from_snapshot = 0);
      param_group params;
      expected_t item;
      int base;
      params = new();
      job.alone = bus.expected.size() == 0;
      base = 4 * job.group;
      for (int w = 0; w < 4; w++)
        if (!bus.param_written[base + w]) fail($sformatf("testbench: group %0d used before it was written", job.group));
      if (from_snapshot)
        params.unpack(bus.snapshot_memory[base], bus.snapshot_memory[base + 1], bus.snapshot_memory[base + 2],
                      bus.snapshot_memory[base + 3]);
      else
        params.unpack(bus.param_memory[base], bus.param_memory[base + 1], bus.param_memory[base + 2],
                      bus.param_memory[base + 3]);
      job.compute(params);
      job.received = 0;
      job.row0_last_edge = -1;
      job.last_edge = -1;
      job.transfer_edge.delete();
      foreach (job.expected[i]) begin
        item.job = 32'(job.id);
        item.index = 32'(i);
        item.data = job.expected[i];
        bus.expected.push_back(item);
      end
    endfunction

    function void drop_expected(int job_id);
      expected_t kept[$];
      foreach (bus.expected[i]) if (int'(bus.expected[i].job) != job_id) kept.push_back(bus.expected[i]);
      bus.expected = kept;
    endfunction

    task wait_parameters(dds_job job);
      int waited = 0;
      while (bus.prm_sent < job.params_end && waited < 40000) begin
        clk_step();
        waited++;
      end
      if (bus.prm_sent < job.params_end) fail($sformatf("parameter beats of job %0d never accepted", job.id));
    endtask

    task write_start();
      write_register(ADDR_CTRL, 32'h1);
    endtask

    task start_job(dds_job job, bit configure = 1);
      wait_parameters(job);
      expect_results(job);
      if (configure && config_value != job.config_word()) write_register(ADDR_CONFIG, job.config_word());
      bus.highest_started = job.id;
      write_start();
      job.start_edge = 2 * last_write_effect;
    endtask

    task wait_results(dds_job job);
      int waited = 0;
      int limit;
      limit = 20000 + 400 * job.pixel_count();
      while (job.received < job.pixel_count() && waited < limit) begin
        clk_step();
        waited++;
      end
      if (job.received < job.pixel_count())
        fail($sformatf("job %0d: %0d of %0d result pixels after %0d cycles", job.id, job.received,
                       job.pixel_count(), waited));
    endtask

    task check_job_cycles(dds_job job);
      logic [31:0] cycles;
      longint span;
      read_register(ADDR_JOB_CYCLES, cycles);
      span = job.last_edge - job.start_edge;
      if (longint'(cycles) < span - 4 || longint'(cycles) > span + 2)
        fail($sformatf("job %0d: JOB_CYCLES %0d, expected about %0d (START at clk edge %0d, last pixel at %0d)",
                       job.id, cycles, span, job.start_edge, job.last_edge));
    endtask

    // Wait for DONE, check the counters and clear DONE
    task complete_job(dds_job job, bit clear = 1);
      logic [31:0] status;
      poll_status(32'h2, 32'h1, 32'h0, 200, status);
      if (!status[DONE]) fail($sformatf("job %0d: DONE never set (STATUS %h)", job.id, status));
      else if (status[BUSY]) fail($sformatf("job %0d: BUSY still high after DONE (STATUS %h)", job.id, status));
      if (status[ABORTED]) fail($sformatf("job %0d: ABORTED set by a job that completed", job.id));
      expect_register(ADDR_JOB_PIXELS, 32'(job.pixel_count()), '1, $sformatf("JOB_PIXELS after job %0d", job.id));
      check_job_cycles(job);
      if (clear) begin
        write_register(ADDR_STATUS, 32'h2);
        expect_register(ADDR_STATUS, 32'h0, 32'h3, "DONE and BUSY after clearing DONE");
      end
    endtask

    task finish_job(dds_job job, bit clear = 1);
      wait_results(job);
      complete_job(job, clear);
    endtask

    task run_job(dds_job job);
      submit(job);
      start_job(job);
      finish_job(job);
    endtask

    // Each job's beats are offered while the job before it runs
    task run_sequence(dds_job list[$]);
      if (list.size() == 0) return;
      submit(list[0]);
      for (int i = 0; i < list.size(); i++) begin
        if (i + 1 < list.size()) submit(list[i + 1]);
        start_job(list[i]);
        finish_job(list[i]);
      end
    endtask

    // Resets
    beat_t post_reset_act[$];
    beat_t post_reset_prm[$];

    // Called just after a clk edge, so that the next edge samples rst_n low
    task core_reset(int cycles = 16, bit drop_traffic = 1);
      longint first;
      longint seen;
      first = bus.clk_edge;
      bus.rst_n = 1'b0;
      bus.core_reset_first = first;
      bus.core_reset_release = NEVER;
      seen = ((first + 2) % 2 == 0 ? first + 2 : first + 3) + 2;
      bus.write_block_first = (seen + 4) / 2;
      bus.write_block_last = NEVER;
      bus.param_pointer = '0;
      bus.param_low = '0;
      clk_step(2);
      if (drop_traffic) begin
        bus.act_flush = 1;
        bus.prm_flush = 1;
        bus.expected.delete();
      end
      clk_step(cycles - 3);
      foreach (post_reset_act[i]) begin
        bus.act_queue.push_back(post_reset_act[i]);
        bus.act_pushed++;
      end
      foreach (post_reset_prm[i]) begin
        bus.prm_queue.push_back(post_reset_prm[i]);
        bus.prm_pushed++;
      end
      post_reset_act.delete();
      post_reset_prm.delete();
      clk_step(1);
      bus.rst_n = 1'b1;
      bus.core_reset_release = bus.clk_edge;
      bus.write_block_last = (bus.core_reset_release + 2) / 2;
    endtask

    // Called just after an axi_clk edge
    task config_reset(int cycles = 8);
      bus.axi_rst_n = 1'b0;
      bus.axi_reset_first = bus.axi_edge;
      bus.axi_reset_release = NEVER;
      bus.axi_abort = 1;
      axi_step(cycles);
      bus.axi_rst_n = 1'b1;
      bus.axi_reset_release = bus.axi_edge;
      config_value = CONFIG_RESET;
      bus.axi_abort = 0;
      bus.axil_awvalid = 1'b0;
      bus.axil_wvalid = 1'b0;
      bus.axil_arvalid = 1'b0;
      bus.axil_bready = 1'b0;
      bus.axil_rready = 1'b0;
    endtask

    task both_resets();
      fork
        core_reset(16);
        config_reset(8);
      join
    endtask

    // Align to the next clk edge of a given parity at least 'ahead' edges away
    function longint edge_with_parity(int parity, int ahead);
      longint target;
      target = bus.clk_edge + ahead;
      if (target % 2 != parity) target++;
      return target;
    endfunction

    task settle(int cycles = 20);
      clk_step(cycles);
    endtask

    // Hold a job's last result at out_data until released
    task hold_last_result(dds_job job);
      int waited = 0;
      bus.sink_mode = SINK_MANUAL;
      bus.out_ready = 1'b1;
      while (job.received < job.pixel_count() - 1 && waited < 40000) begin
        clk_step();
        waited++;
      end
      bus.out_ready = 1'b0;
      waited = 0;
      while (!bus.out_valid && waited < 4000) begin
        clk_step();
        waited++;
      end
      if (!bus.out_valid) fail($sformatf("job %0d: last result never reached out_data", job.id));
      clk_step(4);
    endtask

    task release_last_result(dds_job job, longint transfer);
      clk_after(transfer - 1);
      bus.out_ready = 1'b1;
      clk_step(1);
      if (job.last_edge != transfer)
        fail($sformatf("job %0d: last result transferred at edge %0d, not %0d", job.id, job.last_edge, transfer));
    endtask

    // Tests

    task test_smoke();
      note("register reset values");
      check_reset_values("after reset");
      note("stride 1, W 8, H 6");
      run_job(make_job(8, 6, 1, 0));
      note("stride 2, W 9, H 7");
      run_job(make_job(9, 7, 2, 3));
      note("single pixel, W 1, H 1");
      run_job(make_job(1, 1, 1, 5));
    endtask

    task test_shapes();
      dds_job list[$];
      note("output widths off a multiple of four, stride 1 (Wo 30, 7, 6, 13)");
      list.push_back(make_job(30, 5, 1, 1));
      list.push_back(make_job(7, 4, 1, 2));
      list.push_back(make_job(6, 5, 1, 3, OFFSETS_RANDOM));
      list.push_back(make_job(13, 3, 1, 1, OFFSETS_INTEGER));
      run_sequence(list);
      list.delete();
      note("output widths off a multiple of four, stride 2 (Wo 31, 30, 6, 7)");
      list.push_back(make_job(62, 5, 2, 4));
      list.push_back(make_job(59, 6, 2, 5, OFFSETS_RANDOM));
      list.push_back(make_job(11, 7, 2, 4, OFFSETS_EXTREME));
      list.push_back(make_job(14, 4, 2, 6));
      run_sequence(list);
      list.delete();
      note("widths 1 and 64, heights 1 and 2");
      list.push_back(make_job(1, 5, 1, 7, OFFSETS_RANDOM));
      list.push_back(make_job(1, 6, 2, 7));
      list.push_back(make_job(64, 3, 1, 8));
      list.push_back(make_job(64, 4, 2, 8, OFFSETS_RANDOM));
      list.push_back(make_job(2, 2, 2, 9));
      list.push_back(make_job(5, 1, 1, 9));
      run_sequence(list);
      list.delete();
      note("borders and corners outside the image, offset clamp, zero weights");
      list.push_back(make_job(12, 9, 1, 10, OFFSETS_OUTWARD));
      list.push_back(make_job(17, 8, 2, 10, OFFSETS_OUTWARD));
      list.push_back(make_job(10, 6, 1, 11, OFFSETS_EXTREME));
      list.push_back(make_job(9, 5, 1, 11, OFFSETS_INTEGER));
      list.push_back(make_job(8, 4, 2, 12, OFFSETS_ZERO));
      run_sequence(list);
      list.delete();
      note("rolling buffer past 32 rows, random source valid");
      bus.act_valid_percent = 70;
      bus.prm_valid_percent = 80;
      list.push_back(make_job(5, 40, 1, 13, OFFSETS_RANDOM));
      list.push_back(make_job(3, 70, 2, 14, OFFSETS_MIXED));
      run_sequence(list);
      list.delete();

      bus.act_valid_percent = 100;
      bus.prm_valid_percent = 100;
      check_row_wait();
      check_first_latency();
    endtask

    // Output row r waits for input rows 0 to r + 10, so with input rows 0 to 127 alone output row 118 must wait
    task check_row_wait();
      dds_job job;
      int beats;
      int waited = 0;
      note("input rows past 128, with the source paused after row 127");
      job = make_job(2, 136, 1, 15, OFFSETS_RANDOM);
      beats = 128 * ((job.width + 1) / 2);
      push_group(job.id, job.group, job.params);
      job.params_end = bus.prm_pushed;
      foreach (job.offset_words[i]) push_parameter(job.id, TAG_OFFSET, job.offset_words[i]);
      for (int i = 0; i < beats; i++) push_activation(job.id, job.act_beats[i]);
      start_job(job);
      while (job.received < 118 * job.out_width && waited < 20000) begin
        clk_step();
        waited++;
      end
      clk_step(200);
      if (job.received != 118 * job.out_width)
        fail($sformatf("%0d result pixels with input rows 0 to 127 alone, expected the %0d of output rows 0 to 117",
                       job.received, 118 * job.out_width));
      for (int i = beats; i < job.act_beats.size(); i++) push_activation(job.id, job.act_beats[i]);
      finish_job(job);
    endtask

    // The first group reads its offsets once row 0 is buffered, and the offset stream brings one word a cycle, so
    // each extra word of row 0 delays the first result by exactly one cycle.
    task check_first_latency();
      dds_job job;
      dds_job zero;
      longint lag;
      longint first_lag;
      note("first-result latency against the words of offset row 0 (Wo 3, 4 and 5)");
      for (int width = 3; width <= 5; width++) begin
        job = make_job(width, 1, 1, 2, OFFSETS_ZERO);
        run_job(job);
        lag = job.transfer_edge[0] - job.start_edge - (9 * job.out_width + 3) / 4;
        if (width == 3) first_lag = lag;
        else if (lag != first_lag)
          fail($sformatf("Wo %0d: first result %0d cycles after START, %0d off the Wo 3 latency plus a cycle a word",
                         job.out_width, job.transfer_edge[0] - job.start_edge, lag - first_lag));
      end

      // Samples issued together share one bank word, so the first group is granted as in the zero field
      note("paired field: the first group completes at the edges of the zero field");
      zero = make_job(GROUP, 6, 1, 2, OFFSETS_ZERO);
      run_job(zero);
      job = make_job(GROUP, 6, 1, 2, OFFSETS_PAIRED);
      run_job(job);
      for (int p = 0; p < GROUP; p++)
        if (job.transfer_edge[p] - job.start_edge != zero.transfer_edge[p] - zero.start_edge)
          fail($sformatf("paired field: pixel %0d transferred %0d cycles after START, the zero field %0d", p,
                         job.transfer_edge[p] - job.start_edge, zero.transfer_edge[p] - zero.start_edge));
    endtask

    task test_arith();
      dds_job list[$];
      int high = 0;
      int low = 0;
      note("extreme biases, scales and shifts");
      for (int i = 0; i < 6; i++)
        list.push_back(make_job(test_rng.range(3, 24), test_rng.range(2, 6), test_rng.range(1, 2), i,
                                OFFSETS_MIXED, (i % 2) ? PIXELS_EXTREME : PIXELS_RANDOM, PARAMS_EXTREME));
      note("rounding half up with small scales");
      for (int i = 0; i < 3; i++)
        list.push_back(make_job(test_rng.range(4, 16), test_rng.range(2, 5), 1, 6 + i, OFFSETS_MIXED, PIXELS_SMALL,
                                PARAMS_ROUNDING));
      note("typical parameters with random valid patterns");
      for (int i = 0; i < 3; i++)
        list.push_back(make_job(test_rng.range(8, 40), test_rng.range(2, 6), test_rng.range(1, 2), 9 + i));
      bus.act_valid_percent = 60;
      bus.prm_valid_percent = 60;
      bus.sink_mode = SINK_RANDOM;
      bus.sink_percent = 70;
      run_sequence(list);
      foreach (list[i]) begin
        foreach (list[i].expected[p]) begin
          for (int c = 0; c < 8; c++) begin
            if (list[i].expected[p][8*c +: 8] == 8'h7F) high++;
            if (list[i].expected[p][8*c +: 8] == 8'h80) low++;
          end
        end
      end
      note($sformatf("results saturated high %0d, low %0d", high, low));
      if (high == 0 || low == 0) fail("the jobs did not saturate both ways");
      bus.act_valid_percent = 100;
      bus.prm_valid_percent = 100;
      bus.sink_mode = SINK_READY;
    endtask

    task test_backpressure();
      dds_job job;
      dds_job list[$];
      logic [31:0] pixels;
      logic [31:0] cycles_before;
      logic [31:0] cycles_after;
      int count;
      note("long stall of the east port with the FIFO full");
      job = make_job(64, 6, 1, 2);
      submit(job);
      start_job(job);
      bus.sink_mode = SINK_MANUAL;
      bus.out_ready = 1'b1;
      while (job.received < 100) clk_step();
      bus.out_ready = 1'b0;
      clk_step(300);
      count = job.received;
      if (!bus.out_valid) fail("no result waiting at out_data after a long stall");
      read_register(ADDR_JOB_PIXELS, pixels);
      if (pixels != 32'(count)) fail($sformatf("JOB_PIXELS %0d while stalled, expected %0d", pixels, count));
      read_register(ADDR_JOB_CYCLES, cycles_before);
      clk_step(10);
      read_register(ADDR_JOB_CYCLES, cycles_after);
      if (cycles_after <= cycles_before) fail("JOB_CYCLES did not advance during a running job");
      if (job.received != count) fail("a result transferred with out_ready low");
      note("release into random stalls");
      bus.sink_mode = SINK_BURSTS;
      bus.sink_stall_max = 120;
      finish_job(job);
      note("random east and west valid patterns");
      bus.act_valid_percent = 50;
      bus.prm_valid_percent = 70;
      bus.sink_mode = SINK_RANDOM;
      bus.sink_percent = 30;
      list.push_back(make_job(40, 8, 2, 3));
      list.push_back(make_job(64, 4, 1, 4, OFFSETS_SMOOTH));
      run_sequence(list);
      list.delete();
      note("east port toggling every cycle");
      bus.act_valid_percent = 100;
      bus.prm_valid_percent = 100;
      bus.sink_mode = SINK_MANUAL;
      job = make_job(33, 5, 1, 5, OFFSETS_DILATED);
      submit(job);
      start_job(job);
      fork
        wait_results(job);
        while (job.received < job.pixel_count()) begin
          bus.out_ready = ~bus.out_ready;
          clk_step();
        end
      join
      complete_job(job);
      note("long bursts of backpressure with full-rate sources");
      bus.sink_mode = SINK_BURSTS;
      bus.sink_stall_max = 200;
      list.push_back(make_job(64, 5, 1, 6));
      list.push_back(make_job(64, 9, 2, 7));
      run_sequence(list);
      bus.sink_mode = SINK_READY;
    endtask

    task test_axil();
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] status;
      logic [1:0] resp;
      logic [3:0] strobe;
      longint effect;
      longint read_edge;
      int meetings = 0;
      dds_job job;
      dds_job other;
      logic [11:0] unmapped[8] = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h100, 12'h404, 12'h808, 12'hFFC};

      note("reset values and ID");
      check_reset_values("after reset");

      note("CONFIG fields, walking ones");
      for (int b = 0; b < 32; b++) begin
        write_register(ADDR_CONFIG, 32'h1 << b);
        expect_register(ADDR_CONFIG, (32'h1 << b) & CONFIG_MASK, '1, $sformatf("CONFIG bit %0d", b));
      end
      write_register(ADDR_CONFIG, 32'hFFFF_FFFF);
      expect_register(ADDR_CONFIG, CONFIG_MASK, '1, "CONFIG all ones");
      write_register(ADDR_CONFIG, 32'h0);
      expect_register(ADDR_CONFIG, 32'h0, '1, "CONFIG all zeros");

      note("write strobes");
      for (int lane = 0; lane < 4; lane++) begin
        write_register(ADDR_CONFIG, 32'hFFFF_FFFF, 4'h1 << lane);
        expect_register(ADDR_CONFIG, config_value, '1, $sformatf("CONFIG after a write of byte %0d", lane));
      end
      write_register(ADDR_CONFIG, 32'h0, 4'h0);
      expect_register(ADDR_CONFIG, CONFIG_MASK, '1, "CONFIG after a write with no strobe");
      for (int i = 0; i < 8; i++) begin
        strobe = 4'(test_rng.word());
        write_register(ADDR_CONFIG, test_rng.word(), strobe);
        expect_register(ADDR_CONFIG, config_value, '1, $sformatf("CONFIG after a write with strobes %b", strobe));
      end

      note("address bits 1:0 ignored");
      write_register(ADDR_CONFIG | 12'h2, 32'h0123_5107);
      expect_register(ADDR_CONFIG | 12'h1, 32'h0123_5107 & CONFIG_MASK, '1, "CONFIG through a byte address");

      note("read-only registers and CTRL");
      write_register(ADDR_ID, 32'hFFFF_FFFF);
      write_register(ADDR_JOB_CYCLES, 32'hFFFF_FFFF);
      write_register(ADDR_JOB_PIXELS, 32'hFFFF_FFFF);
      expect_register(ADDR_ID, ID_EXPECTED, '1, "ID after a write");
      expect_register(ADDR_JOB_CYCLES, 32'h0, '1, "JOB_CYCLES after a write");
      expect_register(ADDR_JOB_PIXELS, 32'h0, '1, "JOB_PIXELS after a write");
      write_register(ADDR_CTRL, 32'hFFFF_FFFE);
      expect_register(ADDR_CTRL, 32'h0, '1, "CTRL");
      expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after a CTRL write without START");

      note("unmapped addresses answer SLVERR");
      value = config_value;
      foreach (unmapped[i]) begin
        axi_read(unmapped[i], data, resp);
        if (resp !== RESP_SLVERR || data !== 32'h0)
          fail($sformatf("read of unmapped 0x%03h gave %h with response %b", unmapped[i], data, resp));
        axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp);
        if (resp !== RESP_SLVERR) fail($sformatf("write to unmapped 0x%03h answered %b", unmapped[i], resp));
      end
      axi_write(12'h801, 32'h1, 4'hF, resp);
      if (resp !== RESP_SLVERR) fail("write of START to unmapped 0x801 did not answer SLVERR");
      expect_register(ADDR_CONFIG, value, '1, "CONFIG after writes to unmapped addresses");
      settle(20);
      expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after writes to unmapped addresses");

      note("address before data, data before address, both together");
      for (int order = 0; order < 3; order++) begin
        for (int gap = 0; gap < 4; gap++) begin
          value = test_rng.word();
          axi_write(ADDR_CONFIG, value, 4'hF, resp, write_order_t'(order), gap);
          if (resp !== RESP_OKAY) fail($sformatf("write in order %0d, gap %0d answered %b", order, gap, resp));
          config_value = value & CONFIG_MASK;
          expect_register(ADDR_CONFIG, config_value, '1, $sformatf("CONFIG written in order %0d, gap %0d", order, gap));
        end
      end

      note("read and write of CONFIG at one edge");
      for (int lead = 0; lead < 8; lead++) begin
        value = config_value;
        data = test_rng.word() & CONFIG_MASK;
        if (data == value) data = ~value & CONFIG_MASK;
        fork
          begin
            axi_write(ADDR_CONFIG, data, 4'hF, resp);
            effect = last_write_effect;
          end
          begin
            axi_step(lead / 2);
            if (lead % 2) #(bus.period_ns);
            axi_read(ADDR_CONFIG, status, resp);
            read_edge = last_read_edge;
          end
        join
        config_value = data;
        if (read_edge == effect) meetings++;
        if (read_edge <= effect && status !== value)
          fail($sformatf("read at axi_clk edge %0d, write at %0d: got %h, expected the old value %h", read_edge, effect,
                         status, value));
        if (read_edge > effect && status !== data)
          fail($sformatf("read at axi_clk edge %0d, write at %0d: got %h, expected the new value %h", read_edge, effect,
                         status, data));
      end
      if (meetings == 0) fail("no read met a write of CONFIG at its edge");

      note("START ignored without byte 0 or bit 0");
      job = make_job(6, 4, 1, 1);
      submit(job);
      wait_parameters(job);
      write_register(ADDR_CONFIG, job.config_word());
      write_register(ADDR_CTRL, 32'h1, 4'hE);
      write_register(ADDR_CTRL, 32'hFFFF_FF00, 4'hF);
      settle(40);
      expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after CTRL writes that carry no START");
      start_job(job, 0);
      finish_job(job);

      note("START and CONFIG while BUSY");
      job = make_job(16, 6, 1, 2);
      other = make_job(11, 5, 2, 3);
      submit(job);
      submit(other);
      start_job(job);
      while (job.received < 5) clk_step();
      write_start();
      expect_register(ADDR_STATUS, 32'h9, 32'h9, "BUSY and START_IGNORED after START while BUSY");
      write_register(ADDR_CONFIG, other.config_word());
      expect_register(ADDR_CONFIG, other.config_word(), '1, "CONFIG written while BUSY");
      finish_job(job);
      expect_register(ADDR_STATUS, 32'h8, 32'hF, "START_IGNORED kept after the job");
      write_register(ADDR_STATUS, 32'h8, 4'hE);
      expect_register(ADDR_STATUS, 32'h8, 32'hF, "START_IGNORED after W1C without byte 0");
      write_register(ADDR_STATUS, 32'h0);
      expect_register(ADDR_STATUS, 32'h8, 32'hF, "START_IGNORED after writing zero");
      write_register(ADDR_STATUS, 32'h8);
      expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after clearing START_IGNORED");
      start_job(other, 0);
      finish_job(other, 0);

      note("DONE, ABORTED and read-only STATUS bits");
      write_register(ADDR_STATUS, 32'h11);
      expect_register(ADDR_STATUS, 32'h2, '1, "STATUS after writing BUSY and CORE_RESET");
      write_register(ADDR_STATUS, 32'h0);
      expect_register(ADDR_STATUS, 32'h2, '1, "DONE after writing zero");
      write_register(ADDR_STATUS, 32'h2, 4'h2);
      expect_register(ADDR_STATUS, 32'h2, '1, "DONE after W1C without byte 0");
      job = make_job(20, 8, 1, 1);
      submit(job);
      start_job(job);
      while (job.received < 10) clk_step();
      core_reset(16);
      settle(20);
      expect_register(ADDR_STATUS, 32'h6, '1, "STATUS after a core reset during a job");
      write_register(ADDR_STATUS, 32'h2);
      expect_register(ADDR_STATUS, 32'h4, '1, "ABORTED after clearing DONE");
      write_register(ADDR_STATUS, 32'h4);
      expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after clearing ABORTED");

      note("held write and read responses");
      axi_ready_delay = 4;
      for (int i = 0; i < 12; i++) begin
        value = test_rng.word() & CONFIG_MASK;
        write_register(ADDR_CONFIG, value);
        expect_register(ADDR_CONFIG, value, '1, "CONFIG with delayed BREADY and RREADY");
        axi_read(unmapped[i % 8], data, resp);
        if (resp !== RESP_SLVERR) fail("unmapped read with a delayed RREADY did not answer SLVERR");
      end
      axi_ready_delay = 0;
    endtask

    task test_params();
      dds_job first;
      dds_job second;
      dds_job job;
      param_group scratch;
      logic [127:0] address;
      longint windows_before;
      longint sent_before;

      note("parameter address tag and write pointer wrap from 63 to 0");
      first = make_job(7, 4, 1, 15);
      second = make_job(9, 3, 2, 0);
      address = test_rng.wide();
      address[5:0] = 6'd60;
      push_parameter(first.id, TAG_PARAM_ADDRESS, address);
      for (int w = 0; w < 4; w++) begin
        push_parameter(first.id, TAG_PARAM_LOW, first.params.words[w][127:0]);
        push_parameter(first.id, TAG_PARAM_HIGH, first.params.words[w][255:128]);
      end
      for (int w = 0; w < 4; w++) begin
        push_parameter(second.id, TAG_PARAM_LOW, second.params.words[w][127:0]);
        push_parameter(second.id, TAG_PARAM_HIGH, second.params.words[w][255:128]);
      end
      submit(first, 0);
      start_job(first);
      finish_job(first);
      submit(second, 0);
      start_job(second);
      finish_job(second);

      note("high half without a low half");
      job = make_job(8, 3, 1, 5);
      address = test_rng.wide();
      address[5:0] = 6'd20;
      push_parameter(job.id, TAG_PARAM_ADDRESS, address);
      push_parameter(job.id, TAG_PARAM_LOW, job.params.words[0][127:0]);
      push_parameter(job.id, TAG_PARAM_HIGH, job.params.words[0][255:128]);
      push_parameter(job.id, TAG_PARAM_HIGH, job.params.words[1][255:128]);
      push_parameter(job.id, TAG_PARAM_HIGH, job.params.words[2][255:128]);
      push_parameter(job.id, TAG_PARAM_LOW, job.params.words[3][127:0]);
      push_parameter(job.id, TAG_PARAM_HIGH, job.params.words[3][255:128]);
      submit(job, 0);
      start_job(job);
      finish_job(job);

      note("words of a group written out of order through odd addresses");
      job = make_job(6, 4, 2, 13);
      for (int w = 3; w >= 1; w -= 2) begin
        address = test_rng.wide();
        address[5:0] = 6'(4 * 13 + w);
        push_parameter(job.id, TAG_PARAM_ADDRESS, address);
        push_parameter(job.id, TAG_PARAM_LOW, job.params.words[w][127:0]);
        push_parameter(job.id, TAG_PARAM_HIGH, job.params.words[w][255:128]);
      end
      address = test_rng.wide();
      address[5:0] = 6'(4 * 13);
      push_parameter(job.id, TAG_PARAM_ADDRESS, address);
      push_parameter(job.id, TAG_PARAM_LOW, job.params.words[0][127:0]);
      push_parameter(job.id, TAG_PARAM_HIGH, job.params.words[0][255:128]);
      address = test_rng.wide();
      address[5:0] = 6'(4 * 13 + 2);
      push_parameter(job.id, TAG_PARAM_ADDRESS, address);
      push_parameter(job.id, TAG_PARAM_LOW, job.params.words[2][127:0]);
      push_parameter(job.id, TAG_PARAM_HIGH, job.params.words[2][255:128]);
      submit(job, 0);
      start_job(job);
      finish_job(job);

      note("parameter writes to the running job's group");
      first = make_job(24, 8, 1, 4);
      second = make_job(24, 8, 1, 4);
      submit(first);
      submit(second);
      job = make_job(6, 3, 1, 6);
      push_group(job.id, 6, job.params);
      start_job(first);
      finish_job(first);
      start_job(second);
      finish_job(second);

      note("parameter beats across a job start");
      job = make_job(10, 4, 1, 7);
      push_group(job.id, 7, job.params);
      windows_before = bus.prm_windows.size();
      sent_before = bus.prm_pushed;
      scratch = new();
      address = test_rng.wide();
      address[5:0] = 6'd24;
      push_parameter(job.id, TAG_PARAM_ADDRESS, address);
      for (int w = 0; w < 16; w++) begin
        scratch.generate_fields(test_rng, PARAMS_TYPICAL);
        scratch.pack(test_rng);
        push_parameter(job.id, TAG_PARAM_LOW, scratch.words[w % 4][127:0]);
        push_parameter(job.id, TAG_PARAM_HIGH, scratch.words[w % 4][255:128]);
      end
      submit(job, 0);
      while (bus.prm_sent < sent_before + 3) clk_step();
      write_register(ADDR_CONFIG, job.config_word());
      while (bus.prm_sent < sent_before + 7) clk_step();
      bus.snapshot_taken = 0;
      bus.snapshot_armed = 1;
      bus.highest_started = job.id;
      write_start();
      job.start_edge = 2 * last_write_effect;
      while (!bus.snapshot_taken && bus.clk_edge < job.start_edge + 40) clk_step();
      if (!bus.snapshot_taken) begin
        fail("no parameter read window seen at a job start");
        bus.snapshot_armed = 0;
        expect_results(job);
      end else begin
        expect_results(job, 1);
      end
      finish_job(job);
      if (bus.prm_windows.size() != windows_before + 1)
        fail($sformatf("%0d parameter read windows at one job start", bus.prm_windows.size() - windows_before));

      note("offset and activation beats offered before their job starts");
      first = make_job(12, 5, 1, 8);
      second = make_job(15, 6, 2, 9);
      sent_before = bus.act_sent;
      submit(first);
      submit(second);
      clk_step(200);
      if (bus.prm_sent != first.params_end) fail("offset beats accepted between jobs");
      if (bus.act_sent != sent_before) fail("activation beats accepted between jobs");
      start_job(first);
      finish_job(first);
      start_job(second);
      finish_job(second);

      note("parameter beats wait behind an early offset beat");
      first = make_job(6, 3, 1, 10);
      second = make_job(6, 3, 1, 11);
      submit(first);
      wait_parameters(first);
      sent_before = bus.prm_sent;
      push_group(second.id, 11, second.params);
      second.params_end = bus.prm_pushed;
      clk_step(100);
      if (bus.prm_sent != sent_before) fail("parameter beats passed an offset beat that waits for its job");
      start_job(first);
      finish_job(first);
      foreach (second.offset_words[i]) push_parameter(second.id, TAG_OFFSET, second.offset_words[i]);
      foreach (second.act_beats[i]) push_activation(second.id, second.act_beats[i]);
      start_job(second);
      finish_job(second);
    endtask

    task test_core_reset();
      dds_job job;
      dds_job next;
      beat_t beat;
      logic [31:0] status;
      longint target;
      int jobs_run = 0;

      note("parameters of group 0");
      run_job(make_job(4, 2, 1, 0));
      jobs_run++;
      for (int phase = 0; phase < 2; phase++) begin
        note($sformatf("core reset in mid-traffic with the east port stalled, clk phase %0d", phase));
        job = make_job(64, 12, 1, 1, OFFSETS_RANDOM);
        submit(job);
        bus.act_valid_percent = 80;
        start_job(job);
        bus.sink_mode = SINK_MANUAL;
        bus.out_ready = 1'b1;
        while (job.received < 70 + 20 * phase) clk_step();
        bus.out_ready = 1'b0;
        clk_step(40);
        if (!bus.out_valid) fail("no result waiting before the core reset");
        next = make_job(8, 5, 1, 0);
        beat.job = 32'(next.id);
        beat.tag = TAG_PARAM_HIGH;
        beat.data = next.params.words[0][255:128];
        post_reset_prm.push_back(beat);
        foreach (next.act_beats[i]) begin
          beat.tag = TAG_OFFSET;
          beat.data = next.act_beats[i];
          post_reset_act.push_back(beat);
        end
        target = edge_with_parity(phase, 3);
        clk_after(target - 1);
        bus.out_ready = 1'b1;
        fork
          core_reset(16);
          begin
            axi_step(5);
            expect_register(ADDR_STATUS, 32'h10, 32'h10, "CORE_RESET during a core reset");
          end
        join
        bus.act_valid_percent = 100;
        note("no result replayed after the reset, flags and counters");
        clk_step(100);
        poll_status(32'h4, 32'h1, 32'h0, 20, status);
        if (status !== 32'h4) fail($sformatf("STATUS %h after a core reset during a job, expected ABORTED alone",
                                             status));
        expect_register(ADDR_JOB_CYCLES, 32'h0, '1, "JOB_CYCLES after a core reset");
        expect_register(ADDR_JOB_PIXELS, 32'h0, '1, "JOB_PIXELS after a core reset");
        write_register(ADDR_STATUS, 32'h4);
        note("job after the reset with the parameter memory kept and the write pointer reset");
        foreach (next.offset_words[i]) push_parameter(next.id, TAG_OFFSET, next.offset_words[i]);
        next.params_end = bus.prm_pushed - next.offset_words.size();
        bus.sink_mode = SINK_READY;
        start_job(next);
        finish_job(next);
        jobs_run++;
      end

      note("core reset during the parameter read and the first rows");
      for (int delay = 0; delay < 4; delay++) begin
        job = make_job(16, 8, 1, 2);
        submit(job);
        start_job(job);
        clk_step(delay * 7);
        core_reset(16);
        settle(20);
        poll_status(32'h4, 32'h1, 32'h0, 20, status);
        if (status !== 32'h4) fail($sformatf("STATUS %h after a core reset %0d cycles into a job", status, delay * 7));
        write_register(ADDR_STATUS, 32'h4);
      end

      // The clash field keeps the window nearly full, and eight successive reset cycles find every kind of
      // entry in it
      note("core resets with the window full, each followed at once by a new job");
      for (int delay = 0; delay < 8; delay++) begin
        job = make_job(24, 20, 1, 1, OFFSETS_CLASH);
        submit(job);
        start_job(job);
        while (job.received < 120) clk_step();
        clk_step(delay);
        core_reset(16);
        settle(20);
        poll_status(32'h4, 32'h1, 32'h0, 20, status);
        if (status !== 32'h4) fail($sformatf("STATUS %h after a core reset with the window full", status));
        write_register(ADDR_STATUS, 32'h4);
        run_job(make_job(6, 4, 1, 1));
        jobs_run++;
      end

      note("idle core resets after odd and even numbers of jobs");
      for (int i = 0; i < 4; i++) begin
        job = make_job(5, 3, 1, 3);
        submit(job);
        wait_parameters(job);
        core_reset(16, 0);
        settle(60);
        expect_register(ADDR_STATUS, 32'h0, '1, $sformatf("STATUS after an idle core reset, %0d jobs before",
                                                          jobs_run));
        if (bus.act_sent != bus.act_pushed - job.act_beats.size()) fail("activation beat accepted after an idle core reset");
        if (i % 2 == 0) begin
          start_job(job);
          finish_job(job);
          jobs_run++;
        end else begin
          bus.act_flush = 1;
          bus.prm_flush = 1;
          clk_step(2);
        end
      end
    endtask

    task test_axi_reset();
      beat_t beat;
      dds_job job;
      dds_job next;
      logic [31:0] data;
      logic [31:0] status;
      logic [1:0] resp;
      bit accepted;
      longint latency;
      longint present;
      int jobs_run = 0;

      note("configuration reset in mid-job with responses waiting");
      job = make_job(32, 10, 1, 1);
      submit(job);
      start_job(job);
      while (job.received < 60) clk_step();
      fork
        send_write_address(ADDR_CONFIG, accepted);
        send_write_data(32'h0000_0505, 4'hF, accepted);
      join
      send_read_address(ADDR_ID, accepted);
      axi_step(2);
      if (!bus.axil_bvalid || !bus.axil_rvalid) fail("write and read responses not waiting before the reset");
      config_reset(8);
      note("access on every AXI4-Lite channel in the first cycle after the reset");
      fork
        begin
          axi_write(ADDR_CONFIG, 32'h0000_2107, 4'hF, resp);
          if (resp !== RESP_OKAY) fail("first write after the configuration reset not OKAY");
        end
        begin
          axi_read(ADDR_ID, data, resp);
          if (resp !== RESP_OKAY || data !== ID_EXPECTED)
            fail($sformatf("first read after the configuration reset gave %h, response %b", data, resp));
        end
      join
      config_value = 32'h0000_2107;
      expect_register(ADDR_CONFIG, 32'h0000_2107, '1, "CONFIG written after the reset");
      expect_register(ADDR_STATUS, 32'h1, '1, "STATUS during the job after a configuration reset");
      note("the job goes on with its own configuration");
      finish_job(job);
      jobs_run++;

      note("configuration reset just after a START");
      job = make_job(4, 3, 1, 2);
      submit(job);
      wait_parameters(job);
      write_register(ADDR_CONFIG, job.config_word());
      expect_results(job);
      bus.highest_started = job.id;
      present = bus.axi_edge + 2;
      axi_after(present - 1);
      write_start();
      job.start_edge = 2 * last_write_effect;
      latency = last_write_effect - present;
      note($sformatf("write takes effect %0d axi_clk edges after AWVALID and WVALID", latency));
      finish_job(job);
      jobs_run++;
      outcomes = "";
      for (int gap = -2; gap <= 1; gap++) begin
        job = make_job(4, 3, 1, 2);
        submit(job);
        wait_parameters(job);
        write_register(ADDR_CONFIG, job.config_word());
        expect_results(job);
        bus.highest_started = job.id;
        present = bus.axi_edge + 2;
        fork
          begin
            axi_after(present - 1);
            axi_write(ADDR_CTRL, 32'h1, 4'hF, resp);
          end
          begin
            axi_after(present + latency + gap);
            config_reset(8);
          end
        join
        settle(10);
        read_status(status);
        if (status[BUSY] || job.received > 0) begin
          job.start_edge = 2 * (present + latency);
          outcomes = {outcomes, "J"};
          finish_job(job);
          jobs_run++;
        end else begin
          if (gap >= 0) fail($sformatf("START accepted %0d axi_clk edges before a configuration reset ran no job",
                                       gap));
          clk_step(60);
          if (job.received != 0) fail("results from a START that a configuration reset dropped");
          outcomes = {outcomes, "N"};
          bus.act_flush = 1;
          bus.prm_flush = 1;
          drop_expected(job.id);
          clk_step(4);
        end
      end

      note($sformatf("reset from 1 axi_clk edge before the START takes effect on (J job, N none): %s", outcomes));
      note("idle configuration resets after odd and even numbers of jobs");
      for (int i = 0; i < 4; i++) begin
        job = make_job(5, 3, 1, 3);
        submit(job);
        wait_parameters(job);
        axi_step(1);
        config_reset(8);
        settle(40);
        check_reset_values($sformatf("after an idle configuration reset, %0d jobs before", jobs_run), 0);
        if (bus.act_sent != bus.act_pushed - job.act_beats.size()) fail("activation beat accepted after a configuration reset");
        if (i % 2 == 0) begin
          start_job(job);
          finish_job(job);
          jobs_run++;
        end else begin
          bus.act_flush = 1;
          bus.prm_flush = 1;
          clk_step(2);
        end
      end

      note("both resets together during a job");
      job = make_job(20, 6, 1, 4);
      submit(job);
      start_job(job);
      while (job.received < 12) clk_step();
      axi_step(1);
      both_resets();
      settle(60);
      read_status(status);
      if (status[BUSY] || status[DONE] || status[START_IGNORED] || status[CORE_RESET])
        fail($sformatf("STATUS %h after both resets", status));
      expect_register(ADDR_CONFIG, CONFIG_RESET, '1, "CONFIG after both resets");
      expect_register(ADDR_JOB_PIXELS, 32'h0, '1, "JOB_PIXELS after both resets");
      write_register(ADDR_STATUS, 32'h4);
      note("both resets together while idle");
      axi_step(1);
      both_resets();
      settle(40);
      check_reset_values("after both resets while idle");

      note("access on every port in the first cycle after both resets");
      job = make_job(9, 4, 2, 5);
      foreach (job.act_beats[i]) begin
        beat.job = 32'(job.id);
        beat.tag = TAG_OFFSET;
        beat.data = job.act_beats[i];
        post_reset_act.push_back(beat);
      end
      beat.tag = TAG_PARAM_ADDRESS;
      beat.data = 128'(4 * job.group);
      post_reset_prm.push_back(beat);
      bus.sink_mode = SINK_READY;
      axi_step(1);
      both_resets();
      fork
        write_register(ADDR_CONFIG, job.config_word());
        expect_register(ADDR_ID, ID_EXPECTED, '1, "ID read in the first cycle after both resets");
      join
      expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after both resets");
      push_group(job.id, job.group, job.params);
      job.params_end = bus.prm_pushed;
      foreach (job.offset_words[i]) push_parameter(job.id, TAG_OFFSET, job.offset_words[i]);
      start_job(job);
      finish_job(job);
    endtask

    // A START attempted at a given axi_clk edge relative to a minimum-length core reset
    task start_around_reset(dds_job job, int phase, int lead);
      logic [31:0] status;
      logic [1:0] resp;
      longint first;
      longint present;
      longint effect;
      longint release_edge;
      beat_t beat;
      submit(job, 0);
      foreach (job.offset_words[i]) begin
        beat.job = 32'(job.id);
        beat.tag = TAG_OFFSET;
        beat.data = job.offset_words[i];
        post_reset_prm.push_back(beat);
      end
      foreach (job.act_beats[i]) begin
        beat.job = 32'(job.id);
        beat.tag = TAG_OFFSET;
        beat.data = job.act_beats[i];
        post_reset_act.push_back(beat);
      end
      first = edge_with_parity(phase, 12);
      present = (first + 1) / 2 + lead;
      bus.highest_started = job.id;
      fork
        begin
          clk_after(first - 1);
          core_reset(16);
        end
        begin
          axi_after(present - 1);
          axi_write(ADDR_CTRL, 32'h1, 4'hF, resp);
          effect = 2 * last_write_effect;
        end
      join
      release_edge = first + 16;
      if (resp !== RESP_OKAY) fail($sformatf("START %0d axi_clk edges from a core reset answered %b", lead, resp));
      if (effect >= release_edge) expect_results(job);
      job.start_edge = effect;
      poll_status(32'hFFFF_FFFF, 32'h0, 32'h6, 400, status);
      if (status[DONE] && status[ABORTED])
        fail($sformatf("START %0d axi_clk edges from a core reset set both DONE and ABORTED", lead));
      else if (!status[DONE] && !status[ABORTED])
        fail($sformatf("START %0d axi_clk edges from a core reset answered OKAY but ran no job and set no ABORTED",
                       lead));
      else if (status[DONE]) begin
        if (effect < release_edge) fail($sformatf("START at clk edge %0d survived a core reset from %0d", effect,
                                                  first));
        outcomes = {outcomes, "J"};
        finish_job(job);
      end else begin
        clk_step(40);
        if (job.received != 0) fail($sformatf("job %0d sent results but ended ABORTED", job.id));
        drop_expected(job.id);
        outcomes = {outcomes, "A"};
        write_register(ADDR_STATUS, 32'h4);
        start_job(job, 0);
        finish_job(job);
      end
    endtask

    task test_reset_start();
      dds_job job;
      note("parameters for the reset sweep");
      job = make_job(3, 2, 1, 1, OFFSETS_RANDOM);
      run_job(job);
      for (int phase = 0; phase < 2; phase++) begin
        note($sformatf("START in every axi_clk cycle of a core reset and after it, reset at clk phase %0d", phase));
        outcomes = "";
        for (int lead = -3; lead <= 16; lead++) begin
          job = make_job(3, 2, 1, 1, OFFSETS_RANDOM);
          start_around_reset(job, phase, lead);
        end
        note($sformatf("outcomes from 3 axi_clk edges before the reset on (A aborted, J job): %s", outcomes));
      end
    endtask

    // The first axi_clk edge at or after a clk edge
    function longint axi_edge_at(longint clk_index);
      return (clk_index + 1) / 2;
    endfunction

    // Run a small job whose last result transfers at a chosen clk phase; returns the transfer edge
    task job_ending_at(dds_job job, int phase, output longint transfer);
      submit(job);
      start_job(job);
      hold_last_result(job);
      transfer = edge_with_parity(phase, 12);
    endtask

    task test_crossings();
      dds_job job;
      dds_job next;
      logic [31:0] status;
      logic [31:0] pixels;
      longint transfer;
      longint first;
      longint seen;
      longint present;
      longint latency;
      longint sent_before;
      longint reads[$];
      logic [31:0] values[$];
      int first_high[2];
      bit known;
      int set_low;
      int set_high;

      note("write latency");
      present = bus.axi_edge + 2;
      axi_after(present - 1);
      write_register(ADDR_CONFIG, 32'h3F);
      latency = last_write_effect - present;
      present = bus.axi_edge + 2;
      axi_after(present - 1);
      read_register(ADDR_ID, status);
      if (last_read_edge != present) fail("ARREADY not high on an idle slave");

      for (int phase = 0; phase < 2; phase++) begin
        note($sformatf("done, busy and counters with the last pixel at clk phase %0d", phase));
        job = make_job(6, 3, 1, 2);
        job_ending_at(job, phase, transfer);
        read_register(ADDR_JOB_PIXELS, pixels);
        if (pixels != 32'(job.pixel_count() - 1)) fail($sformatf("JOB_PIXELS %0d before the last transfer", pixels));
        release_last_result(job, transfer);
        complete_job(job);
        settle(80);
        expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after DONE was cleared, no second completion");

        note($sformatf("JOB_PIXELS after single transfers at clk phase %0d", phase));
        job = make_job(10, 4, 1, 2);
        submit(job);
        start_job(job);
        bus.sink_mode = SINK_MANUAL;
        bus.out_ready = 1'b0;
        for (int i = 0; i < 4; i++) begin
          while (!bus.out_valid) clk_step();
          clk_step(3);
          transfer = edge_with_parity(phase, 2);
          clk_after(transfer - 1);
          bus.out_ready = 1'b1;
          clk_step(1);
          bus.out_ready = 1'b0;
          clk_step(2);
          read_register(ADDR_JOB_PIXELS, pixels);
          if (pixels != 32'(job.received)) fail($sformatf("JOB_PIXELS %0d, expected %0d", pixels, job.received));
        end
        bus.sink_mode = SINK_READY;
        finish_job(job);

        note($sformatf("CORE_RESET and AWREADY with the core reset at clk phase %0d", phase));
        for (int skew = 0; skew < 2; skew++) begin
          reads.delete();
          values.delete();
          first = edge_with_parity(phase, 16);
          fork
            begin
              clk_after(first - 1);
              core_reset(16);
            end
            begin
              axi_step(skew + 1);
              while (bus.clk_edge < first + 24) begin
                read_status(status);
                reads.push_back(last_read_edge);
                values.push_back(status);
              end
            end
          join
          seen = ((first + 2) % 2 == 0 ? first + 2 : first + 3) + 2;
          foreach (reads[i]) begin
            if (2 * reads[i] <= first && values[i][CORE_RESET])
              fail($sformatf("CORE_RESET read high at axi_clk edge %0d, before the core reset", reads[i]));
            if (2 * reads[i] >= seen + 2 && 2 * reads[i] <= first + 16 && !values[i][CORE_RESET])
              fail($sformatf("CORE_RESET read low at axi_clk edge %0d, core reset from clk edge %0d", reads[i], first));
            if (values[i][DONE] || values[i][ABORTED] || values[i][BUSY])
              fail($sformatf("STATUS %h during an idle core reset", values[i]));
          end
          settle(40);
          expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after an idle core reset");
        end

        note($sformatf("START right after a core reset released at clk phase %0d", phase));
        job = make_job(5, 4, 1, 2);
        submit(job);
        wait_parameters(job);
        write_register(ADDR_CONFIG, job.config_word());
        first = edge_with_parity(phase, 6);
        clk_after(first - 1);
        core_reset(16, 0);
        start_job(job, 0);
        finish_job(job);

        note($sformatf("DONE set edge with the last pixel at clk phase %0d", phase));
        first_high[phase] = -1;
        for (int offset = 0; offset < 12; offset++) begin
          job = make_job(2, 1, 1, 2);
          job_ending_at(job, phase, transfer);
          present = axi_edge_at(transfer) + offset;
          fork
            release_last_result(job, transfer);
            begin
              axi_after(present - 1);
              read_status(status);
              if (last_read_edge != present) fail("STATUS read not accepted on time");
            end
          join
          if (status[DONE] && first_high[phase] < 0) first_high[phase] = offset;
          if (!status[DONE] && first_high[phase] >= 0) fail("DONE read low after it was read high");
          bus.sink_mode = SINK_READY;
          complete_job(job);
        end
        if (first_high[phase] < 0) fail("DONE not set within 12 axi_clk edges of the last transfer");
        if (first_high[phase] < 1 - phase)
          fail($sformatf("DONE read high %0d axi_clk edges after the last transfer, before its crossing",
                         first_high[phase]));
        known = first_high[phase] - 1 < 1 - phase;
        set_low = known ? first_high[phase] : first_high[phase] - 1;
        set_high = first_high[phase];
        note($sformatf("DONE reads high from %0d axi_clk edges after the last transfer, set at edge %0d%s",
                       first_high[phase],
                       set_high, known ? "" : " or the one before"));

        note($sformatf("W1C of DONE around the edge that sets it, clk phase %0d", phase));
        outcomes = "";
        for (int offset = set_low - 2; offset <= set_high + 1; offset++) begin
          job = make_job(2, 1, 1, 2);
          job_ending_at(job, phase, transfer);
          present = axi_edge_at(transfer) + offset - latency;
          fork
            release_last_result(job, transfer);
            begin
              axi_after(present - 1);
              write_register(ADDR_STATUS, 32'h2);
            end
          join
          if (last_write_effect != axi_edge_at(transfer) + offset) fail("STATUS write did not take effect on time");
          settle(10);
          read_status(status);
          if (offset <= set_low && !status[DONE])
            fail($sformatf("DONE lost to a W1C %0d axi_clk edges after the last transfer", offset));
          outcomes = {outcomes, status[DONE] ? "S" : "C"};
          if (offset > set_high && status[DONE])
            fail($sformatf("DONE kept after a W1C %0d axi_clk edges after the last transfer", offset));
          bus.sink_mode = SINK_READY;
          if (status[DONE]) write_register(ADDR_STATUS, 32'h2);
          expect_register(ADDR_JOB_PIXELS, 32'(job.pixel_count()), '1, "JOB_PIXELS after the job");
        end
        note($sformatf("outcomes from %0d axi_clk edges after the last transfer (S set, C clear): %s", set_low - 2,
                       outcomes));

        note($sformatf("START around the edge that ends a job, clk phase %0d", phase));
        outcomes = "";
        for (int offset = set_low - 2; offset <= set_high + 1; offset++) begin
          job = make_job(2, 1, 1, 2);
          next = make_job(3, 2, 1, 2);
          submit(job);
          submit(next);
          start_job(job);
          hold_last_result(job);
          wait_parameters(next);
          write_register(ADDR_CONFIG, next.config_word());
          sent_before = bus.act_sent;
          transfer = edge_with_parity(phase, 12);
          present = axi_edge_at(transfer) + offset - latency;
          expect_results(next);
          bus.highest_started = next.id;
          fork
            release_last_result(job, transfer);
            begin
              axi_after(present - 1);
              write_start();
              next.start_edge = 2 * last_write_effect;
            end
          join
          if (last_write_effect != axi_edge_at(transfer) + offset)
            fail($sformatf("START took effect at axi_clk edge %0d, not %0d", last_write_effect,
                           axi_edge_at(transfer) + offset));
          bus.sink_mode = SINK_READY;
          read_status(status);
          if (!status[START_IGNORED]) begin
            if (!status[BUSY] && next.received == 0)
              fail($sformatf("START %0d axi_clk edges after the last transfer neither ran nor was ignored", offset));
            outcomes = {outcomes, "J"};
            finish_job(next, 0);
            expect_register(ADDR_STATUS, 32'h2, '1, "STATUS after a job started at the end of another");
            write_register(ADDR_STATUS, 32'h2);
          end else begin
            if (offset >= set_high)
              fail($sformatf("START ignored at the edge that ends a job (%0d axi_clk edges after its last transfer)", offset));
            clk_step(60);
            if (next.received != 0) fail("a START that was ignored ran a job");
            if (bus.act_sent != sent_before) fail("a START that was ignored took activation beats");
            outcomes = {outcomes, "I"};
            drop_expected(next.id);
            bus.act_flush = 1;
            bus.prm_flush = 1;
            complete_job(job, 1);
            write_register(ADDR_STATUS, 32'h8);
          end
        end
        note($sformatf("outcomes from %0d axi_clk edges after the last transfer (I ignored, J job): %s",
                       set_low - 2, outcomes));
      end
    endtask

    task test_workload();
      dds_job list[$];
      string names[4] = '{"stride1 smooth", "stride1 dilated", "stride2 smooth", "stride2 dilated"};
      longint cycles;
      longint pixels;
      int figure;
      int least = 1000;
      note("sustained throughput at W 64, sources and sink at full rate");
      for (int c = 0; c < 4; c++)
        list.push_back(make_job(64, (c < 2) ? 16 : 32, (c < 2) ? 1 : 2, c, (c % 2) ? OFFSETS_DILATED : OFFSETS_SMOOTH));
      run_sequence(list);
      foreach (list[c]) begin
        cycles = list[c].last_edge - list[c].row0_last_edge;
        pixels = list[c].out_width * (list[c].out_height - 1);
        figure = (cycles > 0) ? int'((900 * pixels) / (LANES * cycles)) : 0;
        $display("%s: %0d%%", names[c], figure);
        if (figure < least) least = figure;
        if (figure < 60) fail($sformatf("%s sustains %0d%% of peak, below 60%%", names[c], figure));

        // The reference model puts both fields within a point of full rate at S = 1 and 2, so a case well below
        // that has lost grant or issue slots
        if (LANES <= 2 && figure < 95)
          fail($sformatf("%s sustains %0d%% of peak, below 95%% at S = %0d", names[c], figure, LANES));
      end
      $display("FIGURE sustained_pct %0d", least);
    endtask

    task test_random();
      dds_job list[$];
      int width;
      for (int round = 0; round < 3; round++) begin
        note($sformatf("random jobs, round %0d", round));
        bus.act_valid_percent = test_rng.range(30, 100);
        bus.prm_valid_percent = test_rng.range(30, 100);
        bus.sink_mode = sink_mode_t'(test_rng.range(0, 2));
        bus.sink_percent = test_rng.range(20, 90);
        bus.sink_stall_max = test_rng.range(5, 100);
        list.delete();
        for (int i = 0; i < 4; i++) begin
          width = test_rng.chance(30) ? test_rng.range(1, 8) : test_rng.range(9, 64);
          list.push_back(make_job(width, test_rng.range(1, 14), test_rng.range(1, 2), test_rng.range(0, 15),
                                  offset_mode_t'(test_rng.range(0, 7)), pixel_mode_t'(test_rng.range(0, 2)),
                                  param_mode_t'(test_rng.range(0, 2))));
        end
        run_sequence(list);
      end
      bus.act_valid_percent = 100;
      bus.prm_valid_percent = 100;
      bus.sink_mode = SINK_READY;
    endtask

    task test_slots();
      dds_job list[$];
      int pairs_before;
      pairs_before = bus.spacing_pairs;
      bus.spacing_least = NEVER;
      note("clash field before each row's short group, sink ready (Wo 9 at both strides, Wo 33)");
      list.push_back(make_job(9, 6, 1, 0, OFFSETS_CLASH_TAIL));
      list.push_back(make_job(17, 11, 2, 1, OFFSETS_CLASH_TAIL));
      list.push_back(make_job(33, 4, 1, 2, OFFSETS_CLASH_TAIL));
      run_sequence(list);
      note($sformatf("%0d result pairs 2G apart, least spacing %0d cycles", bus.spacing_pairs - pairs_before,
                     bus.spacing_least));
      if (bus.spacing_pairs == pairs_before) fail("no result pair of the slots jobs was checked for spacing");
    endtask

    // ReLU
    // A job checks the ReLU only if some result of it is negative before the ReLU
    function void check_relu_job(dds_job job);
      if (job.below_zero == 0)
        fail($sformatf("testbench: job %0d has no negative result, so RELU %0d cannot show", job.id, job.relu));
    endfunction

    task test_relu();
      dds_job list[$];
      dds_job job;
      dds_job next;
      bit pattern[10] = '{1, 1, 0, 1, 0, 0, 1, 1, 0, 1};
      param_mode_t modes[3] = '{PARAMS_ROUNDING, PARAMS_EXTREME, PARAMS_TYPICAL};
      int cleared = 0;
      int rounded = 0;
      int passed = 0;

      note("CONFIG bit 9 written through byte 1 alone and kept by the other bytes");
      write_register(ADDR_CONFIG, 32'h0000_0200, 4'h2);
      expect_register(ADDR_CONFIG, config_value, '1, "CONFIG after setting RELU alone");
      write_register(ADDR_CONFIG, 32'hFFFF_FDFF, 4'hD);
      expect_register(ADDR_CONFIG, config_value, '1, "CONFIG after writing the bytes around RELU");
      if (!config_value[CONFIG_RELU]) fail("testbench: RELU not kept by a write without byte 1");
      write_register(ADDR_CONFIG, 32'hFFFF_FDFF, 4'h2);
      expect_register(ADDR_CONFIG, config_value, '1, "CONFIG after clearing RELU alone");

      note("RELU set, kept, cleared and changed between jobs");
      for (int i = 0; i < 10; i++)
        list.push_back(make_job(test_rng.range(3, 20), test_rng.range(2, 5), test_rng.range(1, 2), i, OFFSETS_MIXED,
                                (i % 3 == 0) ? PIXELS_SMALL : PIXELS_RANDOM, modes[i % 3], pattern[i]));

      // The last two jobs share their configuration, so the last one starts without a CONFIG write. It rewrites
      // the same parameter words to its group.
      list.push_back(make_job(list[9].width, list[9].height, list[9].stride, list[9].group, OFFSETS_MIXED,
                              PIXELS_SMALL, PARAMS_ROUNDING, 1));
      list[10].params = list[9].params;
      bus.sink_mode = SINK_RANDOM;
      bus.sink_percent = 70;
      run_sequence(list);
      bus.sink_mode = SINK_READY;
      foreach (list[i]) begin
        if (list[i].relu) begin
          cleared += list[i].below_zero;
          rounded += list[i].rounded_to_zero;
        end else begin
          passed += list[i].below_zero;
        end
      end
      note($sformatf("%0d negative results cleared and %0d zeros from negative products with RELU set", cleared, rounded));
      note($sformatf("%0d negative results kept with RELU clear", passed));
      if (cleared == 0) fail("no negative result met RELU set");
      if (rounded == 0) fail("no negative product rounded to zero with RELU set");
      if (passed == 0) fail("no negative result met RELU clear");

      // The running job keeps the copy that it took at its start
      for (int set = 0; set < 2; set++) begin
        note($sformatf("RELU written while BUSY, from %0d to %0d", set, 1 - set));
        job = make_job(16, 6, 1, 2, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, set);
        next = make_job(11, 5, 2, 3, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1 - set);
        submit(job);
        submit(next);
        start_job(job);
        while (job.received < 5) clk_step();
        write_register(ADDR_CONFIG, next.config_word());
        expect_register(ADDR_CONFIG, next.config_word(), '1, "CONFIG with RELU written while BUSY");
        finish_job(job);
        start_job(next, 0);
        finish_job(next);
        check_relu_job(job);
        check_relu_job(next);
      end
    endtask

    task test_relu_reset();
      dds_job job;
      dds_job next;
      logic [31:0] status;

      note("configuration reset with RELU set while idle");
      job = make_job(12, 4, 1, 4, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
      run_job(job);
      check_relu_job(job);
      expect_register(ADDR_CONFIG, job.config_word(), '1, "CONFIG with RELU set");
      axi_step(1);
      config_reset(8);
      settle(40);
      check_reset_values("after a configuration reset with RELU set", 0);

      // The reset value of CONFIG is this job's configuration, so the job starts without a CONFIG write
      note("job after the configuration reset runs without the ReLU");
      job = make_job(64, 1, 1, 0);
      if (job.config_word() != config_value) fail("testbench: job configuration is not the reset value");
      run_job(job);
      check_relu_job(job);

      note("configuration reset during a job with RELU set");
      job = make_job(32, 8, 1, 5, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
      submit(job);
      start_job(job);
      while (job.received < 60) clk_step();
      axi_step(1);
      config_reset(8);
      expect_register(ADDR_CONFIG, CONFIG_RESET, '1, "CONFIG after a configuration reset during a RELU job");
      finish_job(job);
      check_relu_job(job);

      note("idle core reset with RELU set");
      job = make_job(10, 4, 2, 6, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
      next = make_job(10, 4, 2, 6, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
      run_job(job);
      submit(next);
      wait_parameters(next);
      core_reset(16, 0);
      settle(60);
      expect_register(ADDR_CONFIG, job.config_word(), '1, "CONFIG after an idle core reset");
      start_job(next);
      finish_job(next);
      check_relu_job(job);
      check_relu_job(next);

      note("core reset during a job with RELU set");
      job = make_job(20, 8, 1, 7, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
      next = make_job(20, 8, 1, 7, OFFSETS_MIXED, PIXELS_RANDOM, PARAMS_TYPICAL, 1);
      submit(job);
      start_job(job);
      while (job.received < 10) clk_step();
      core_reset(16);
      settle(20);
      poll_status(32'h4, 32'h1, 32'h0, 20, status);
      if (status !== 32'h4) fail($sformatf("STATUS %h after a core reset during a RELU job", status));
      write_register(ADDR_STATUS, 32'h4);
      expect_register(ADDR_CONFIG, job.config_word(), '1, "CONFIG after a core reset during a job");
      run_job(next);
      check_relu_job(next);

      note("both resets together with RELU set");
      axi_step(1);
      both_resets();
      settle(40);
      check_reset_values("after both resets with RELU set");
    endtask

    // Run control
    task finish_run();
      settle(20);
      if (bus.expected.size() != 0) fail($sformatf("%0d expected result pixels never arrived", bus.expected.size()));
      $display("[%0.3f ns] %s: %0d result pixels checked, %0d pairs for spacing, %0d clk cycles", $realtime,
               bus.test_name, bus.results_total, bus.spacing_pairs, bus.clk_edge);
      if (bus.errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in %s", bus.errors, bus.test_name);
      $finish;
    endtask

    task run();
      string test = "smoke";
      string parts[$];
      int from;

      void'($value$plusargs("test=%s", test));
      void'($value$plusargs("seed=%d", seed));
      bus.test_name = test;
      test_rng = new(seed);
      bus.stream_rng = new(seed + 7919);
      note($sformatf("seed %0d, clk period %0.3f ns, SAMPLE_LANES %0d", seed, bus.period_ns, LANES));

      // Reset both domains from time zero
      bus.core_reset_first = 0;
      bus.core_reset_release = NEVER;
      bus.axi_reset_first = 0;
      bus.axi_reset_release = NEVER;
      bus.write_block_first = 4;
      bus.write_block_last = NEVER;
      clk_step(2);
      bus.checks_on = 1;
      clk_step(18);
      bus.rst_n = 1'b1;
      bus.axi_rst_n = 1'b1;
      bus.core_reset_release = bus.clk_edge;
      bus.axi_reset_release = bus.axi_edge;
      bus.write_block_last = (bus.core_reset_release + 2) / 2;
      settle(12);

      // Run the listed tests one after another
      from = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          parts.push_back(test.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (parts[i]) begin
        bus.test_name = parts[i];
        case (parts[i])
          "smoke": test_smoke();
          "shapes": test_shapes();
          "arith": test_arith();
          "backpressure": test_backpressure();
          "axil": test_axil();
          "params": test_params();
          "core_reset": test_core_reset();
          "axi_reset": test_axi_reset();
          "reset_start": test_reset_start();
          "crossings": test_crossings();
          "workload": test_workload();
          "random": test_random();
          "slots": test_slots();
          "relu": test_relu();
          "relu_reset": test_relu_reset();
          default: fail($sformatf("unknown test %s", parts[i]));
        endcase
      end
      bus.test_name = test;
      finish_run();
    endtask

  endclass

endpackage
