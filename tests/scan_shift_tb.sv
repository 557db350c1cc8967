// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Twice the longest chain, so that every chain is filled and then checked over its whole length
  localparam int CYCLES = 2 * LONGEST + 8;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  dds dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (1'b1),
    .axi_rst_n    (1'b1),
    .act_valid    (1'b0),
    .act_ready    (),
    .act_data     ('0),
    .prm_valid    (1'b0),
    .prm_ready    (),
    .prm_tag      ('0),
    .prm_data     ('0),
    .out_valid    (),
    .out_ready    (1'b0),
    .out_data     (),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_awaddr  ('0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_wdata   ('0),
    .axil_wstrb   ('0),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_bresp   (),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_araddr  ('0),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .axil_rdata   (),
    .axil_rresp   (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [CHAINS-1:0] pattern [CYCLES];
  int                errors [CHAINS];
  int                checked [CHAINS];
  int                seed = 1;
  int                failed = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (pattern[cycle]) begin
      pattern[cycle] = CHAINS'($urandom());
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns, seed %0d",
             CHAINS, LONGEST, CYCLES, PERIOD_NS, seed);

    // Shift with both clocks at the shift period
    // Each cycle starts with the clocks low. The outputs are checked and the next bits applied half a
    // period ahead of the rising edge, as a tester does.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[cycle - LENGTH[chain]][chain] ^ INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("scan_shift: chain %0d, cycle %0d: scan_out is %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      scan_in = pattern[cycle];
      #(PERIOD_NS / 2);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      axi_clk = 1'b0;
      if (cycle % 256 == 255) begin
        $display("scan_shift: %0d of %0d cycles", cycle + 1, CYCLES);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d: %4d flops, %4d bits checked, %0d wrong",
               chain, LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < LENGTH[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift: FAIL, %0d chains", failed);
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
