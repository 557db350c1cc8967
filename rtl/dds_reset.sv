// Reset tree

module dds_reset (
  input  logic clk,
  input  logic reset_pin_n,
  output logic rst_n,
  output logic port_rst_n,
  output logic in_reset
);

  logic pin_q;
  logic stage1_q;
  logic stage2_q;

  // Register the pin, then two tree stages
  always_ff @(posedge clk) begin
    pin_q <= reset_pin_n;
    stage1_q <= pin_q;
    stage2_q <= stage1_q;
  end

  // Hold the level until every stage has left reset
  always_ff @(posedge clk)
    in_reset <= ~(pin_q & stage1_q & stage2_q);

  assign rst_n = stage2_q;

  // Port handshakes fall with the pin register and rise after the leaves
  assign port_rst_n = pin_q & ~in_reset;

endmodule
