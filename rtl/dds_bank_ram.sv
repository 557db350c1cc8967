// Activation bank RAM

module dds_bank_ram
  import dds_pkg::*;
(
  input  logic              clk,
  input  logic              read_en,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [63:0]       read_data,
  input  logic              write_en,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [63:0]       write_data
);

  fakeregfile_128x64 sram (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
