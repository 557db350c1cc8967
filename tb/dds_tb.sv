`timescale 1ns/1ps
// Daydream-DDS top-level testbench

module dds_tb;

  import dds_tb_pkg::*;
  import dds_bench_pkg::*;

  dds_tb_if bus ();

  dds dut (
    .clk(bus.clk),
    .axi_clk(bus.axi_clk),
    .rst_n(bus.port_rst_n),
    .axi_rst_n(bus.port_axi_rst_n),
    .act_valid(bus.act_valid),
    .act_ready(bus.act_ready),
    .act_data(bus.act_data),
    .prm_valid(bus.prm_valid),
    .prm_ready(bus.prm_ready),
    .prm_tag(bus.prm_tag),
    .prm_data(bus.prm_data),
    .out_valid(bus.out_valid),
    .out_ready(bus.port_out_ready),
    .out_data(bus.out_data),
    .axil_awvalid(bus.port_axil_awvalid),
    .axil_awready(bus.axil_awready),
    .axil_awaddr(bus.port_axil_awaddr),
    .axil_wvalid(bus.port_axil_wvalid),
    .axil_wready(bus.axil_wready),
    .axil_wdata(bus.port_axil_wdata),
    .axil_wstrb(bus.port_axil_wstrb),
    .axil_bvalid(bus.axil_bvalid),
    .axil_bready(bus.port_axil_bready),
    .axil_bresp(bus.axil_bresp),
    .axil_arvalid(bus.port_axil_arvalid),
    .axil_arready(bus.axil_arready),
    .axil_araddr(bus.port_axil_araddr),
    .axil_rvalid(bus.axil_rvalid),
    .axil_rready(bus.port_axil_rready),
    .axil_rdata(bus.axil_rdata),
    .axil_rresp(bus.axil_rresp),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  // Watchdog
  initial begin
    longint limit = 2000000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (bus.clk_edge >= limit);
    $display("BENCH FAIL: watchdog, %s still running after %0d clk cycles", bus.test_name, limit);
    $finish;
  end

  initial begin
    dds_bench bench;
    bench = new(bus);
    bench.run();
  end

endmodule
