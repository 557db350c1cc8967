// AXI4-Lite responses at a configuration reset

`timescale 1ns/1ps

module dds_axil_reset_tb;

  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_ID = 12'h014;
  localparam logic [31:0] ID_EXPECTED = 32'h0DD5_0202;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_003F;
  localparam logic [31:0] CONFIG_FIELDS = 32'h03FF_F33F;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int HANDSHAKE_LIMIT = 32;
  localparam longint WATCHDOG_CYCLES = 20000;

  // Clocks
  real period_ns = 0.68;
  real drive_ns = 0.068;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint clk_edges = 0;

  // axi_clk is clk divided by two, toggled in the time step in which clk rises
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) clk_edges <= clk_edges + 1;

  // Inputs
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         act_valid = 1'b0;
  logic [127:0] act_data = '0;
  logic         prm_valid = 1'b0;
  logic [1:0]   prm_tag = '0;
  logic [127:0] prm_data = '0;
  logic         out_ready = 1'b1;
  logic         axil_awvalid = 1'b0;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic [31:0]  axil_wdata = '0;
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

  // Reporting
  string test_case = "both";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0.3f ns] %s: %s", $realtime, test_case, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_case, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks in %s", errors, test_case);
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (clk_edges >= WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog, %s still running after %0d clk cycles", test_case, WATCHDOG_CYCLES);
    $finish;
  end

  // Step to the drive point after the next axi_clk edge
  // Outputs read at the drive point hold the state of the edge just passed, and the handshake that the
  // next edge will see.
  task automatic axi_step(int count = 1);
    repeat (count) @(posedge axi_clk);
    #(drive_ns);
  endtask

  // Give up on a handshake that never completes
  task automatic stop_on_timeout(int waited, string what);
    if (waited >= HANDSHAKE_LIMIT) begin
      fail($sformatf("%s not done within %0d axi_clk cycles", what, HANDSHAKE_LIMIT));
      finish_run();
    end
  endtask

  // Offer address and data together, and return once the slave has taken both
  task automatic send_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    bit take_address;
    bit take_data;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    while (axil_awvalid || axil_wvalid) begin
      stop_on_timeout(waited, $sformatf("write of 0x%03h", address));
      take_address = axil_awvalid && axil_awready;
      take_data = axil_wvalid && axil_wready;
      axi_step();
      waited++;
      if (take_address) axil_awvalid = 1'b0;
      if (take_data) axil_wvalid = 1'b0;
    end
  endtask

  // Wait for BVALID with BREADY low
  task automatic hold_write_response();
    int waited = 0;
    while (!axil_bvalid) begin
      stop_on_timeout(waited, "write response");
      axi_step();
      waited++;
    end
    if (axil_bresp !== RESP_OKAY) fail($sformatf("write response %b, OKAY expected", axil_bresp));
  endtask

  // Take the write response, and check that BVALID falls after it
  task automatic take_write_response(output logic [1:0] resp);
    int waited = 0;
    axil_bready = 1'b1;
    while (!axil_bvalid) begin
      stop_on_timeout(waited, "write response");
      axi_step();
      waited++;
    end
    resp = axil_bresp;
    axi_step();
    axil_bready = 1'b0;
    if (axil_bvalid) fail("BVALID still high after its transfer");
  endtask

  // Offer a read address, and return after the accepting edge, with RVALID raised there
  task automatic send_read(logic [11:0] address);
    int waited = 0;
    bit take_address;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    while (axil_arvalid) begin
      stop_on_timeout(waited, $sformatf("read of 0x%03h", address));
      take_address = axil_arready;
      axi_step();
      waited++;
      if (take_address) axil_arvalid = 1'b0;
    end
    if (!axil_rvalid) fail($sformatf("RVALID low after the edge that accepted the read of 0x%03h", address));
  endtask

  // Take the read response, and check that RVALID falls after it
  task automatic take_read_response(output logic [31:0] data, output logic [1:0] resp);
    int waited = 0;
    axil_rready = 1'b1;
    while (!axil_rvalid) begin
      stop_on_timeout(waited, "read response");
      axi_step();
      waited++;
    end
    data = axil_rdata;
    resp = axil_rresp;
    axi_step();
    axil_rready = 1'b0;
    if (axil_rvalid) fail("RVALID still high after its transfer");
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    send_write(address, data);
    take_write_response(resp);
    if (resp !== RESP_OKAY) fail($sformatf("write of 0x%03h answered %b, OKAY expected", address, resp));
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] resp;
    send_read(address);
    take_read_response(data, resp);
    if (resp !== RESP_OKAY || data !== expected)
      fail($sformatf("read of 0x%03h gave %h with response %b, %h and OKAY expected", address, data, resp,
                     expected));
  endtask

  // Wait until the slave takes writes again
  task automatic wait_write_ready();
    int waited = 0;
    while (!axil_awready || !axil_wready) begin
      stop_on_timeout(waited, "AWREADY and WREADY after reset");
      axi_step();
      waited++;
    end
  endtask

  // Configuration reset with the chosen responses waiting
  task automatic reset_with_responses(bit write_waiting, bit read_waiting);
    logic [31:0] data;
    logic [1:0] resp;

    // Leave the responses waiting, the read last
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    if (write_waiting) begin
      note("write CONFIG with BREADY low");
      send_write(ADDR_CONFIG, 32'h0123_5207);
      hold_write_response();
    end
    if (read_waiting) begin
      note("read ID with RREADY low");
      send_read(ADDR_ID);
      if (axil_rdata !== ID_EXPECTED) fail($sformatf("waiting read data %h, ID %h expected", axil_rdata, ID_EXPECTED));
    end
    if (axil_bvalid !== write_waiting || axil_rvalid !== read_waiting)
      fail($sformatf("before the reset BVALID %b RVALID %b, %b and %b expected", axil_bvalid, axil_rvalid,
                     write_waiting, read_waiting));

    // Assert the pin before the next edge, which is edge 0
    note($sformatf("axi_rst_n low with BVALID %b RVALID %b", axil_bvalid, axil_rvalid));
    axi_rst_n = 1'b0;
    for (int edge_index = 0; edge_index < AXI_RESET_CYCLES; edge_index++) begin
      axi_step();
      if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)
        fail($sformatf("after axi_clk edge %0d of the reset BVALID %b RVALID %b, both low expected", edge_index,
                       axil_bvalid, axil_rvalid));
      if (edge_index >= 1 && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
        fail($sformatf("after axi_clk edge %0d of the reset AWREADY %b WREADY %b ARREADY %b, all low expected",
                       edge_index, axil_awready, axil_wready, axil_arready));
    end
    note($sformatf("axi_rst_n high after %0d axi_clk edges of reset", AXI_RESET_CYCLES));

    // Release, and check that no response reappears
    axi_rst_n = 1'b1;
    wait_write_ready();
    if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)
      fail($sformatf("after the reset BVALID %b RVALID %b with nothing outstanding", axil_bvalid, axil_rvalid));
    note("slave ready after the reset");

    // Each channel completes an access again
    check_read(ADDR_CONFIG, CONFIG_RESET);
    write_register(ADDR_CONFIG, 32'h0056_2115);
    check_read(ADDR_CONFIG, 32'h0056_2115 & CONFIG_FIELDS);
    check_read(ADDR_ID, ID_EXPECTED);
    note("write and reads complete after the reset");
  endtask

  initial begin
    void'($value$plusargs("case=%s", test_case));
    note($sformatf("clk period %0.3f ns", period_ns));

    // Reset both domains from time zero
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_step();
    wait_write_ready();
    note("both domains out of reset");

    case (test_case)
      "both": reset_with_responses(1'b1, 1'b1);
      "write": reset_with_responses(1'b1, 1'b0);
      "read": reset_with_responses(1'b0, 1'b1);
      default: fail($sformatf("unknown case %s, expected both, write or read", test_case));
    endcase
    finish_run();
  end

endmodule
