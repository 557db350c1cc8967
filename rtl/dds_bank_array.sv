// Activation bank array

module dds_bank_array
  import dds_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Grant register
  input  grant_t [SAMPLE_LANES-1:0]   gnt,

  // Write bus from the activation writer
  input  logic [BANKS-1:0]            write_en,
  input  logic [BANK_ROWS-1:0][ADDR_W-1:0] write_addr,
  input  logic [1:0][63:0]            write_data,

  // Read data at the bank outputs
  output logic [BANKS-1:0][63:0]      bank_rdata
);

  localparam int S = SAMPLE_LANES;

  // Select each bank's read from the granted corners
  logic [BANKS-1:0]             read_en;
  logic [BANKS-1:0][ADDR_W-1:0] read_addr;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_en[b] = 1'b0;
      read_addr[b] = '0;
      for (int k = 0; k < S; k++) begin
        for (int c = 0; c < 4; c++) begin
          logic hit;
          hit = gnt[k].valid & gnt[k].corner[c].active & (gnt[k].corner[c].bank == BANK_W'(b));
          read_en[b] = read_en[b] | hit;
          read_addr[b] = read_addr[b] | (gnt[k].corner[c].addr & {ADDR_W{hit}});
        end
      end
    end
  end

  // Banks and their output registers
  logic [BANKS-1:0][63:0] ram_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dds_bank_ram bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .read_en   (read_en[b]),
      .read_addr (read_addr[b]),
      .read_data (ram_data[b]),
      .write_en  (write_en[b]),
      .write_addr(write_addr[b / (BANKS / BANK_ROWS)]),
      .write_data(write_data[b % 2])
    );
  end

  always_ff @(posedge clk) begin
    bank_rdata <= ram_data;
  end

  // Check that reads and writes never meet
  logic [BANKS-1:0] overlap;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      overlap[b] = read_en[b] & write_en[b] & (read_addr[b] == write_addr[b / (BANKS / BANK_ROWS)]);
    end
  end

  // Simulation checks
  // They start at the first reset, since from a random start state the reset level may read high.
`ifndef SYNTHESIS
  bit seen_reset = 1'b0;

  always_ff @(posedge clk)
    if (rst_n !== 1'b1)
      seen_reset <= 1'b1;

  bank_read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !seen_reset) overlap == '0)
    else $error("bank read and written at one address in one cycle");
`endif

endmodule
