// Memory clock gate check

module dds_gate_check (
  input logic clk,
  input logic rst_n,
  input logic gclk,
  input logic access,
  input logic scan_en
);

  // Compare gated edges with the port's access
  // The gated clock must rise at a clk edge exactly when the access enable or scan_en was high before
  // that edge. Each gated edge toggles a flag, which the falling edge of clk compares with the edge
  // that was due. The check starts at the first reset, since from a random start state the reset
  // level may read high. Synthesis reads an empty module.
`ifndef SYNTHESIS
  bit seen_reset = 1'b0;
  bit armed = 1'b0;
  bit due = 1'b0;
  bit toggle = 1'b0;
  bit toggle_seen = 1'b0;

  always @(posedge gclk)
    toggle <= ~toggle;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      seen_reset <= 1'b1;
    armed <= seen_reset && rst_n === 1'b1;
    due <= (access | scan_en) === 1'b1;
  end

  always @(negedge clk) begin
    if (armed) begin
      memory_clock_follows_access: assert ((toggle != toggle_seen) == due)
        else $error("memory clock gate %m: gated clock and port access disagree");
    end
    toggle_seen <= toggle;
  end
`endif

endmodule
