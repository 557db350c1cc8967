// Bilinear interpolator lane

module dds_interp
  import dds_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Corner slots of one lane
  input  logic                                   in_valid,
  input  logic                                   in_last,
  input  logic [SLOT_W-1:0]                      in_slot,
  input  logic [TAP_W-1:0]                       in_tap,
  input  logic [3:0][WEIGHT_W-1:0]               in_weight,
  input  logic [3:0][63:0]                       in_pixel,

  // Parameter registers
  input  logic [TAPS-1:0][CHANNELS-1:0][7:0]     kernel,

  // Interpolated sample
  output logic                                   out_valid,
  output logic                                   out_last,
  output logic [SLOT_W-1:0]                      out_slot,
  output logic [CHANNELS-1:0][15:0]              out_value,
  output logic [CHANNELS-1:0][7:0]               out_kernel
);

  logic                                product_valid;
  logic                                product_last;
  logic [SLOT_W-1:0]                   product_slot;
  logic [TAP_W-1:0]                    product_tap;
  logic [3:0][CHANNELS-1:0][15:0]      product;
  logic                                product_clk;
  logic                                value_clk;

  // Gate each stage on the valid of the stage before
  dds_icg product_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  dds_icg value_gate (
    .clk     (clk),
    .en      (product_valid),
    .test_en (scan_en),
    .gclk    (value_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  // Weight times pixel for each corner and channel
  always_ff @(posedge product_clk) begin
    product_last <= in_last;
    product_slot <= in_slot;
    product_tap <= in_tap;
    for (int corner = 0; corner < 4; corner++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        product[corner][channel] <= 16'($signed({1'b0, in_weight[corner]}) * $signed(in_pixel[corner][8*channel +: 8]));
      end
    end
  end

  // Sum the four corners in 16 bits, and pick the sample's kernel tap for the MAC lane.
  // The exact sum fits, so the wraps of the partial sums cancel.
  always_ff @(posedge value_clk) begin
    out_last <= product_last;
    out_slot <= product_slot;
    out_kernel <= kernel[product_tap];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      out_value[channel] <= product[0][channel] + product[1][channel] + product[2][channel] + product[3][channel];
    end
  end

endmodule
