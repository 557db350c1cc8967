// Activation bank RAM

module dds_bank_ram
  import dds_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              read_en,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [63:0]       read_data,
  input  logic              write_en,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [63:0]       write_data
);

  // Gate each clock pin on its port's enable
  // The bank's enables still guard every access, so an open gate changes no result. In shift mode
  // both gates are open.
  logic read_clk;
  logic write_clk;

  dds_icg read_gate (
    .clk     (clk),
    .en      (read_en),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  dds_icg write_gate (
    .clk     (clk),
    .en      (write_en),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 sram (
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // Simulation checks, empty in synthesis
  // Each gated clock pulses in exactly the cycles in which its port reads or writes, and in every
  // cycle of shift mode.
  dds_gate_check read_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .gclk    (read_clk),
    .access  (read_en),
    .scan_en (scan_en)
  );

  dds_gate_check write_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .gclk    (write_clk),
    .access  (write_en),
    .scan_en (scan_en)
  );

endmodule
