// Parameter RAM

module dds_param_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Gate the clock on reads and writes
  // The memory's enable still guards every access. In shift mode the gate is open.
  logic ram_clk;

  dds_icg gate (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeram7_64x256 sram (
    .clk    (ram_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // Simulation check, empty in synthesis: the gated clock pulses in exactly the cycles in which the memory reads or
  // writes, and in every cycle of shift mode
  dds_gate_check check (
    .clk     (clk),
    .rst_n   (rst_n),
    .gclk    (ram_clk),
    .access  (enable),
    .scan_en (scan_en)
  );

endmodule
