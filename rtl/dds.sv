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

endmodule
