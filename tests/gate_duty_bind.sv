// Memory clock gate duty

module gate_duty_count (
  input logic clk,
  input logic rst_n,
  input logic gclk
);

  bit seen_reset = 1'b0;
  bit counting = 1'b0;
  longint unsigned gated = 0;
  longint unsigned cycles = 0;

  // Open the window after the first reset
  // The window is set at the falling edge of clk, so that both rising edges of a cycle see the same
  // value, whichever of clk and the gated clock the simulator evaluates first.
  always @(negedge clk) begin
    if (rst_n !== 1'b1)
      seen_reset <= 1'b1;
    if (seen_reset && rst_n === 1'b1)
      counting <= 1'b1;
  end

  // Count both clocks' rising edges
  always @(posedge clk)
    if (counting)
      cycles <= cycles + 1;

  always @(posedge gclk)
    if (counting)
      gated <= gated + 1;

  // Report the gate under its checker's path
  // The path is taken outside the final block, because simulators name its unnamed scope differently.
  string path = $sformatf("%m");

  final begin
    int last;
    last = path.len() - 1;
    while (last > 0 && path[last] != ".")
      last--;
    $display("gate_duty: %s gated %0d cycles %0d", path.substr(0, last - 1), gated, cycles);
  end

endmodule

bind dds_gate_check gate_duty_count duty (
  .clk   (clk),
  .rst_n (rst_n),
  .gclk  (gclk)
);
