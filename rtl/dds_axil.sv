// AXI4-Lite slave and register file

module dds_axil
  import dds_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  // Clear BVALID and RVALID on the unregistered pin as well, since AXI wants both low from the
  // first edge that samples reset.
  input  logic          pin_rst_n,
  input  logic          in_reset,
  input  logic          scan_en,

  // AXI4-Lite slave
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [11:0]   axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [11:0]   axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  // From the core
  input  logic          core_in_reset,
  input  logic          core_busy,
  input  logic          core_job_end,
  input  logic          taken_toggle,
  input  logic          done_toggle,
  input  logic [31:0]   job_cycles,
  input  logic [16:0]   job_pixels,

  // To the core
  output logic          start_toggle,
  output logic [5:0]    snap_width_m1,
  output logic [9:0]    snap_height_m1,
  output logic          snap_stride2,
  output logic          snap_relu,
  output logic [3:0]    snap_group
);

  localparam logic [9:0] CTRL       = 10'd0;
  localparam logic [9:0] STATUS     = 10'd1;
  localparam logic [9:0] CONFIG     = 10'd2;
  localparam logic [9:0] JOB_CYCLES = 10'd3;
  localparam logic [9:0] JOB_PIXELS = 10'd4;
  localparam logic [9:0] ID         = 10'd5;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  logic          aw_full;
  logic          w_full;
  logic [9:0]    write_word;
  logic [31:0]   write_data;
  logic [3:0]    write_strobe;
  logic          aw_take;
  logic          w_take;
  logic          ar_take;
  logic          write_fire;
  logic          aw_full_next;
  logic          w_full_next;
  logic          bvalid_next;
  logic          rvalid_next;

  logic [5:0]    width_m1;
  logic [9:0]    height_m1;
  logic          stride2;
  logic          relu;
  logic [3:0]    group;
  logic          file_clk;

  logic          pending;
  logic          done_flag;
  logic          aborted_flag;
  logic          ignored_flag;
  logic          taken_copy;
  logic          done_copy;
  logic          core_reset_q;
  logic          core_busy_q;
  logic          load_copy;
  logic          load_copy_q;
  logic          taken_event;
  logic          done_event;
  logic          busy_view;
  logic          start_request;
  logic          start_accept;
  logic          aborted_set;
  logic          status_write;
  logic [31:0]   status_value;
  logic [9:0]    read_word;
  logic [31:0]   read_value;
  logic [7:0]    id_version;

  // Address and data holding registers
  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign write_fire = aw_full & w_full & port_rst_n;

  assign aw_full_next = ~write_fire & (aw_full | aw_take);
  assign w_full_next = ~write_fire & (w_full | w_take);
  assign bvalid_next = write_fire | (axil_bvalid & ~axil_bready);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      axil_awready <= ~aw_full_next & ~bvalid_next & ~core_in_reset;
      axil_wready <= ~w_full_next & ~bvalid_next & ~core_in_reset;
      axil_bvalid <= bvalid_next & pin_rst_n;
      if (write_fire)
        axil_bresp <= (write_word > ID) ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take)
      write_word <= axil_awaddr[11:2];
    if (w_take) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // Register file, gated on writes
  dds_icg file_gate (
    .clk     (clk),
    .en      (write_fire | ~rst_n),
    .test_en (scan_en),
    .gclk    (file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (!rst_n) begin
      width_m1 <= 6'h3f;
      stride2 <= 1'b0;
      relu <= 1'b0;
      group <= '0;
      height_m1 <= '0;
    end else if (write_word == CONFIG) begin
      if (write_strobe[0])
        width_m1 <= write_data[5:0];
      if (write_strobe[1]) begin
        stride2 <= write_data[8];
        relu <= write_data[9];
        group <= write_data[15:12];
      end
      if (write_strobe[2])
        height_m1[7:0] <= write_data[23:16];
      if (write_strobe[3])
        height_m1[9:8] <= write_data[25:24];
    end
  end

  // Snapshot the configuration for a pending start
  always_ff @(posedge file_clk) begin
    if (start_accept) begin
      snap_width_m1 <= width_m1;
      snap_height_m1 <= height_m1;
      snap_stride2 <= stride2;
      snap_relu <= relu;
      snap_group <= group;
    end
  end

  // Follow the core toggles without an event while either domain is in reset, and for one cycle after.
  // The core level is registered first, so a toggle that changed just before a core reset still counts.
  always_ff @(posedge clk) begin
    taken_copy <= taken_toggle;
    done_copy <= done_toggle;
    core_reset_q <= core_in_reset;
    core_busy_q <= core_busy;
    load_copy_q <= core_reset_q | in_reset;
  end

  assign load_copy = core_reset_q | in_reset | load_copy_q;
  assign taken_event = (taken_toggle ^ taken_copy) & ~load_copy;
  assign done_event = (done_toggle ^ done_copy) & ~load_copy;

  // Start requests; a START at the clk edge that ends a job sees the job end first.
  // A core reset aborts on the busy level alone, because a job that ends at the edge after its last
  // transfer may still end inside the reset, after the slave has stopped taking the done toggle.
  assign busy_view = pending | (core_busy & ~core_job_end);
  assign start_request = write_fire & (write_word == CTRL) & write_strobe[0] & write_data[0];
  assign start_accept = start_request & ~core_in_reset & ~busy_view;
  assign aborted_set = core_in_reset & (pending | core_busy | start_request);
  assign status_write = write_fire & (write_word == STATUS) & write_strobe[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      start_toggle <= 1'b0;
      done_flag <= 1'b0;
      aborted_flag <= 1'b0;
      ignored_flag <= 1'b0;
    end else begin
      pending <= start_accept | (pending & ~taken_event & ~core_in_reset);
      start_toggle <= start_toggle ^ start_accept;
      done_flag <= done_event | (done_flag & ~(status_write & write_data[1]));
      aborted_flag <= aborted_set | (aborted_flag & ~(status_write & write_data[2]));
      ignored_flag <= (start_request & ~core_in_reset & busy_view) | (ignored_flag & ~(status_write & write_data[3]));
    end
  end

  // Read at the accepting edge
  assign ar_take = axil_arvalid & axil_arready;
  assign rvalid_next = ar_take | (axil_rvalid & ~axil_rready);
  assign read_word = axil_araddr[11:2];

  // Read STATUS from registers only, so that BUSY never falls before DONE or ABORTED rises
  assign status_value = {27'd0, core_reset_q, ignored_flag, aborted_flag, done_flag,
                         (pending | core_busy_q) & ~core_reset_q};

  // Version bits of ID, each from a tie cell of its own
  dds_id_version u_id_version (.version(id_version));

  always_comb begin
    case (read_word)
      STATUS:     read_value = status_value;
      CONFIG:     read_value = {6'd0, height_m1, group, 2'd0, relu, stride2, 2'd0, width_m1};
      JOB_CYCLES: read_value = job_cycles;
      JOB_PIXELS: read_value = {15'd0, job_pixels};
      ID:         read_value = {ID_VALUE[31:16], id_version, ID_VALUE[7:0]};
      default:    read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rresp <= OKAY;
    end else begin
      axil_arready <= ~rvalid_next;
      axil_rvalid <= rvalid_next & pin_rst_n;
      if (ar_take)
        axil_rresp <= (read_word > ID) ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take)
      axil_rdata <= read_value;
  end

endmodule
