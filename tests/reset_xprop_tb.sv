// Control outputs after reset, from an unknown start

`timescale 1ns/1ps

module reset_xprop_tb;

  localparam real PERIOD_NS = 0.68;
  localparam real DRIVE_NS = PERIOD_NS / 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;

  // Edges after edge 0 by which every register of the domain holds its reset state
  localparam int SETTLE_EDGES = 3;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  // axi_clk is clk divided by two, toggled in the time step in which clk rises
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Inputs: handshakes idle, payloads unknown
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         act_valid = 1'b0;
  logic [127:0] act_data = 'x;
  logic         prm_valid = 1'b0;
  logic [1:0]   prm_tag = '0;
  logic [127:0] prm_data = 'x;
  logic         out_ready = 1'b0;
  logic         axil_awvalid = 1'b0;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic [31:0]  axil_wdata = 'x;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bready = 1'b0;
  logic         axil_arvalid = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  // Outputs
  logic         act_ready;
  logic         prm_ready;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [15:0]  scan_out;

  dds dut (.*);

  // Control outputs of each domain
  wire [2:0] core_controls = {act_ready, prm_ready, out_valid};
  wire [9:0] axi_controls = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp};

  // Count the edges since each reset's edge 0
  int  core_edges = -1;
  int  axi_edges = -1;
  bit  core_armed = 1'b0;
  bit  axi_armed = 1'b0;
  int  checks = 0;
  int  failures = 0;
  string phase = "start";

  always @(posedge clk) begin
    if (!rst_n && !core_armed) begin
      core_edges = 0;
      core_armed = 1'b1;
    end else if (core_edges >= 0) begin
      core_edges++;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n && !axi_armed) begin
      axi_edges = 0;
      axi_armed = 1'b1;
    end else if (axi_edges >= 0) begin
      axi_edges++;
    end
  end

  // Check the outputs ahead of every clk edge, once the domain's reset has acted
  always @(negedge clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      checks++;
      if ($isunknown(core_controls) || $isunknown(scan_out)) begin
        failures++;
        if (failures <= 10) begin
          $display("reset_xprop: %s, clk edge %0d: act_ready %b prm_ready %b out_valid %b scan_out %h",
                   phase, core_edges, act_ready, prm_ready, out_valid, scan_out);
        end
      end
    end
    if (axi_edges >= SETTLE_EDGES) begin
      checks++;
      if ($isunknown(axi_controls)) begin
        failures++;
        if (failures <= 10) begin
          $display("reset_xprop: %s, axi_clk edge %0d: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   phase, axi_edges, axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready,
                   axil_rvalid, axil_rresp);
        end
      end
    end
  end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic axi_cycles(int count);
    repeat (count) @(posedge axi_clk);
    #(DRIVE_NS);
  endtask

  // Write one register and read another, with bounded waits
  task automatic axi_access(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address);
    int waited;
    axil_awaddr = write_address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    waited = 0;
    while (axil_awvalid || axil_wvalid) begin
      @(posedge axi_clk);
      if (axil_awready) axil_awvalid <= 1'b0;
      if (axil_wready) axil_wvalid <= 1'b0;
      if (++waited > 64) begin
        $error("reset_xprop: FAIL, the write to %h was not accepted", write_address);
        $finish;
      end
      #(DRIVE_NS);
    end
    axil_wdata = 'x;
    axi_cycles(4);
    axil_bready = 1'b0;
    axil_araddr = read_address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    waited = 0;
    while (axil_arvalid) begin
      @(posedge axi_clk);
      if (axil_arready) axil_arvalid <= 1'b0;
      if (++waited > 64) begin
        $error("reset_xprop: FAIL, the read of %h was not accepted", read_address);
        $finish;
      end
      #(DRIVE_NS);
    end
    axi_cycles(4);
    axil_rready = 1'b0;
  endtask

  initial begin
    // Make sure that the run starts from unknown state
    #(DRIVE_NS);
    if (!$isunknown(core_controls) || !$isunknown(axi_controls)) begin
      $error("reset_xprop: FAIL, the control outputs are known before any reset, so the run is not in four states");
      $finish;
    end

    // Both resets together from the unknown start
    phase = "both resets";
    $display("reset_xprop: %s", phase);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    clk_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    phase = "after both resets";
    clk_cycles(16);
    axi_access(12'h008, 32'h0001_0003, 12'h004);
    clk_cycles(16);

    // Core reset alone
    phase = "core reset";
    $display("reset_xprop: %s", phase);
    rst_n = 1'b0;
    clk_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    phase = "after the core reset";
    clk_cycles(16);
    axi_access(12'h008, 32'h0002_0005, 12'h014);
    clk_cycles(16);

    // Configuration reset alone
    phase = "configuration reset";
    $display("reset_xprop: %s", phase);
    axi_rst_n = 1'b0;
    axi_cycles(AXI_RESET_CYCLES);
    axi_rst_n = 1'b1;
    phase = "after the configuration reset";
    clk_cycles(16);
    axi_access(12'h008, 32'h0000_0001, 12'h008);
    clk_cycles(16);

    $display("reset_xprop: %0d checks, %0d with an unknown control output", checks, failures);
    if (checks == 0 || failures != 0) begin
      $error("reset_xprop: FAIL");
    end else begin
      $display("reset_xprop: PASS");
    end
    $finish;
  end

endmodule
