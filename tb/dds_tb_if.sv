`timescale 1ns/1ps
// Daydream-DDS testbench ports and monitors

interface dds_tb_if;

  import dds_tb_pkg::*;

  // Clocks
  real period_ns = 0.68;
  real drive_ns = 0.068;
  real step_ns = 0.136;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  // The divided clock toggles in the same time step as clk rises, so both edges meet every register together.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 10.0;
    step_ns = period_ns / 5.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Port signals
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic act_valid = 1'b0;
  logic act_ready;
  logic [127:0] act_data = '0;
  logic prm_valid = 1'b0;
  logic prm_ready;
  logic [1:0] prm_tag = '0;
  logic [127:0] prm_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Inputs that sequences set, as the ports see them
  // Copy the signals above onto these from a process of the interface, because Verilator can leave
  // netlist gates whose only inputs are class writes through a virtual interface at their time-zero
  // values. The monitors sample these.
  logic port_rst_n = 1'b0;
  logic port_axi_rst_n = 1'b0;
  logic port_out_ready = 1'b0;
  logic port_axil_awvalid = 1'b0;
  logic [11:0] port_axil_awaddr = '0;
  logic port_axil_wvalid = 1'b0;
  logic [31:0] port_axil_wdata = '0;
  logic [3:0] port_axil_wstrb = '0;
  logic port_axil_bready = 1'b0;
  logic port_axil_arvalid = 1'b0;
  logic [11:0] port_axil_araddr = '0;
  logic port_axil_rready = 1'b0;

  // Copy every change in the same time step
  initial forever begin
    port_rst_n = rst_n;
    port_axi_rst_n = axi_rst_n;
    port_out_ready = out_ready;
    port_axil_awvalid = axil_awvalid;
    port_axil_awaddr = axil_awaddr;
    port_axil_wvalid = axil_wvalid;
    port_axil_wdata = axil_wdata;
    port_axil_wstrb = axil_wstrb;
    port_axil_bready = axil_bready;
    port_axil_arvalid = axil_arvalid;
    port_axil_araddr = axil_araddr;
    port_axil_rready = axil_rready;
    @(rst_n, axi_rst_n, out_ready, axil_awvalid, axil_awaddr, axil_wvalid, axil_wdata, axil_wstrb, axil_bready,
      axil_arvalid, axil_araddr, axil_rready);
  end

  // Edge counters: inside an edge's own always blocks they hold that edge's index
  longint clk_edge = 0;
  longint axi_edge = 0;

  always @(posedge clk) clk_edge <= clk_edge + 1;
  always @(posedge axi_clk) axi_edge <= axi_edge + 1;

  // Reporting
  int errors = 0;
  string test_name = "smoke";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%0.3f ns, clk edge %0d] %s", $realtime, clk_edge, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Generators and jobs
  random_source stream_rng = new(2);
  dds_job jobs[int];
  int next_job_id = 0;
  int highest_started = -1;

  // Stream sources
  beat_t act_queue[$];
  beat_t prm_queue[$];
  int act_valid_percent = 100;
  int prm_valid_percent = 100;
  longint act_pushed = 0;
  longint act_sent = 0;
  longint prm_pushed = 0;
  longint prm_sent = 0;
  bit act_fire = 0;
  bit prm_fire = 0;
  bit act_flush = 0;
  bit prm_flush = 0;

  initial forever begin
    @(posedge clk);
    #(drive_ns);
    if (act_fire) begin
      void'(act_queue.pop_front());
      act_sent++;
      act_valid = 1'b0;
    end
    if (act_flush) begin
      act_queue.delete();
      act_pushed = act_sent;
      act_valid = 1'b0;
      act_flush = 1'b0;
    end
    if (!act_valid) begin
      act_data = stream_rng.wide();
      if (act_queue.size() > 0 && stream_rng.chance(act_valid_percent)) begin
        act_valid = 1'b1;
        act_data = act_queue[0].data;
      end
    end
  end

  initial forever begin
    @(posedge clk);
    #(drive_ns);
    if (prm_fire) begin
      void'(prm_queue.pop_front());
      prm_sent++;
      prm_valid = 1'b0;
    end
    if (prm_flush) begin
      prm_queue.delete();
      prm_pushed = prm_sent;
      prm_valid = 1'b0;
      prm_flush = 1'b0;
    end
    if (!prm_valid) begin
      prm_data = stream_rng.wide();
      prm_tag = 2'(stream_rng.word());
      if (prm_queue.size() > 0 && stream_rng.chance(prm_valid_percent)) begin
        prm_valid = 1'b1;
        prm_tag = prm_queue[0].tag;
        prm_data = prm_queue[0].data;
      end
    end
  end

  // Result sink
  sink_mode_t sink_mode = SINK_READY;
  int sink_percent = 50;
  int sink_stall_max = 40;
  int sink_hold = 0;

  initial forever begin
    @(posedge clk);
    #(drive_ns);
    case (sink_mode)
      SINK_READY: out_ready = 1'b1;
      SINK_RANDOM: out_ready = stream_rng.chance(sink_percent);
      SINK_BURSTS: begin
        if (sink_hold > 0) begin
          sink_hold--;
        end else begin
          out_ready = ~out_ready;
          sink_hold = out_ready ? stream_rng.range(0, 24) : stream_rng.range(1, sink_stall_max);
        end
      end
      default: ;
    endcase
  end

  // Parameter memory as written through the stream
  logic [255:0] param_memory[64];
  bit param_written[64];
  logic [5:0] param_pointer = '0;
  logic [127:0] param_low = '0;

  // Scoreboard
  expected_t expected[$];
  longint results_total = 0;

  // Reset windows, in edges of the reset's own clock
  bit checks_on = 0;
  longint core_reset_first = -100;
  longint core_reset_release = -100;
  longint axi_reset_first = -100;
  longint axi_reset_release = -100;
  longint write_block_first = NEVER;
  longint write_block_last = -1;

  function automatic bit core_quiet(longint now);
    return now >= core_reset_first + 2 && now <= core_reset_release + 4;
  endfunction

  function automatic bit core_resetting(longint now);
    return now >= core_reset_first && now <= core_reset_release + 4;
  endfunction

  function automatic bit axi_quiet(longint now);
    return now >= axi_reset_first + 2 && now <= axi_reset_release + 4;
  endfunction

  function automatic bit axi_resetting(longint now);
    return now >= axi_reset_first && now <= axi_reset_release + 4;
  endfunction

  // Result spacing with the sink ready
  longint sink_ready_since = NEVER;
  int spacing_pairs = 0;
  longint spacing_least = NEVER;

  // Stream port monitor
  bit out_waiting = 0;
  logic [63:0] out_waiting_data;
  int prm_stall_length = 0;
  bit prm_stall_waited = 0;
  longint prm_stall_begin = 0;
  bit prm_ready_before = 0;
  bit prm_resume_pending = 1;
  longint prm_windows[$];
  bit snapshot_armed = 0;
  bit snapshot_taken = 0;
  logic [255:0] snapshot_memory[64];
  longint start_effect_clk = -100;

  always @(posedge clk) begin
    act_fire <= act_valid && act_ready;
    prm_fire <= prm_valid && prm_ready;
    if (checks_on) check_stream_ports();
  end

  function automatic void check_stream_ports();
    longint now;
    now = clk_edge;
    if ($isunknown({act_ready, prm_ready, out_valid})) fail("unknown handshake output on a stream port");
    if (core_quiet(now) && (act_ready || prm_ready || out_valid))
      fail($sformatf("stream port active at edge %0d of a core reset (act_ready %b, prm_ready %b, out_valid %b)",
                     now - core_reset_first, act_ready, prm_ready, out_valid));
    if (act_valid && act_ready) accept_activation();
    if (prm_valid && prm_ready) accept_parameter();
    if (!port_out_ready) sink_ready_since = NEVER;
    else if (sink_ready_since == NEVER) sink_ready_since = now;
    if (out_valid && port_out_ready) accept_result();
    track_parameter_stalls(now);
    if (out_waiting && !core_resetting(now)) begin
      if (!out_valid) fail("out_valid fell before its transfer");
      else if (out_data !== out_waiting_data) fail("out_data changed before its transfer");
    end
    out_waiting = out_valid && !port_out_ready;
    out_waiting_data = out_data;
  endfunction

  function automatic void accept_activation();
    beat_t beat;
    if (act_queue.size() == 0) begin
      fail("activation beat accepted while none was offered");
      return;
    end
    beat = act_queue[0];
    if (int'(beat.job) > highest_started)
      fail($sformatf("activation beat of job %0d accepted before its START", beat.job));
  endfunction

  function automatic void accept_parameter();
    beat_t beat;
    if (prm_queue.size() == 0) begin
      fail("parameter stream beat accepted while none was offered");
      return;
    end
    beat = prm_queue[0];
    case (prm_tag)
      TAG_OFFSET: begin
        if (int'(beat.job) > highest_started)
          fail($sformatf("offset beat of job %0d accepted before its START", beat.job));
      end
      TAG_PARAM_LOW: param_low = prm_data;
      TAG_PARAM_HIGH: begin
        param_memory[param_pointer] = {prm_data, param_low};
        param_written[param_pointer] = 1'b1;
        param_pointer = param_pointer + 1'b1;
      end
      default: param_pointer = prm_data[5:0];
    endcase
  endfunction

  function automatic void accept_result();
    expected_t item;
    dds_job job;
    results_total++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result pixel %h", out_data));
      return;
    end
    item = expected.pop_front();
    job = jobs[int'(item.job)];
    if (out_data !== item.data)
      fail($sformatf("job %0d pixel %0d (x %0d, y %0d): expected %h, got %h", item.job, item.index,
                     int'(item.index) % job.out_width, int'(item.index) / job.out_width, item.data, out_data));
    job.received++;
    job.transfer_edge.push_back(clk_edge);
    if (int'(item.index) == job.out_width - 1) job.row0_last_edge = clk_edge;
    if (int'(item.index) == job.pixel_count() - 1) job.last_edge = clk_edge;
    check_spacing(job, int'(item.index));
  endfunction

  // Result n + 2G trails result n by at least 6 + floor(8g / S) cycles, g being its own group's size, because a
  // slot is free for reuse two edges after its pixel's last grant. Results that waited in the output FIFO would
  // come closer, so a job is checked only when it starts with no result outstanding and the sink ready.
  function automatic void check_spacing(dds_job job, int index);
    int slots;
    longint least;
    longint gap;
    slots = 2 * GROUP;
    if (index < slots || job.transfer_edge.size() != index + 1) return;
    if (!job.alone || job.start_edge < 0 || sink_ready_since > job.start_edge || core_reset_first >= job.start_edge)
      return;
    least = 6 + (8 * job.group_size(index)) / LANES;
    gap = job.transfer_edge[index] - job.transfer_edge[index - slots];
    spacing_pairs++;
    if (gap < spacing_least) spacing_least = gap;
    if (gap < least)
      fail($sformatf("job %0d pixel %0d (x %0d, y %0d): transferred %0d cycles after pixel %0d, at least %0d expected",
                     job.id, index, index % job.out_width, index / job.out_width, gap, index - slots, least));
  endfunction

  // Parameter beats wait only in the five-cycle read at a job's start. One more cycle is tolerated after a
  // transfer, because prm_ready is a register and cannot see the type of the next beat.
  function automatic void track_parameter_stalls(longint now);
    bit stalled;
    if (core_resetting(now)) begin
      prm_stall_length = 0;
      prm_resume_pending = 1;
      prm_ready_before = prm_ready;
      return;
    end
    if (prm_resume_pending) begin
      if (prm_ready) prm_resume_pending = 0;
      prm_ready_before = prm_ready;
      return;
    end
    stalled = prm_valid && !prm_ready && prm_tag != TAG_OFFSET;
    if (stalled) begin
      if (prm_stall_length == 0) begin
        prm_stall_waited = prm_ready_before;
        prm_stall_begin = now;
      end
      prm_stall_length++;
      if (prm_stall_length == 2) begin
        prm_windows.push_back(prm_stall_begin);
        if (snapshot_armed) begin
          snapshot_memory = param_memory;
          snapshot_armed = 0;
          snapshot_taken = 1;
        end
      end
      if (prm_stall_length == 7) fail("prm_ready low for more than six cycles with a parameter beat offered");
    end else if (prm_stall_length > 0) begin
      if (prm_stall_waited && prm_stall_length > 1) begin
        if (prm_stall_length != 5 && prm_stall_length != 6)
          fail($sformatf("parameter beat held for %0d cycles, expected at most one, or a job-start read of five",
                         prm_stall_length));
        else if (prm_stall_begin < start_effect_clk || prm_stall_begin > start_effect_clk + 16)
          fail($sformatf("parameter read window at edge %0d with no START near it (last START at %0d)",
                         prm_stall_begin, start_effect_clk));
      end
      prm_stall_length = 0;
    end
    prm_ready_before = prm_ready;
  endfunction

  // AXI4-Lite port monitor
  bit aw_fire = 0;
  bit w_fire = 0;
  bit b_fire = 0;
  bit ar_fire = 0;
  bit r_fire = 0;
  logic [1:0] b_resp_seen;
  logic [31:0] r_data_seen;
  logic [1:0] r_resp_seen;
  longint b_rise_edge = -1;
  longint ar_accept_edge = -1;
  logic [11:0] held_address = '0;
  logic [31:0] held_data = '0;
  logic [3:0] held_strobe = '0;
  bit bvalid_before = 0;
  bit b_waiting = 0;
  logic [1:0] b_waiting_resp;
  bit r_waiting = 0;
  logic [33:0] r_waiting_word;

  always @(posedge axi_clk) begin
    aw_fire <= port_axil_awvalid && axil_awready;
    w_fire <= port_axil_wvalid && axil_wready;
    b_fire <= axil_bvalid && port_axil_bready;
    ar_fire <= port_axil_arvalid && axil_arready;
    r_fire <= axil_rvalid && port_axil_rready;
    if (clk_edge != 2 * axi_edge) fail("axi_clk edge not aligned with an even clk edge");
    if (checks_on) check_axi_ports();
  end

  function automatic void check_axi_ports();
    longint now;
    now = axi_edge;
    if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
      fail("unknown handshake output on the AXI4-Lite port");
    if (axi_quiet(now) && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail($sformatf("AXI4-Lite handshake active at edge %0d of a configuration reset (aw %b w %b ar %b b %b r %b)",
                     now - axi_reset_first, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
    if (now >= write_block_first && now <= write_block_last && (axil_awready || axil_wready))
      fail($sformatf("AWREADY or WREADY high while the core is in reset (axi_clk edge %0d, core reset at clk edge %0d)",
                     now, core_reset_first));
    if (axil_bvalid && !bvalid_before) begin
      b_rise_edge = now - 1;
      if (held_address[11:2] == 10'd0 && held_data[0] && held_strobe[0]) start_effect_clk = 2 * (now - 1);
    end
    bvalid_before = axil_bvalid;
    if (port_axil_awvalid && axil_awready) held_address = port_axil_awaddr;
    if (port_axil_wvalid && axil_wready) begin
      held_data = port_axil_wdata;
      held_strobe = port_axil_wstrb;
    end
    if (axil_bvalid && port_axil_bready) b_resp_seen = axil_bresp;
    if (port_axil_arvalid && axil_arready) ar_accept_edge = now;
    if (axil_rvalid && port_axil_rready) begin
      r_data_seen = axil_rdata;
      r_resp_seen = axil_rresp;
    end
    if (b_waiting && !axi_resetting(now) && (!axil_bvalid || axil_bresp !== b_waiting_resp))
      fail("BVALID or BRESP changed before BREADY");
    if (r_waiting && !axi_resetting(now) && (!axil_rvalid || {axil_rresp, axil_rdata} !== r_waiting_word))
      fail("RVALID, RDATA or RRESP changed before RREADY");
    b_waiting = axil_bvalid && !port_axil_bready;
    b_waiting_resp = axil_bresp;
    r_waiting = axil_rvalid && !port_axil_rready;
    r_waiting_word = {axil_rresp, axil_rdata};
  endfunction

  // AXI4-Lite master handshake flags
  bit axi_abort = 0;
  bit write_address_done = 0;
  bit write_data_done = 0;

endinterface
