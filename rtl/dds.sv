// Daydream-DDS top

module dds
  import dds_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // Activation stream
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [127:0] act_data,

  // Offset and parameter stream
  input  logic         prm_valid,
  output logic         prm_ready,
  input  logic [1:0]   prm_tag,
  input  logic [127:0] prm_data,

  // Result stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  // AXI4-Lite slave
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int S = SAMPLE_LANES;

  // Reset trees
  logic core_rst_n;
  logic core_port_rst_n;
  logic core_in_reset;
  logic axi_leaf_rst_n;
  logic axi_port_rst_n;
  logic axi_in_reset;

  dds_reset core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .in_reset    (core_in_reset)
  );

  dds_reset axi_reset (
    .clk         (axi_clk),
    .reset_pin_n (axi_rst_n),
    .rst_n       (axi_leaf_rst_n),
    .port_rst_n  (axi_port_rst_n),
    .in_reset    (axi_in_reset)
  );

  // Configuration slave
  logic        start_toggle;
  logic [5:0]  snap_width_m1;
  logic [9:0]  snap_height_m1;
  logic        snap_stride2;
  logic        snap_relu;
  logic [3:0]  snap_group;
  logic        taken_toggle;
  logic        done_toggle;
  logic        core_busy;
  logic        core_job_end;
  logic [31:0] job_cycles;
  logic [16:0] job_pixels;

  dds_axil slave (
    .clk            (axi_clk),
    .rst_n          (axi_leaf_rst_n),
    .port_rst_n     (axi_port_rst_n),
    .pin_rst_n      (axi_rst_n),
    .in_reset       (axi_in_reset),
    .scan_en        (scan_en),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .core_in_reset  (core_in_reset),
    .core_busy      (core_busy),
    .core_job_end   (core_job_end),
    .taken_toggle   (taken_toggle),
    .done_toggle    (done_toggle),
    .job_cycles     (job_cycles),
    .job_pixels     (job_pixels),
    .start_toggle   (start_toggle),
    .snap_width_m1  (snap_width_m1),
    .snap_height_m1 (snap_height_m1),
    .snap_stride2   (snap_stride2),
    .snap_relu      (snap_relu),
    .snap_group     (snap_group)
  );

  // Job control
  logic        job_start;
  logic        job_active;
  logic [5:0]  cfg_width_m1;
  logic [9:0]  cfg_height_m1;
  logic        cfg_stride2;
  logic        cfg_relu;
  logic [3:0]  cfg_group;
  logic        credit_return;

  dds_job job (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_reset       (core_in_reset),
    .slave_in_reset (axi_in_reset),
    .start_toggle   (start_toggle),
    .snap_width_m1  (snap_width_m1),
    .snap_height_m1 (snap_height_m1),
    .snap_stride2   (snap_stride2),
    .snap_relu      (snap_relu),
    .snap_group     (snap_group),
    .taken_toggle   (taken_toggle),
    .done_toggle    (done_toggle),
    .busy           (core_busy),
    .job_end        (core_job_end),
    .job_cycles     (job_cycles),
    .job_pixels     (job_pixels),
    .job_start      (job_start),
    .job_active     (job_active),
    .cfg_width_m1   (cfg_width_m1),
    .cfg_height_m1  (cfg_height_m1),
    .cfg_stride2    (cfg_stride2),
    .cfg_relu       (cfg_relu),
    .cfg_group      (cfg_group),
    .transferred    (credit_return)
  );

  // Offset and parameter ingest
  logic [1:0]           offset_full;
  logic                 offset_read;
  logic                 offset_read_buffer;
  logic [7:0]           offset_read_addr;
  logic [127:0]         offset_read_data;
  logic [1:0]           offset_release;
  logic                 params_loaded;
  logic [8:0][7:0][7:0] kernel;
  logic [7:0][31:0]     bias;
  booth_t [7:0][3:0][BOOTH_DIGITS-1:0] scale;
  logic [7:0][5:0]      shift;

  dds_prm_ingest prm_ingest (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (core_port_rst_n),
    .scan_en            (scan_en),
    .prm_valid          (prm_valid),
    .prm_ready          (prm_ready),
    .prm_tag            (prm_tag),
    .prm_data           (prm_data),
    .job_start          (job_start),
    .job_active         (job_active),
    .cfg_width_m1       (cfg_width_m1),
    .cfg_height_m1      (cfg_height_m1),
    .cfg_stride2        (cfg_stride2),
    .cfg_group          (cfg_group),
    .offset_full        (offset_full),
    .offset_read        (offset_read),
    .offset_read_buffer (offset_read_buffer),
    .offset_read_addr   (offset_read_addr),
    .offset_read_data   (offset_read_data),
    .offset_release     (offset_release),
    .params_loaded      (params_loaded),
    .kernel             (kernel),
    .bias               (bias),
    .scale              (scale),
    .shift              (shift)
  );

  // Activation writer
  logic [9:0]             oldest_row;
  logic [10:0]            rows_done;
  logic [BANKS-1:0]       write_en;
  logic [BANK_ROWS-1:0][ADDR_W-1:0] write_addr;
  logic [1:0][63:0]       write_data;

  dds_act_writer act_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .job_start     (job_start),
    .job_active    (job_active),
    .cfg_width_m1  (cfg_width_m1),
    .cfg_height_m1 (cfg_height_m1),
    .cfg_stride2   (cfg_stride2),
    .oldest_row    (oldest_row),
    .rows_done     (rows_done),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data)
  );

  // Sequencer
  logic                          advance;
  logic [S-1:0]                  issue_valid;
  logic [S-1:0]                  issue_last;
  logic [S-1:0][SLOT_W-1:0]      issue_slot;
  logic [S-1:0][TAP_W-1:0]       issue_tap;
  logic [S-1:0][5:0]             issue_x;
  logic [S-1:0][9:0]             issue_y;
  logic [S-1:0][15:0]            issue_dy;
  logic [S-1:0][15:0]            issue_dx;
  grant_t [S-1:0]                gnt;

  dds_seq seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .job_start          (job_start),
    .job_active         (job_active),
    .cfg_width_m1       (cfg_width_m1),
    .cfg_height_m1      (cfg_height_m1),
    .cfg_stride2        (cfg_stride2),
    .params_loaded      (params_loaded),
    .offset_full        (offset_full),
    .offset_read        (offset_read),
    .offset_read_buffer (offset_read_buffer),
    .offset_read_addr   (offset_read_addr),
    .offset_read_data   (offset_read_data),
    .offset_release     (offset_release),
    .rows_done          (rows_done),
    .oldest_row         (oldest_row),
    .advance            (advance),
    .issue_valid        (issue_valid),
    .issue_last         (issue_last),
    .issue_slot         (issue_slot),
    .issue_tap          (issue_tap),
    .issue_x            (issue_x),
    .issue_y            (issue_y),
    .issue_dy           (issue_dy),
    .issue_dx           (issue_dx),
    .gnt                (gnt),
    .credit_return      (credit_return)
  );

  // Coordinate units
  grant_t [S-1:0] sample;

  for (genvar lane = 0; lane < S; lane++) begin : g_coord
    dds_coord coord (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .advance       (advance),
      .cfg_stride2   (cfg_stride2),
      .cfg_width_m1  (cfg_width_m1),
      .cfg_height_m1 (cfg_height_m1),
      .issue_valid   (issue_valid[lane]),
      .issue_last    (issue_last[lane]),
      .issue_slot    (issue_slot[lane]),
      .issue_tap     (issue_tap[lane]),
      .issue_x       (issue_x[lane]),
      .issue_y       (issue_y[lane]),
      .issue_dy      (issue_dy[lane]),
      .issue_dx      (issue_dx[lane]),
      .sample        (sample[lane])
    );
  end

  // Window and bank arbiter
  dds_window window (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .sample  (sample),
    .advance (advance),
    .gnt     (gnt)
  );

  // Banks
  logic [BANKS-1:0][63:0] bank_rdata;

  dds_bank_array bank_array (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .gnt        (gnt),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .bank_rdata (bank_rdata)
  );

  // Crossbar
  logic [S-1:0]                      grant_valid;
  logic [S-1:0]                      grant_last;
  logic [S-1:0][SLOT_W-1:0]          grant_slot;
  logic [S-1:0][TAP_W-1:0]           grant_tap;
  logic [S-1:0][3:0]                 grant_active;
  logic [S-1:0][3:0][BANK_W-1:0]     grant_bank;
  logic [S-1:0][3:0][WEIGHT_W-1:0]   grant_weight;
  logic [S-1:0]                      lane_valid;
  logic [S-1:0]                      lane_last;
  logic [S-1:0][SLOT_W-1:0]          lane_slot;
  logic [S-1:0][TAP_W-1:0]           lane_tap;
  booth_t [S-1:0][WEIGHT_COPIES-1:0][3:0][BOOTH_DIGITS-1:0] corner_weight;
  logic [S-1:0][3:0][63:0]           corner_pixel;

  for (genvar lane = 0; lane < S; lane++) begin : g_grant
    assign grant_valid[lane] = gnt[lane].valid;
    assign grant_last[lane] = gnt[lane].last;
    assign grant_slot[lane] = gnt[lane].slot;
    assign grant_tap[lane] = gnt[lane].tap;
    for (genvar corner = 0; corner < 4; corner++) begin : g_corner
      assign grant_active[lane][corner] = gnt[lane].corner[corner].active;
      assign grant_bank[lane][corner] = gnt[lane].corner[corner].bank;
      assign grant_weight[lane][corner] = gnt[lane].corner[corner].weight;
    end
  end

  dds_xbar xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .grant_valid   (grant_valid),
    .grant_last    (grant_last),
    .grant_slot    (grant_slot),
    .grant_tap     (grant_tap),
    .grant_active  (grant_active),
    .grant_bank    (grant_bank),
    .grant_weight  (grant_weight),
    .bank_rdata    (bank_rdata),
    .lane_valid    (lane_valid),
    .lane_last     (lane_last),
    .lane_slot     (lane_slot),
    .lane_tap      (lane_tap),
    .corner_weight (corner_weight),
    .corner_pixel  (corner_pixel)
  );

  // Interpolators
  logic [S-1:0]                      sample_valid;
  logic [S-1:0]                      sample_last;
  logic [S-1:0][SLOT_W-1:0]          sample_slot;
  logic [S-1:0][CHANNELS-1:0][15:0]  sample_value;
  booth_t [S-1:0][CHANNELS-1:0][KERNEL_DIGITS-1:0] sample_kernel;

  for (genvar lane = 0; lane < S; lane++) begin : g_interp
    dds_interp interp (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (lane_valid[lane]),
      .in_last    (lane_last[lane]),
      .in_slot    (lane_slot[lane]),
      .in_tap     (lane_tap[lane]),
      .in_weight  (corner_weight[lane]),
      .in_pixel   (corner_pixel[lane]),
      .kernel     (kernel),
      .out_valid  (sample_valid[lane]),
      .out_last   (sample_last[lane]),
      .out_slot   (sample_slot[lane]),
      .out_value  (sample_value[lane]),
      .out_kernel (sample_kernel[lane])
    );
  end

  // Multiply-accumulate
  logic                        sum_valid;
  logic [CHANNELS-1:0][31:0]   sum;

  dds_mac mac (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (sample_valid),
    .in_last       (sample_last),
    .in_slot       (sample_slot),
    .in_value      (sample_value),
    .in_kernel     (sample_kernel),
    .params_loaded (params_loaded),
    .bias          (bias),
    .sum_valid     (sum_valid),
    .sum           (sum)
  );

  // Requantizer
  logic                        result_valid;
  logic [CHANNELS-1:0][7:0]    result;
  logic [CHANNELS-1:0][7:0]    rectified;
  logic                        relu_retimed;

  dds_requant requant (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (sum_valid),
    .in_sum    (sum),
    .scale     (scale),
    .shift     (shift),
    .out_valid (result_valid),
    .out_pixel (result)
  );

  // ReLU on a copy of the job's RELU beside the result register.
  // The job's copy sits with the job control, too far from the FIFO for one clk period through the
  // FIFO's head path, so a copy retimed by one edge drives the sign gates. A job's first result reaches
  // the FIFO at least 11 edges after its start, and the previous job's last result has left it by then.
  always_ff @(posedge clk)
    relu_retimed <= cfg_relu;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_relu
    assign rectified[channel] = (relu_retimed & result[channel][7]) ? 8'd0 : result[channel];
  end

  // Output FIFO
  dds_out_fifo out_fifo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .in_valid      (result_valid),
    .in_data       (rectified),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .credit_return (credit_return)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Every pixel is written to the FIFO exactly 11 edges after the grant of its last sample
  logic last_granted;

  assign last_granted = |(grant_valid & grant_last);

  // Simulation checks
  // They start at the first reset, since from a random start state the reset level may read high.
`ifndef SYNTHESIS
  bit seen_reset = 1'b0;

  always_ff @(posedge clk)
    if (core_rst_n !== 1'b1)
      seen_reset <= 1'b1;

  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !seen_reset) result_valid == $past(last_granted, 10));
`endif

endmodule
